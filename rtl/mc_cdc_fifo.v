// Asynchronous FIFO with Gray pointers passed through two-flop synchronisers.
// A reset on either side closes both sides, and a four-phase flush handshake then
// clears the pointers: the write side raises its request, the read side clears its
// pointer and acknowledges, the write side clears its own, and both reopen once the
// request and the acknowledge have fallen again. With rd_drain set, a read side that
// sees a write-side reset first hands out the words it already knows about.
module mc_cdc_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 8,
  parameter READER_ALWAYS_READY = 0
) (
  input  wire             wr_clk,
  input  wire             wr_rst_n,
  input  wire             wr_hold,
  input  wire             wr_valid,
  output wire             wr_ready,
  input  wire [WIDTH-1:0] wr_data,
  output wire             wr_active,
  output wire [$clog2(DEPTH):0] wr_used,
  input  wire             rd_clk,
  input  wire             rd_rst_n,
  input  wire             rd_hold,
  input  wire             rd_drain,
  input  wire             rd_enable,
  output wire             rd_valid,
  input  wire             rd_ready,
  output wire [WIDTH-1:0] rd_data,
  output wire             rd_active
);

  localparam ADDR_BITS = $clog2(DEPTH);
  localparam PTR_BITS = ADDR_BITS + 1;

  // a full FIFO differs from the read pointer in the top two Gray bits
  localparam [PTR_BITS-1:0] FULL_FLIP = 3 << (PTR_BITS - 2);

  reg [WIDTH-1:0] storage [0:DEPTH-1];

  // write side registers
  reg                wr_flush_req;
  reg                wr_cleared;
  reg                wr_ready_q;
  reg [PTR_BITS-1:0] wr_ptr_bin;
  reg [PTR_BITS-1:0] wr_ptr_gray;

  // read side registers
  reg                rd_open;
  reg                rd_flush_req;
  reg                rd_draining;
  reg                rd_flush_ack;
  reg                rd_valid_q;
  reg [WIDTH-1:0]    rd_data_q;
  reg [PTR_BITS-1:0] rd_ptr_bin;
  reg [PTR_BITS-1:0] rd_ptr_gray;
  reg [PTR_BITS-1:0] wr_gray_held;

  // resets
  wire wr_reset;
  wire rd_reset;

  mc_reset_sync u_wr_reset_sync (
    .clk      (wr_clk),
    .rst_n_in (wr_rst_n),
    .rst_out  (wr_reset)
  );

  mc_reset_sync u_rd_reset_sync (
    .clk      (rd_clk),
    .rst_n_in (rd_rst_n),
    .rst_out  (rd_reset)
  );

  // read side into write clock
  wire [PTR_BITS-1:0] rd_gray_synced;
  wire                rd_req_synced;
  wire                rd_ack_synced;

  mc_sync #(
    .WIDTH (PTR_BITS)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_ptr_gray),
    .q   (rd_gray_synced)
  );

  mc_sync #(
    .WIDTH (2)
  ) u_rd_flush_sync (
    .clk (wr_clk),
    .d   ({rd_flush_req, rd_flush_ack}),
    .q   ({rd_req_synced, rd_ack_synced})
  );

  // write side into read clock
  wire [PTR_BITS-1:0] wr_gray_synced;
  wire                wr_req_synced;

  mc_sync #(
    .WIDTH (PTR_BITS)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_ptr_gray),
    .q   (wr_gray_synced)
  );

  mc_sync #(
    .WIDTH (1)
  ) u_wr_flush_sync (
    .clk (rd_clk),
    .d   (wr_flush_req),
    .q   (wr_req_synced)
  );

  // write side flush state
  // {wr_flush_req, wr_cleared}: 00 open, 10 request, 11 cleared, 01 release
  // The request only falls while the acknowledge is still seen, so that an
  // acknowledge left over in the synchroniser at power-up cannot open the write
  // side early. The holds delay the release and have no effect on an open side.
  wire wr_open = !wr_flush_req && !wr_cleared;
  wire wr_stays_open = wr_open && !wr_reset && !rd_req_synced;

  reg wr_flush_req_next;
  reg wr_cleared_next;

  always @(*) begin
    wr_flush_req_next = wr_flush_req;
    wr_cleared_next = wr_cleared;
    case ({wr_flush_req, wr_cleared})
      2'b00: begin
        if (wr_reset || rd_req_synced)
          wr_flush_req_next = 1'b1;
      end
      2'b10: begin
        if (rd_ack_synced)
          wr_cleared_next = 1'b1;
      end
      2'b11: begin
        if (!wr_reset && !wr_hold && rd_ack_synced)
          wr_flush_req_next = 1'b0;
      end
      default: begin
        if (!rd_ack_synced && (rd_req_synced || wr_reset)) begin
          wr_flush_req_next = 1'b1;
          wr_cleared_next = 1'b0;
        end else if (!rd_ack_synced && !wr_reset && !wr_hold) begin
          wr_cleared_next = 1'b0;
        end
      end
    endcase
  end

  // write pointer and full
  wire                wr_push = wr_valid && wr_ready_q;
  wire [PTR_BITS-1:0] wr_ptr_bin_inc = wr_ptr_bin + 1'b1;
  wire [PTR_BITS-1:0] wr_ptr_gray_inc = wr_ptr_bin_inc ^ (wr_ptr_bin_inc >> 1);
  wire [PTR_BITS-1:0] wr_full_gray = rd_gray_synced ^ FULL_FLIP;
  wire                wr_full_now = (wr_ptr_gray == wr_full_gray);
  wire                wr_full_after_push = (wr_ptr_gray_inc == wr_full_gray);
  wire                wr_full_next = wr_push ? wr_full_after_push : wr_full_now;

  // Entries in use as the write side sees them. The read pointer arrives
  // late, so this is never below the true count.
  reg [PTR_BITS-1:0] rd_bin_synced;
  integer bit_index;

  always @(*) begin
    rd_bin_synced[PTR_BITS-1] = rd_gray_synced[PTR_BITS-1];
    for (bit_index = PTR_BITS - 2; bit_index >= 0; bit_index = bit_index - 1)
      rd_bin_synced[bit_index] = rd_bin_synced[bit_index + 1] ^ rd_gray_synced[bit_index];
  end

  assign wr_used = wr_ptr_bin - rd_bin_synced;

  always @(posedge wr_clk) begin
    wr_flush_req <= wr_flush_req_next;
    wr_cleared <= wr_cleared_next;
    wr_ready_q <= wr_stays_open && !wr_full_next;

    if (wr_cleared_next) begin
      wr_ptr_bin <= {PTR_BITS{1'b0}};
      wr_ptr_gray <= {PTR_BITS{1'b0}};
    end else if (wr_push) begin
      wr_ptr_bin <= wr_ptr_bin_inc;
      wr_ptr_gray <= wr_ptr_gray_inc;
    end

    if (wr_push)
      storage[wr_ptr_bin[ADDR_BITS-1:0]] <= wr_data;
  end

  // The checks start after four edges in a row with the reset held, so that
  // neither the power-up state nor a reset synchroniser that powers up at 0
  // can fire them before the reset has acted. The counter starts at 0 and
  // serves the checks alone; synthesis drops it with the assertions.
  reg [1:0] wr_reset_run = 2'd0;
  reg wr_checks_armed = 1'b0;

  always @(posedge wr_clk) begin
    wr_reset_run <= wr_reset ? wr_reset_run + {1'b0, ~&wr_reset_run} : 2'd0;
    if (&wr_reset_run)
      wr_checks_armed <= 1'b1;
    if (wr_checks_armed && wr_open && !wr_reset)
      assert (!(wr_push && wr_full_now));
  end

  // read side flush state
  // Exactly one flag is set in a legal state. Any other pattern after power-up is
  // decoded with ack first and request last, so a single reset cycle settles it.
  // A reset during ack drops back to request unless the write request is still
  // seen, which keeps an ack left over from power-up from opening the read side.
  wire rd_in_ack = rd_flush_ack;
  wire rd_in_drain = !rd_flush_ack && rd_draining;
  wire rd_in_request = !rd_flush_ack && !rd_draining && (rd_flush_req || !rd_open);
  wire rd_in_open = !rd_flush_ack && !rd_draining && !rd_flush_req && rd_open;

  reg rd_open_next;
  reg rd_flush_req_next;
  reg rd_draining_next;
  reg rd_flush_ack_next;

  always @(*) begin
    rd_open_next = 1'b0;
    rd_flush_req_next = 1'b0;
    rd_draining_next = 1'b0;
    rd_flush_ack_next = 1'b0;
    if (rd_in_ack) begin
      if (!wr_req_synced && !rd_reset && !rd_hold)
        rd_open_next = 1'b1;
      else if (!wr_req_synced && rd_reset)
        rd_flush_req_next = 1'b1;
      else
        rd_flush_ack_next = 1'b1;
    end else if (rd_in_drain) begin
      if (rd_reset || !rd_drain)
        rd_flush_ack_next = 1'b1;
      else
        rd_draining_next = 1'b1;
    end else if (rd_in_request) begin
      if (wr_req_synced)
        rd_flush_ack_next = 1'b1;
      else
        rd_flush_req_next = 1'b1;
    end else begin
      if (rd_reset)
        rd_flush_req_next = 1'b1;
      else if (wr_req_synced && rd_drain)
        rd_draining_next = 1'b1;
      else if (wr_req_synced)
        rd_flush_ack_next = 1'b1;
      else
        rd_open_next = 1'b1;
    end
  end

  // read pointer and empty
  // While draining, the write pointer copy from the last open cycle is used, so
  // only words that were already visible are handed out.
  // The output register loads the word after the head on a pop, and the head
  // word while it is empty, so its address comes from registers and the pop
  // only drives the load enable.
  // A reader that takes every word pops whenever the output register holds
  // one, so the register loads in every cycle. That is written out as a
  // constant, because a load enable that is only constant after flattening
  // leaves synthesis a clock gate whose enable is tied high, and the timer
  // passes no rising edge through such a gate.
  wire                rd_pop = READER_ALWAYS_READY ? rd_valid_q : (rd_valid_q && rd_ready);
  wire                rd_serving = rd_in_open || rd_in_drain;
  wire                rd_serving_next = rd_open_next || rd_draining_next;
  wire [PTR_BITS-1:0] rd_ptr_bin_inc = rd_ptr_bin + 1'b1;
  wire [PTR_BITS-1:0] rd_ptr_gray_inc = rd_ptr_bin_inc ^ (rd_ptr_bin_inc >> 1);
  wire [PTR_BITS-1:0] wr_gray_view = rd_open ? wr_gray_synced : wr_gray_held;
  wire                rd_empty_now = (wr_gray_view == rd_ptr_gray);
  wire                rd_empty_after_pop = (wr_gray_view == rd_ptr_gray_inc);
  wire                rd_empty_next = rd_pop ? rd_empty_after_pop : rd_empty_now;
  wire                rd_valid_next = rd_serving && rd_serving_next && !rd_empty_next && rd_enable;
  wire [ADDR_BITS-1:0] rd_fetch_addr = rd_valid_q ? rd_ptr_bin_inc[ADDR_BITS-1:0] : rd_ptr_bin[ADDR_BITS-1:0];
  wire                 rd_load = READER_ALWAYS_READY ? 1'b1 : (rd_pop || !rd_valid_q);

  always @(posedge rd_clk) begin
    rd_open <= rd_open_next;
    rd_flush_req <= rd_flush_req_next;
    rd_draining <= rd_draining_next;
    rd_flush_ack <= rd_flush_ack_next;
    rd_valid_q <= rd_valid_next;

    if (rd_open)
      wr_gray_held <= wr_gray_synced;

    if (rd_flush_ack_next) begin
      rd_ptr_bin <= {PTR_BITS{1'b0}};
      rd_ptr_gray <= {PTR_BITS{1'b0}};
    end else if (rd_pop) begin
      rd_ptr_bin <= rd_ptr_bin_inc;
      rd_ptr_gray <= rd_ptr_gray_inc;
    end

    if (rd_load)
      rd_data_q <= storage[rd_fetch_addr];
  end

  // The checks start after four edges in a row with the reset held, so that
  // neither the power-up state nor a reset synchroniser that powers up at 0
  // can fire them before the reset has acted. The counter starts at 0 and
  // serves the checks alone; synthesis drops it with the assertions.
  reg [1:0] rd_reset_run = 2'd0;
  reg rd_checks_armed = 1'b0;

  always @(posedge rd_clk) begin
    rd_reset_run <= rd_reset ? rd_reset_run + {1'b0, ~&rd_reset_run} : 2'd0;
    if (&rd_reset_run)
      rd_checks_armed <= 1'b1;
    if (rd_checks_armed && rd_serving && !rd_reset)
      assert (!(rd_pop && rd_empty_now));
  end

  assign wr_ready = wr_ready_q;
  assign wr_active = wr_open;
  assign rd_valid = rd_valid_q;
  assign rd_data = rd_data_q;
  assign rd_active = rd_open;

endmodule
