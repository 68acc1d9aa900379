// P1 and P2 of the request pipeline. P1 decodes the request at the port head
// and either takes a slot and line from the registered pool heads or completes
// it on the spot. The P1 register drives the remap SRAM address and writes the
// request into its channel's request FIFO, and a full FIFO holds the pipeline.
// The pools see an allocation from the P1 outcome register, a cycle late, so
// for a channel allocated in the previous cycle P1 takes the second entry.
// The compare of the head's address against the ranges' bases and limits is
// registered beside the port head, so P1's pop and enter decisions start
// after the compare. P1 decodes with copies of the ranges, and the rest of
// the decode takes the range set that the compare register saw.
`include "trachyte_defs.vh"

module mc_request_pipe (
  input  wire                    range_clk,
  input  wire                    head_clk,
  input  wire                    port_clk,
  input  wire                    remap_clk,
  input  wire                    reset,
  input  wire [3:0]              up,
  input  wire [3:0]              live,
  input  wire [3:0]              flush,

  // head of the request port
  input  wire                    p0_valid,
  input  wire [1:0]              p0_opcode,
  input  wire [45:6]             p0_addr,
  input  wire [15:0]             p0_tag,
  input  wire                    p0_skid_valid,
  input  wire [45:6]             p0_skid_addr,
  input  wire [45:6]             pin_addr,
  output wire                    p0_pop,

  // decoder ranges
  input  wire [71:0]             range_base,
  input  wire [75:0]             range_limit,
  input  wire [3:0]              range_valid,
  input  wire [7:0]              range_ways,
  input  wire [31:0]             range_target,
  input  wire [19:0]             range_dpa,

  // pools of every channel
  input  wire [3:0]              slot_available,
  input  wire [4*`SLOT_BITS-1:0] slot_next,
  input  wire [3:0]              slot_second_available,
  input  wire [4*`SLOT_BITS-1:0] slot_second,
  input  wire [3:0]              line_available,
  input  wire [4*`LINE_BITS-1:0] line_next,
  input  wire [3:0]              line_second_available,
  input  wire [4*`LINE_BITS-1:0] line_second,
  input  wire [3:0]              write_available,
  input  wire [4*`LINE_BITS-1:0] write_next,
  input  wire [3:0]              write_second_available,
  input  wire [4*`LINE_BITS-1:0] write_second,
  output wire [3:0]              alloc_slot,
  output wire [3:0]              alloc_line,
  output wire [3:0]              alloc_write,
  input  wire                    header_ok,
  input  wire                    poison_ok,

  // remap update tokens and P5
  input  wire                    token_valid,
  input  wire [1:0]              token_kind,
  input  wire [7:0]              token_set,
  output wire                    token_taken,
  input  wire                    remap_block,
  output wire                    advance,

  // P1 outcome, one cycle later
  output reg                     a_valid,
  output reg  [1:0]              a_opcode,
  output reg                     a_pipe,
  output reg                     a_unmapped,
  output reg                     a_down,
  output reg                     a_spec_drop,
  output reg                     a_reserved,
  output reg  [15:0]             a_tag,
  output reg  [1:0]              a_channel,
  output reg  [`SLOT_BITS-1:0]   a_slot,
  output reg  [`LINE_BITS-1:0]   a_line,

  // P1 register
  output reg                     s2_valid,
  output reg  [1:0]              s2_kind,
  output reg                     s2_flushed,
  output reg  [1:0]              s2_channel,
  output reg  [`SLOT_BITS-1:0]   s2_slot,
  output wire [20:0]             s2_key,
  output reg  [7:0]              s2_set,

  // request FIFOs of the channels
  output wire [3:0]              req_valid,
  input  wire [3:0]              req_ready,
  output wire [1:0]              req_op,
  output wire [`SLOT_BITS-1:0]   req_slot,
  output wire [`LINE_BITS-1:0]   req_line,
  output wire [26:0]             req_addr
);

  localparam KIND_REQUEST = 2'd0;

  // range copies
  // P1 decodes with copies of the ranges, registered on the free-running
  // cfg_clk as the ranges themselves are, so that the compare can sit beside
  // the port's pins rather than beside the configuration registers. A range
  // write reaches the copies one cfg_clk cycle after its register changes,
  // with the edge at which its write response rises, every field of the
  // range together.
  reg [71:0] copy_base;
  reg [75:0] copy_limit;
  reg [3:0]  copy_valid;
  reg [7:0]  copy_ways;
  reg [31:0] copy_target;
  reg [19:0] copy_dpa;

  always @(posedge range_clk) begin
    copy_base <= range_base;
    copy_limit <= range_limit;
    copy_valid <= range_valid;
    copy_ways <= range_ways;
    copy_target <= range_target;
    copy_dpa <= range_dpa;
  end

  // decode
  // The range compare register holds the compare of the head's address
  // window against every range's base and limit. It loads the compare of the
  // address that the port head loads when the head is free (the skid entry,
  // or the pins when the skid is empty), and of the head itself while the
  // head stays, so that the compare leaves P1's pop and enter decisions. The
  // pins are compared before the skid select, since they arrive late in the
  // cycle.
  wire [3:0] pin_above;
  wire [3:0] pin_below;
  wire [3:0] skid_above;
  wire [3:0] skid_below;
  wire [3:0] head_above;
  wire [3:0] head_below;

  mc_range_compare u_pin_compare (
    .addr        (pin_addr),
    .range_base  (copy_base),
    .range_limit (copy_limit),
    .range_above (pin_above),
    .range_below (pin_below)
  );

  mc_range_compare u_skid_compare (
    .addr        (p0_skid_addr),
    .range_base  (copy_base),
    .range_limit (copy_limit),
    .range_above (skid_above),
    .range_below (skid_below)
  );

  mc_range_compare u_head_compare (
    .addr        (p0_addr),
    .range_base  (copy_base),
    .range_limit (copy_limit),
    .range_above (head_above),
    .range_below (head_below)
  );

  reg  [3:0] above_q;
  reg  [3:0] below_q;

  wire head_free = ~p0_valid | p0_pop;

  always @(posedge head_clk) begin
    if (head_free) begin
      above_q <= p0_skid_valid ? skid_above : pin_above;
      below_q <= p0_skid_valid ? skid_below : pin_below;
    end else begin
      above_q <= head_above;
      below_q <= head_below;
    end
  end

  // decode set
  // The rest of the decode takes its range fields from registers loaded at
  // the same edge and from the same copies as the compare register, so each
  // request is decoded under one range set. Taken straight from the copies,
  // the fields would pair the compare of the old range with the base of the
  // new one in the cycle after the copies change, and a request that the
  // old range hits would get another address's line.
  reg [71:0] decode_base;
  reg [3:0]  decode_valid;
  reg [7:0]  decode_ways;
  reg [31:0] decode_target;
  reg [19:0] decode_dpa;

  always @(posedge head_clk) begin
    decode_base <= copy_base;
    decode_valid <= copy_valid;
    decode_ways <= copy_ways;
    decode_target <= copy_target;
    decode_dpa <= copy_dpa;
  end

  wire [7:0]  range_channel;
  wire [3:0]  first_hit;
  wire        hit;
  wire [1:0]  channel;
  wire [26:0] local_addr;

  mc_hdm_decode u_decode (
    .addr          (p0_addr),
    .range_base    (decode_base),
    .range_above   (above_q),
    .range_below   (below_q),
    .range_valid   (decode_valid),
    .range_ways    (decode_ways),
    .range_target  (decode_target),
    .range_dpa     (decode_dpa),
    .range_channel (range_channel),
    .first_hit     (first_hit),
    .hit           (hit),
    .channel       (channel),
    .local_addr    (local_addr)
  );

  wire is_read = p0_opcode == 2'd0;
  wire is_write = p0_opcode == 2'd1;
  wire is_spec = p0_opcode == 2'd2;
  wire is_reserved = p0_opcode == 2'd3;

  wire error_ok = is_read ? poison_ok : (is_write ? header_ok : 1'b1);
  wire pipe_open = advance & ~token_valid;

  // pool heads after last cycle's allocation
  wire [3:0]              slot_free;
  wire [4*`SLOT_BITS-1:0] slot_head;
  wire [3:0]              line_free;
  wire [4*`LINE_BITS-1:0] line_head;
  wire [3:0]              write_free;
  wire [4*`LINE_BITS-1:0] write_head;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_pool
      assign slot_free[c] = alloc_slot[c] ? slot_second_available[c] : slot_available[c];
      assign slot_head[`SLOT_BITS*c +: `SLOT_BITS] = alloc_slot[c] ? slot_second[`SLOT_BITS*c +: `SLOT_BITS] : slot_next[`SLOT_BITS*c +: `SLOT_BITS];
      assign line_free[c] = alloc_line[c] ? line_second_available[c] : line_available[c];
      assign line_head[`LINE_BITS*c +: `LINE_BITS] = alloc_line[c] ? line_second[`LINE_BITS*c +: `LINE_BITS] : line_next[`LINE_BITS*c +: `LINE_BITS];
      assign write_free[c] = alloc_write[c] ? write_second_available[c] : write_available[c];
      assign write_head[`LINE_BITS*c +: `LINE_BITS] = alloc_write[c] ? write_second[`LINE_BITS*c +: `LINE_BITS] : write_next[`LINE_BITS*c +: `LINE_BITS];
    end
  endgenerate

  // Each range works out its own outcome from its own channel before the
  // lowest hit is known, to keep the compare off the pool muxes.
  wire [3:0] range_go;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_range
      wire [1:0] target = range_channel[2*c +: 2];
      wire       slot_ok = slot_free[target];
      wire       line_ok = is_read ? line_free[target] : (is_write ? (write_free[target] & header_ok) : 1'b1);

      assign range_go[c] = ~live[target] ? error_ok :
                           (is_spec & ~slot_ok) ? 1'b1 :
                           (slot_ok & line_ok & pipe_open);
    end
  endgenerate

  wire fire = p0_valid & (is_reserved | (hit ? |(first_hit & range_go) : error_ok));

  assign p0_pop = fire;

  // outcome
  wire live_hit = live[channel];
  wire no_slot = ~slot_free[channel];
  wire unmapped = ~is_reserved & ~hit;
  wire down = ~is_reserved & hit & ~live_hit;
  wire spec_drop = ~is_reserved & hit & live_hit & is_spec & no_slot;
  wire to_pipe = ~is_reserved & hit & live_hit & ~(is_spec & no_slot);
  wire enter = fire & to_pipe;

  wire [`SLOT_BITS-1:0] slot = slot_head[`SLOT_BITS*channel +: `SLOT_BITS];
  wire [`LINE_BITS-1:0] line = is_read  ? line_head[`LINE_BITS*channel +: `LINE_BITS] :
                               is_write ? write_head[`LINE_BITS*channel +: `LINE_BITS] :
                                          {`LINE_BITS{1'b0}};

  // P1 outcome register
  always @(posedge port_clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= fire;
    end
  end

  // allocations, from the outcome register
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_alloc
      assign alloc_slot[c] = a_valid & a_pipe & (a_channel == c);
      assign alloc_line[c] = a_valid & a_pipe & (a_opcode == 2'd0) & (a_channel == c);
      assign alloc_write[c] = a_valid & a_pipe & (a_opcode == 2'd1) & (a_channel == c);
    end
  endgenerate

  always @(posedge port_clk) begin
    if (fire) begin
      a_opcode <= p0_opcode;
      a_pipe <= to_pipe;
      a_unmapped <= unmapped;
      a_down <= down;
      a_spec_drop <= spec_drop;
      a_reserved <= is_reserved;
      a_tag <= p0_tag;
      a_channel <= channel;
      a_slot <= slot;
      a_line <= line;
    end
  end

  // P1 register
  reg [1:0]             s2_op;
  reg [`LINE_BITS-1:0]  s2_line;
  reg [26:0]            s2_addr;

  assign token_taken = advance & token_valid;

  always @(posedge remap_clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_flushed <= 1'b0;
    end else if (advance) begin
      s2_valid <= token_valid | enter;
      s2_flushed <= 1'b0;
    end else begin
      s2_flushed <= s2_flushed | flush[s2_channel];
    end
  end

  always @(posedge remap_clk) begin
    if (token_taken) begin
      s2_kind <= token_kind;
      s2_set <= token_set;
    end else if (advance & enter) begin
      s2_kind <= KIND_REQUEST;
      s2_set <= local_addr[13:6];
      s2_op <= p0_opcode;
      s2_channel <= channel;
      s2_slot <= slot;
      s2_line <= line;
      s2_addr <= local_addr;
    end
  end

  assign s2_key = s2_addr[26:6];

  // P2: request FIFO write
  // req_ready is the top's registered copy of the partition's ready, and a
  // valid is a transfer that the partition always takes. A request sent
  // while a later stage holds the pipeline is marked sent and not sent again.
  reg s2_sent;

  wire s2_request = s2_valid & (s2_kind == KIND_REQUEST);
  wire s2_drop = s2_flushed | ~up[s2_channel];
  wire s2_offer = s2_request & ~s2_drop & ~s2_sent;
  wire s2_block = s2_offer & ~req_ready[s2_channel];

  assign advance = ~s2_block & ~remap_block;

  always @(posedge remap_clk) begin
    if (reset | advance) begin
      s2_sent <= 1'b0;
    end else if (s2_offer & req_ready[s2_channel]) begin
      s2_sent <= 1'b1;
    end
  end

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_request
      assign req_valid[c] = s2_offer & req_ready[c] & (s2_channel == c);
    end
  endgenerate

  assign req_op = s2_op;
  assign req_slot = s2_slot;
  assign req_line = s2_line;
  assign req_addr = s2_addr;

  // The check compare_registers: after every edge of the head's clock, the
  // range compare register holds the compare of the head's address under
  // the range copies that stood before that edge. The checks start after
  // four edges in a row with the reset held, so that the power-up state
  // cannot fire them. The copies of the bases and limits and the fourth
  // compare serve the check alone; synthesis drops them with the assertion.
  reg [1:0]  reset_run = 2'd0;
  reg        checks_armed = 1'b0;
  reg [71:0] seen_base;
  reg [75:0] seen_limit;

  wire [3:0] seen_above;
  wire [3:0] seen_below;

  mc_range_compare u_seen_compare (
    .addr        (p0_addr),
    .range_base  (seen_base),
    .range_limit (seen_limit),
    .range_above (seen_above),
    .range_below (seen_below)
  );

  always @(posedge head_clk) begin
    reset_run <= reset ? reset_run + {1'b0, ~&reset_run} : 2'd0;
    if (&reset_run)
      checks_armed <= 1'b1;
    seen_base <= copy_base;
    seen_limit <= copy_limit;
    if (checks_armed && !reset) begin
      compare_registers: assert (above_q == seen_above && below_q == seen_below);
    end
  end

endmodule
