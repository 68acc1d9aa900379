// Proof harness for the write buffer's availability registers. Every input
// is free. The buffer's own checks on its callers (an allocation only when a
// line is available, a beat only into an allocated line that has no data
// yet) become assumptions in formal/mc_write_buffer.sby; the check
// full_registers, that full_q and full_step_q equal the compare of head and
// tail in every cycle after reset, stays an assertion.
module mc_write_buffer_props (
  input wire         clk,
  input wire         reset,
  input wire         flush,
  input wire         alloc,
  input wire         beat,
  input wire [511:0] beat_data,
  input wire         wd_ready
);

  wire         available;
  wire [5:0]   next_line;
  wire         second_available;
  wire [5:0]   second_line;
  wire         wd_valid;
  wire [255:0] wd_data;
  wire         drop_done;
  wire         busy;

  mc_write_buffer u_buffer (
    .clk              (clk),
    .reset            (reset),
    .flush            (flush),
    .alloc            (alloc),
    .available        (available),
    .next_line        (next_line),
    .second_available (second_available),
    .second_line      (second_line),
    .beat             (beat),
    .beat_data        (beat_data),
    .wd_valid         (wd_valid),
    .wd_ready         (wd_ready),
    .wd_data          (wd_data),
    .drop_done        (drop_done),
    .busy             (busy)
  );

  // A half leaving the buffer in a cycle with an allocation, so that head
  // and tail move together into the registers, after four reset edges in a
  // row, which is when the buffer's own checks start. (A full buffer takes
  // some seventy steps, too deep for the cover run; the proof's
  // counterexample on a broken full_step_q reached it at step 67.)
  reg [2:0] reset_edges = 3'd0;

  always @(posedge clk) begin
    if (reset)
      reset_edges <= (reset_edges == 3'd4) ? 3'd4 : reset_edges + 3'd1;
    else if (reset_edges != 3'd4)
      reset_edges <= 3'd0;
    if (reset_edges == 3'd4 && !reset)
      cover (wd_valid && alloc);
  end

endmodule
