// Proof harness for mc_cdc_fifo
module mc_cdc_fifo_props #(
  parameter WIDTH = 2,
  parameter DEPTH = 4,
  parameter POWERUP_ROUNDS = 12,
  parameter FREE_CLOCKS = 1
) (
  input wire             gclk,
  input wire             wr_clk,
  input wire             wr_rst_n,
  input wire             wr_hold,
  input wire             wr_valid,
  input wire [WIDTH-1:0] wr_data,
  input wire             rd_clk,
  input wire             rd_rst_n,
  input wire             rd_hold,
  input wire             rd_drain,
  input wire             rd_ready,
  input wire             rd_enable,
  input wire             tag_now
);

  wire             wr_ready;
  wire             wr_active;
  wire [$clog2(DEPTH):0] wr_used;
  wire             rd_valid;
  wire [WIDTH-1:0] rd_data;
  wire             rd_active;

  mc_cdc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .wr_clk    (wr_clk),
    .wr_rst_n  (wr_rst_n),
    .wr_hold   (wr_hold),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_data   (wr_data),
    .wr_active (wr_active),
    .wr_used   (wr_used),
    .rd_clk    (rd_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_hold   (rd_hold),
    .rd_drain  (rd_drain),
    .rd_enable (rd_enable),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data),
    .rd_active (rd_active)
  );

  wire push = wr_valid && wr_ready;
  wire pop = rd_valid && rd_ready;

  // Assumptions of the proof. The two clocks are free, with any ratio and phase,
  // and every other input may change in any solver step (gclk is the step, not a
  // design clock). At power-up every register starts at a random value, and both
  // resets are asserted from the first step and held for POWERUP_ROUNDS rounds in
  // which each clock rises at least once. Twelve rounds are twelve cycles of the
  // slower clock, against the 32 cycles that the interface asks for. After that
  // either reset may be asserted and released in any step with no minimum length,
  // so a pulse shorter than one clock period is included. A synchroniser bit that
  // changed in the step just before a clock edge may resolve one edge late, as
  // modelled in mc_sync_model.sv.
  reg       wr_clk_last;
  reg       rd_clk_last;
  reg       wr_ticked = 1'b0;
  reg       rd_ticked = 1'b0;
  reg [3:0] rounds = 4'd0;

  wire wr_rising = wr_clk && !wr_clk_last;
  wire rd_rising = rd_clk && !rd_clk_last;
  wire round_done = (wr_ticked || wr_rising) && (rd_ticked || rd_rising);
  wire booted = (rounds == POWERUP_ROUNDS);

  always @(posedge gclk) begin
    wr_clk_last <= wr_clk;
    rd_clk_last <= rd_clk;
    if (!booted) begin
      wr_ticked <= !round_done && (wr_ticked || wr_rising);
      rd_ticked <= !round_done && (rd_ticked || rd_rising);
      if (round_done)
        rounds <= rounds + 4'd1;
    end
  end

  always @(*) begin
    if (!booted)
      assume (!wr_rst_n && !rd_rst_n);
  end

  // The reachability run uses two running clocks of the same period to keep its
  // traces short. The proof leaves them free.
  always @(*) begin
    if (!FREE_CLOCKS) begin
      assume (wr_clk != wr_clk_last);
      assume (rd_clk != rd_clk_last);
    end
  end

  // occupancy from the design's own pointers
  localparam PTR_BITS = $clog2(DEPTH) + 1;

  wire [PTR_BITS-1:0] wr_ptr = u_fifo.wr_ptr_bin;
  wire [PTR_BITS-1:0] rd_ptr = u_fifo.rd_ptr_bin;
  wire [PTR_BITS-1:0] level = wr_ptr - rd_ptr;
  wire                rd_serving = rd_active || u_fifo.rd_draining;

  // tracked word, followed by its position in the FIFO
  reg                tag_armed = 1'b0;
  reg                tag_done = 1'b0;
  reg [PTR_BITS-1:0] tag_ptr;
  reg [WIDTH-1:0]    tag_data;

  // A read side in ack has cleared its pointer, so whatever it held is gone.
  wire tag_live = tag_armed && !tag_done && !u_fifo.rd_flush_ack;
  wire tag_out = tag_live && pop && (rd_ptr == tag_ptr);

  always @(posedge wr_clk) begin
    if (booted && !tag_armed && tag_now && push) begin
      tag_armed <= 1'b1;
      tag_ptr <= wr_ptr;
      tag_data <= wr_data;
    end
  end

  always @(posedge rd_clk) begin
    if (tag_armed && (tag_out || u_fifo.rd_flush_ack))
      tag_done <= 1'b1;
  end

  // order and contents
  always @(posedge rd_clk) begin
    if (booted && tag_out)
      assert (rd_data == tag_data);
  end

  // Where the tracked word and the head word sit. These follow from the checks
  // above and the pointer rules, and are stated so that the solver finds them early.
  wire [PTR_BITS-1:0] tag_distance = tag_ptr - rd_ptr;
  wire [PTR_BITS-2:0] rd_addr = rd_ptr[PTR_BITS-2:0];
  wire [PTR_BITS-2:0] tag_addr = tag_ptr[PTR_BITS-2:0];

  always @(*) begin
    if (booted && tag_live) begin
      assert (tag_distance < level);
      assert (u_fifo.storage[tag_addr] == tag_data);
    end
    if (booted && rd_valid)
      assert (rd_data == u_fifo.storage[rd_addr]);
  end

  // no overflow, no underflow, never more than DEPTH words
  always @(posedge wr_clk) begin
    if (booted && push)
      assert (level < DEPTH);
  end

  always @(posedge rd_clk) begin
    if (booted && pop)
      assert (level != 0);
  end

  always @(*) begin
    if (booted && (wr_active || rd_serving))
      assert (level <= DEPTH);
  end

  // The write side's count of entries in use is never below the true
  // count, so a ready derived from it promises no room that is not there
  always @(*) begin
    if (booted && wr_active)
      assert (wr_used >= level && wr_used <= DEPTH);
  end

  // closed sides
  always @(*) begin
    if (booted) begin
      assert (!wr_ready || wr_active);
      assert (!rd_valid || rd_active || u_fifo.rd_draining);
    end
  end

  reg wr_reset_seen = 1'b0;
  reg rd_reset_seen = 1'b0;
  reg rd_req_seen = 1'b0;

  always @(posedge wr_clk) begin
    wr_reset_seen <= u_fifo.wr_reset;
    rd_req_seen <= u_fifo.rd_req_synced;
  end

  always @(posedge rd_clk) begin
    rd_reset_seen <= u_fifo.rd_reset;
  end

  always @(*) begin
    if (booted) begin
      if (wr_reset_seen || rd_req_seen)
        assert (!wr_ready);
      if (rd_reset_seen)
        assert (!rd_valid);
    end
  end

  // reopening after a reset
  reg wr_active_last;
  reg rd_active_last;

  always @(posedge gclk) begin
    wr_active_last <= wr_active;
    rd_active_last <= rd_active;
  end

  wire wr_opening = wr_active && !wr_active_last;
  wire rd_opening = rd_active && !rd_active_last;

  always @(*) begin
    if (booted && rd_opening) begin
      assert (!wr_active);
      assert (!rd_valid);
      assert (rd_ptr == 0);
      assert (wr_ptr == 0);
    end
    if (booted && wr_opening) begin
      assert (level == 0);
      assert (u_fifo.rd_gray_synced == u_fifo.wr_ptr_gray);
    end
  end

  // reachability
  reg tag_delivered = 1'b0;

  always @(posedge rd_clk) begin
    if (booted && tag_out)
      tag_delivered <= 1'b1;
  end

  always @(posedge rd_clk) begin
    if (booted)
      cover (tag_out && u_fifo.rd_draining && u_fifo.wr_reset);
  end

  always @(*) begin
    if (booted) begin
      cover (wr_active && rd_active && level == DEPTH);
      cover (wr_opening && tag_delivered);
    end
  end

endmodule
