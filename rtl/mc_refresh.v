`include "trachyte_defs.vh"

// Same-bank refresh. The timer starts at REF_PHASE and restarts from tREFIsb
// at every REFsb, so refreshes are tREFIsb apart unless one comes late, and
// bank b steps 0 to 3. Ahead of each REFsb the bank index first takes no more ACT or WR, then no
// more commands at all, is closed with one PREsb and refreshed when the timer
// runs out.
module mc_refresh (
  input  wire        clk,
  input  wire        reset,
  input  wire        loaded,
  input  wire        start,
  input  wire [15:0] ref_phase,
  input  wire [15:0] interval,
  input  wire        enable,

  // bank gaps, less 3
  input  wire [7:0]  load_rp,
  input  wire [7:0]  load_ras,
  input  wire [7:0]  load_rtp,
  input  wire [7:0]  load_wr,

  input  wire [31:0] bank_open,
  input  wire [31:0] bank_ready,
  input  wire [31:0] bank_pre_ready,

  output wire        block,
  output wire        soon,
  output reg  [1:0]  bank,
  output reg         request,
  output reg  [2:0]  command,
  output wire        busy
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] SETTLE = 3'd1;
  localparam [2:0] CLOSE = 3'd2;
  localparam [2:0] CLOSING = 3'd3;
  localparam [2:0] REFRESH = 3'd4;
  localparam [2:0] DONE = 3'd5;

  // leads
  // The short lead covers a RD that slips in just before the block, then the
  // PREsb and tRP. The long lead covers an ACT or WR just before ACT and WR
  // stop. Each carries 10 cycles for the pipeline and the waits below.
  reg [9:0] lead_short;
  reg [9:0] lead_long;

  wire [7:0] open_gap = (load_wr > load_ras) ? load_wr : load_ras;

  always @(posedge clk) begin
    lead_short <= {2'd0, load_rtp} + {2'd0, load_rp} + 10'd10;
    lead_long <= {2'd0, open_gap} + {2'd0, load_rp} + 10'd10;
  end

  // interval timer
  reg  [15:0] timer;
  reg  [2:0]  state;
  reg  [1:0]  wait_count;

  wire [7:0] open8 = bank_open[bank*8 +: 8];
  wire [7:0] ready8 = bank_ready[bank*8 +: 8];
  wire [7:0] pre_ready8 = bank_pre_ready[bank*8 +: 8];
  wire       all_closed = (open8 == 8'd0);
  wire       can_close = &(pre_ready8 | ~open8);
  wire       can_refresh = all_closed & (&ready8);

  wire armed = loaded & ~start & enable;
  wire due = (timer == 16'd0);
  wire issue = (state == REFRESH) & can_refresh & due;

  always @(posedge clk) begin
    if (reset)
      timer <= 16'd0;
    else if (start)
      timer <= ref_phase;
    else if (issue)
      timer <= interval - 16'd1;
    else if (loaded && !due)
      timer <= timer - 16'd1;
  end

  // sequence
  // The waits of three cycles cover commands picked before the block took
  // effect, which reach the bank state two cycles after they are picked.
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      wait_count <= 2'd0;
      bank <= 2'd0;
      request <= 1'b0;
      command <= 3'd0;
    end else begin
      request <= 1'b0;
      case (state)
        IDLE: begin
          if (armed && timer <= {6'd0, lead_short}) begin
            state <= SETTLE;
            wait_count <= 2'd3;
          end
        end
        SETTLE: begin
          if (wait_count == 2'd0)
            state <= CLOSE;
          else
            wait_count <= wait_count - 2'd1;
        end
        CLOSE: begin
          if (all_closed) begin
            state <= REFRESH;
          end else if (can_close) begin
            request <= 1'b1;
            command <= `DFI_PRESB;
            state <= CLOSING;
            wait_count <= 2'd3;
          end
        end
        CLOSING: begin
          if (wait_count == 2'd0)
            state <= CLOSE;
          else
            wait_count <= wait_count - 2'd1;
        end
        REFRESH: begin
          if (issue) begin
            request <= 1'b1;
            command <= `DFI_REFSB;
            state <= DONE;
            wait_count <= 2'd3;
          end
        end
        default: begin
          if (wait_count == 2'd0) begin
            state <= IDLE;
            bank <= bank + 2'd1;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
      endcase
    end
  end

  assign block = (state != IDLE);
  assign soon = block | (armed & (timer <= {6'd0, lead_long}));
  assign busy = block | (armed & due);

endmodule
