`include "trachyte_defs.vh"

// Core side of the channel partition: port handshakes, and the line and
// read-credit tokens that tell the channel what arrived and what was taken
module mc_core_port (
  input  wire       clk,
  input  wire       gated_clk,
  input  wire       reset,
  input  wire       ch_up,
  input  wire       gate_enable,

  // request and translation ports
  input  wire                      req_valid,
  output wire                      req_ready,
  input  wire [`REQ_MSG_BITS-1:0]  req_message,
  output wire                      req_push,
  input  wire                      req_room,
  output wire [`REQ_MSG_BITS-1:0]  req_fifo_data,
  input  wire                      xlt_valid,
  output wire                      xlt_ready,
  input  wire [`XLT_MSG_BITS-1:0]  xlt_message,
  output wire                      xlt_push,
  input  wire                      xlt_room,
  output wire [`XLT_MSG_BITS-1:0]  xlt_fifo_data,

  // write data
  input  wire       wd_valid,
  output wire       wd_ready,
  output wire       wd_push,
  input  wire       wd_room,

  // read data and completions
  input  wire       rd_fifo_valid,
  output wire       rd_fifo_pop,
  output wire       rd_valid,
  input  wire       rd_ready,
  input  wire       cpl_fifo_valid,
  output wire       cpl_fifo_pop,
  output wire       cpl_valid,
  input  wire       cpl_ready,

  // tokens
  output wire       token_push,
  input  wire       token_room,
  output wire [1:0] token_data,

  output wire       busy
);

  wire accept = ch_up & gate_enable;

  // request and translation holding registers
  // The top may hold req_valid and xlt_valid until ready is 1, so ready
  // must not wait for the gate. A transfer that meets a closed gate is kept
  // here on the free-running clock and written into its crossing once the
  // gate has opened. A closed gate leaves the room flags stale, but only ever
  // low, so a held word always fits.
  // While a held word is written, the port still takes the next transfer
  // into the holding register, so reopening the gate costs no ready cycle. A
  // burst then passes through the register one cycle late until a cycle
  // without a transfer lets it empty.
  reg                     req_held;
  reg [`REQ_MSG_BITS-1:0] req_held_data;
  reg                     xlt_held;
  reg [`XLT_MSG_BITS-1:0] xlt_held_data;

  assign req_ready = ch_up & req_room & (~req_held | gate_enable);
  assign xlt_ready = ch_up & xlt_room & (~xlt_held | gate_enable);
  assign req_push = accept & (req_held | req_valid);
  assign xlt_push = accept & (xlt_held | xlt_valid);
  assign req_fifo_data = req_held ? req_held_data : req_message;
  assign xlt_fifo_data = xlt_held ? xlt_held_data : xlt_message;

  wire req_taken = req_valid & req_ready;
  wire xlt_taken = xlt_valid & xlt_ready;
  wire req_keep = req_taken & (~gate_enable | req_held);
  wire xlt_keep = xlt_taken & (~gate_enable | xlt_held);

  always @(posedge clk) begin
    if (reset || !ch_up) begin
      req_held <= 1'b0;
      xlt_held <= 1'b0;
    end else begin
      if (req_keep)
        req_held <= 1'b1;
      else if (accept && req_room)
        req_held <= 1'b0;
      if (xlt_keep)
        xlt_held <= 1'b1;
      else if (accept && xlt_room)
        xlt_held <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (req_keep)
      req_held_data <= req_message;
    if (xlt_keep)
      xlt_held_data <= xlt_message;
  end

  // write data
  // The top sends two halves for every MemWr header, and may send them
  // before the header. The gate stays open while the two counts differ, so
  // write data never waits on a closed gate.
  reg [7:0] halves_owed;

  wire header_write = req_taken & (req_message[40:39] == `OP_MEMWR);

  assign wd_push = wd_valid & accept;
  assign wd_ready = wd_room & accept;

  assign rd_valid = rd_fifo_valid & ch_up;
  assign rd_fifo_pop = rd_ready & ch_up;
  assign cpl_valid = cpl_fifo_valid & ch_up;
  assign cpl_fifo_pop = cpl_ready & ch_up;

  // write data halves
  reg upper_half;

  wire wd_taken = wd_push & wd_room;

  always @(posedge gated_clk) begin
    if (reset || !ch_up)
      upper_half <= 1'b0;
    else if (wd_taken)
      upper_half <= ~upper_half;
  end

  // tokens owed to the channel
  localparam READ_BITS = $clog2(`RD_FIFO_DEPTH) + 1;

  reg [3:0]           lines_owed;
  reg [READ_BITS-1:0] reads_owed;

  wire line_done = wd_taken & upper_half;
  wire read_taken = rd_valid & rd_ready;
  wire line_token = (lines_owed != 4'd0);
  wire read_token = (reads_owed != {READ_BITS{1'b0}});

  assign token_push = (line_token | read_token) & accept;
  assign token_data = {read_token, line_token};

  wire token_sent = token_push & token_room;

  always @(posedge clk) begin
    if (reset || !ch_up)
      halves_owed <= 8'd0;
    else
      halves_owed <= halves_owed + {6'd0, header_write, 1'b0} - {7'd0, wd_taken};
  end

  always @(posedge clk) begin
    if (reset || !ch_up) begin
      lines_owed <= 4'd0;
      reads_owed <= {READ_BITS{1'b0}};
    end else begin
      lines_owed <= lines_owed + {3'd0, line_done} - {3'd0, token_sent & line_token};
      reads_owed <= reads_owed + {{(READ_BITS-1){1'b0}}, read_taken} - {{(READ_BITS-1){1'b0}}, token_sent & read_token};
    end
  end

  // A full crossing keeps the gate open so that its room flag can rise again.
  wire waiting = req_held | xlt_held | (halves_owed != 8'd0) | ~req_room | ~xlt_room | ~wd_room;

  assign busy = req_valid | xlt_valid | wd_valid | line_token | read_token | waiting;

endmodule
