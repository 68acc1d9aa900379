// Write buffer of one channel, 64 lines in two 64x256 SRAMs. Lines are handed
// out as a ring because beats arrive and lines leave in the channel's MemWr
// order. The oldest line streams its halves into the write-data FIFO, each read
// a cycle ahead and read again if a beat write clobbers the SRAM outputs.
// An allocation moves the head a cycle after P1 made it, so P1 also gets the
// line after the head and chooses between the two itself.
module mc_write_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         flush,

  // line allocation made at P1 in the previous cycle
  input  wire         alloc,
  output wire         available,
  output wire [5:0]   next_line,
  output wire         second_available,
  output wire [5:0]   second_line,

  // beat for this channel, in the cycle after capture
  input  wire         beat,
  input  wire [511:0] beat_data,

  // write-data FIFO of the channel
  output wire         wd_valid,
  input  wire         wd_ready,
  output wire [255:0] wd_data,

  output reg          drop_done,
  output wire         busy
);

  reg [6:0]  head_q;
  reg [6:0]  tail_q;
  reg [5:0]  beat_ptr_q;
  reg [63:0] used_q;
  reg [63:0] present_q;
  reg [63:0] dropped_q;

  reg half_q;
  reg lower_loaded_q;
  reg upper_loaded_q;

  wire [5:0] tail = tail_q[5:0];
  wire [6:0] head_step = head_q + 7'd1;
  wire       full = (head_q[6] != tail_q[6]) & (head_q[5:0] == tail_q[5:0]);
  wire       full_step = (head_step[6] != tail_q[6]) & (head_step[5:0] == tail_q[5:0]);

  // P1 reads the two availability bits from registers of their own, loaded
  // from the next head and tail, so that the pointer compare stays out of
  // P1's pop decision (the top's slack report of run t12: the compare was
  // the first 210 ps of its worst path). full_q and full_step_q equal full
  // and full_step in every cycle; the checks below and the proof in
  // formal/mc_write_buffer_props.sv hold them to it.
  reg        full_q;
  reg        full_step_q;
  wire       line_done;
  wire [6:0] head_next = alloc ? head_step : head_q;
  wire [6:0] tail_next = tail_q + {6'd0, line_done};
  wire [6:0] head_next_step = head_next + 7'd1;

  always @(posedge clk) begin
    if (reset) begin
      full_q <= 1'b0;
      full_step_q <= 1'b0;
    end else begin
      full_q <= (head_next[6] != tail_next[6]) & (head_next[5:0] == tail_next[5:0]);
      full_step_q <= (head_next_step[6] != tail_next[6]) & (head_next_step[5:0] == tail_next[5:0]);
    end
  end

  assign available = ~full_q;
  assign next_line = head_q[5:0];
  assign second_available = ~full_q & ~full_step_q;
  assign second_line = head_step[5:0];

  // head and beat target
  wire write = beat & ~dropped_q[beat_ptr_q];

  // oldest line
  wire tail_ready = used_q[tail] & present_q[tail];
  wire tail_drop = tail_ready & dropped_q[tail];
  wire stream = tail_ready & ~dropped_q[tail];

  wire read_lower = stream & ~half_q & ~lower_loaded_q & ~write;
  wire read_upper = stream & ~upper_loaded_q & ~write & (half_q | lower_loaded_q);
  wire offer = stream & (half_q ? upper_loaded_q : lower_loaded_q);
  wire push = offer & wd_ready;
  assign line_done = (push & half_q) | tail_drop;

  // line masks
  reg [63:0] alloc_mask;
  reg [63:0] beat_mask;
  reg [63:0] done_mask;
  integer i;

  always @* begin
    for (i = 0; i < 64; i = i + 1) begin
      alloc_mask[i] = alloc & (head_q[5:0] == i[5:0]);
      beat_mask[i] = beat & (beat_ptr_q == i[5:0]);
      done_mask[i] = line_done & (tail == i[5:0]);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      head_q <= 7'd0;
      tail_q <= 7'd0;
      beat_ptr_q <= 6'd0;
      used_q <= 64'd0;
      present_q <= 64'd0;
      dropped_q <= 64'd0;
    end else begin
      head_q <= head_next;
      tail_q <= tail_next;
      beat_ptr_q <= beat_ptr_q + {5'd0, beat};
      used_q <= (used_q | alloc_mask) & ~done_mask;
      present_q <= (present_q | beat_mask) & ~done_mask;
      dropped_q <= flush ? (dropped_q | used_q | alloc_mask) : (dropped_q & ~alloc_mask);
    end
  end

  // stream state
  always @(posedge clk) begin
    if (reset | flush | line_done) begin
      half_q <= 1'b0;
      lower_loaded_q <= 1'b0;
      upper_loaded_q <= 1'b0;
    end else begin
      if (push) begin
        half_q <= 1'b1;
      end
      lower_loaded_q <= ~write & (lower_loaded_q | read_lower);
      upper_loaded_q <= ~write & (upper_loaded_q | read_upper);
    end
  end

  // SRAMs
  wire [5:0]   sram_addr = write ? beat_ptr_q : tail;
  wire [255:0] lower_rdata;
  wire [255:0] upper_rdata;

  mc_sram_64x256 u_lower (
    .clk    (clk),
    .enable (write | read_lower),
    .write  (write),
    .addr   (sram_addr),
    .wdata  (beat_data[255:0]),
    .rdata  (lower_rdata)
  );

  mc_sram_64x256 u_upper (
    .clk    (clk),
    .enable (write | read_upper),
    .write  (write),
    .addr   (sram_addr),
    .wdata  (beat_data[511:256]),
    .rdata  (upper_rdata)
  );

  // A half is sent when it has been read from its SRAM and the registered
  // ready allows it. A beat write withdraws the offer until the half has been
  // read again.
  assign wd_valid = push;
  assign wd_data = half_q ? upper_rdata : lower_rdata;

  always @(posedge clk) begin
    if (reset) begin
      drop_done <= 1'b0;
    end else begin
      drop_done <= tail_drop;
    end
  end

  assign busy = (head_q != tail_q) | drop_done;

  // The checks start after four edges in a row with the reset held, so that
  // neither the power-up state nor a reset synchroniser that powers up at 0
  // can fire them before the reset has acted. The counter starts at 0 and
  // serves the checks alone; synthesis drops it with the assertions.
  reg [1:0] reset_run = 2'd0;
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_run <= reset ? reset_run + {1'b0, ~&reset_run} : 2'd0;
    if (&reset_run)
      checks_armed <= 1'b1;
    if (checks_armed && !reset) begin
      assert (!beat || (used_q[beat_ptr_q] && !present_q[beat_ptr_q]));
      assert (!alloc || !full);
      full_registers: assert (full_q == full && full_step_q == full_step);
    end
  end

endmodule
