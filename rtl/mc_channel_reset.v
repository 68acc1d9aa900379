// Reset and release control of one channel partition. The channel side steps
// through link, configuration, run and drain. After a core reset alone it holds
// its crossings closed until every column command it issued has finished, then
// asks for a configuration load before it runs again. The core side decodes
// ch_up and cfg_want from the synchronised state, and both sides register the
// regional gate enables.
module mc_channel_reset (
  input  wire core_clk,
  input  wire core_reset,
  input  wire ch_reset_seen,
  input  wire core_links_active,
  input  wire core_busy,

  input  wire ch_clk,
  input  wire ch_reset,
  input  wire core_reset_seen,
  input  wire ch_links_active,
  input  wire drain_done,
  input  wire cfg_capture,
  input  wire cfg_ack_ch,
  input  wire tracker_busy,
  input  wire scheduler_busy,
  input  wire dfi_busy,

  output wire run,
  output wire hold,
  output wire up_next,
  output reg  ch_up,
  output reg  cfg_want,
  output reg  cfg_ack,

  output reg  core_gate_enable,
  output reg  tracker_gate_enable,
  output reg  scheduler_gate_enable,
  output reg  dfi_gate_enable
);

  // The state bits cross into core_clk as they are, so the states are Gray
  // coded, every transition (a reset in RUN included) changes one bit, and
  // synthesis must keep the encoding. The core side then sees either the old
  // or the new state, never a third.
  localparam [1:0] LINK = 2'b00;
  localparam [1:0] CONFIG = 2'b01;
  localparam [1:0] RUN = 2'b11;
  localparam [1:0] DRAIN = 2'b10;

  // channel state
  (* fsm_encoding = "none" *)
  reg [1:0] state;

  always @(posedge ch_clk) begin
    if (ch_reset) begin
      // a reset in RUN passes through DRAIN, one edge later than from the
      // other states, which the two-edge release of ch_reset always covers
      state <= (state == RUN) ? DRAIN : LINK;
    end else begin
      case (state)
        LINK: begin
          if (ch_links_active && !core_reset_seen)
            state <= CONFIG;
        end
        CONFIG: begin
          if (core_reset_seen || !ch_links_active)
            state <= LINK;
          else if (cfg_capture)
            state <= RUN;
        end
        RUN: begin
          if (core_reset_seen || !ch_links_active)
            state <= DRAIN;
        end
        default: begin
          if (drain_done)
            state <= LINK;
        end
      endcase
    end
  end

  assign run = (state == RUN);
  assign hold = (state == DRAIN);

  // The one-bit rule is checked from the third edge in reset on, when the
  // state and its last value are known. The counter starts at 0, and
  // synthesis drops it and the last state with the assertion.
  reg [1:0] state_last;
  reg [1:0] state_reset_run = 2'd0;

  always @(posedge ch_clk) begin
    state_last <= state;
    if (ch_reset && state_reset_run != 2'd3)
      state_reset_run <= state_reset_run + 2'd1;
    if (state_reset_run == 2'd3)
      assert ((state ^ state_last) != 2'b11);
  end

  // core view
  wire [1:0] state_seen;
  wire       ack_seen;

  mc_sync #(
    .WIDTH (3)
  ) u_state_sync (
    .clk (core_clk),
    .d   ({state, cfg_ack_ch}),
    .q   ({state_seen, ack_seen})
  );

  wire run_seen = (state_seen == RUN);
  wire want_seen = (state_seen == CONFIG);

  // The pin registers fall at the first core edge that sees either reset.
  // The crossings' ready and output registers use the same next value, so
  // nothing is sent in a cycle in which ch_up is 0.
  wire core_side_open = ~core_reset & ~ch_reset_seen;

  assign up_next = run_seen & core_links_active & core_side_open;

  always @(posedge core_clk) begin
    ch_up <= up_next;
    cfg_want <= want_seen & core_side_open;
    cfg_ack <= ack_seen & core_side_open;
  end

  // core gate
  reg [1:0] core_linger;

  wire core_enable_next = core_reset | ~up_next | core_busy | (core_linger != 2'd0);

  always @(posedge core_clk) begin
    if (core_reset)
      core_linger <= 2'd0;
    else if (core_busy)
      core_linger <= 2'd3;
    else if (core_linger != 2'd0)
      core_linger <= core_linger - 2'd1;
    core_gate_enable <= core_enable_next;
  end

  always @(posedge core_clk) begin
    if (core_reset)
      assert (core_enable_next);
  end

  // channel gates
  reg [1:0] tracker_linger;
  reg [1:0] scheduler_linger;
  reg [1:0] dfi_linger;

  wire ch_quiet = ~ch_reset & run;

  wire tracker_enable_next = ~ch_quiet | tracker_busy | (tracker_linger != 2'd0);
  wire scheduler_enable_next = ~ch_quiet | scheduler_busy | tracker_gate_enable | (scheduler_linger != 2'd0);
  wire dfi_enable_next = ~ch_quiet | dfi_busy | (dfi_linger != 2'd0);

  always @(posedge ch_clk) begin
    if (ch_reset)
      tracker_linger <= 2'd0;
    else if (tracker_busy)
      tracker_linger <= 2'd3;
    else if (tracker_linger != 2'd0)
      tracker_linger <= tracker_linger - 2'd1;

    if (ch_reset)
      scheduler_linger <= 2'd0;
    else if (scheduler_busy)
      scheduler_linger <= 2'd3;
    else if (scheduler_linger != 2'd0)
      scheduler_linger <= scheduler_linger - 2'd1;

    if (ch_reset)
      dfi_linger <= 2'd0;
    else if (dfi_busy)
      dfi_linger <= 2'd3;
    else if (dfi_linger != 2'd0)
      dfi_linger <= dfi_linger - 2'd1;

    tracker_gate_enable <= tracker_enable_next;
    scheduler_gate_enable <= scheduler_enable_next;
    dfi_gate_enable <= dfi_enable_next;
  end

  always @(posedge ch_clk) begin
    if (ch_reset)
      assert (tracker_enable_next && scheduler_enable_next && dfi_enable_next);
  end

endmodule
