// Pairing-order record of every accepted MemWr. Write data beats pair with the
// oldest record that has no beat yet, and NDRs leave from the same record in
// MemWr order once the beat is in the buffer (or dropped). The port keeps at
// most 16 headers waiting for their beats, and the record holds 32, so NDR
// back-pressure can hold MemWr headers at P1.
module mc_write_order (
  input  wire        clk,
  input  wire        reset,

  // accepted MemWr
  input  wire        push,
  input  wire [15:0] push_tag,
  input  wire [1:0]  push_channel,
  input  wire        push_line,       // holds a write-buffer line
  output wire        header_ok,

  // beats
  input  wire        wd_capture,
  output wire        wd_ready_next,
  output reg  [3:0]  beat_column,

  // NDR
  output wire        ndr_offer,
  output wire [15:0] ndr_offer_tag,
  input  wire        ndr_load,

  output wire        busy
);

  reg [15:0] record_tag [0:31];
  reg [1:0]  record_channel [0:31];
  reg        record_line [0:31];

  reg       beat_valid;
  reg [5:0] write_ptr_q;
  reg [5:0] beat_ptr_q;
  reg [5:0] done_ptr_q;
  reg [5:0] ndr_ptr_q;

  // header limits
  wire [5:0] waiting = write_ptr_q - beat_ptr_q;
  wire [5:0] stored = write_ptr_q - ndr_ptr_q;

  assign header_ok = stored + {5'd0, push} < 6'd32;

  // record
  always @(posedge clk) begin
    if (push) begin
      record_tag[write_ptr_q[4:0]] <= push_tag;
      record_channel[write_ptr_q[4:0]] <= push_channel;
      record_line[write_ptr_q[4:0]] <= push_line;
    end
  end

  // pointers
  wire ndr_take = ndr_load & ndr_offer;

  always @(posedge clk) begin
    if (reset) begin
      write_ptr_q <= 6'd0;
      beat_ptr_q <= 6'd0;
      done_ptr_q <= 6'd0;
      ndr_ptr_q <= 6'd0;
      beat_valid <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + {5'd0, push};
      beat_ptr_q <= beat_ptr_q + {5'd0, wd_capture};
      done_ptr_q <= done_ptr_q + {5'd0, beat_valid};
      ndr_ptr_q <= ndr_ptr_q + {5'd0, ndr_take};
      beat_valid <= wd_capture;
    end
  end

  // beat target, used by the buffer columns in the cycle after capture
  // It is decoded here so that each column gets its own register output.
  wire [1:0] beat_channel = record_channel[beat_ptr_q[4:0]];
  wire       beat_line = record_line[beat_ptr_q[4:0]];

  always @(posedge clk) begin
    if (reset) begin
      beat_column <= 4'd0;
    end else begin
      beat_column[0] <= wd_capture & beat_line & (beat_channel == 2'd0);
      beat_column[1] <= wd_capture & beat_line & (beat_channel == 2'd1);
      beat_column[2] <= wd_capture & beat_line & (beat_channel == 2'd2);
      beat_column[3] <= wd_capture & beat_line & (beat_channel == 2'd3);
    end
  end

  assign wd_ready_next = ~reset & (write_ptr_q + {5'd0, push} != beat_ptr_q + {5'd0, wd_capture});

  assign ndr_offer = ndr_ptr_q != done_ptr_q;
  assign ndr_offer_tag = record_tag[ndr_ptr_q[4:0]];

  assign busy = (write_ptr_q != ndr_ptr_q) | beat_valid;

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
      assert (!wd_capture || waiting != 6'd0);
      assert (waiting <= 6'd16);
      assert (stored <= 6'd32);
    end
  end

endmodule
