// Proof harness for P1's decode: the request port and the request pipe on
// one clock, every other input free. The pipe's own check compare_registers
// stays an assertion. decode_sets holds the whole decode of the port head
// (hit, range, channel and channel-local address) to the decode under one
// range set, the copies of the edge before or the copies now, and
// decode_inputs says which: every input of the decode comes from the copies of
// the edge before, the set that the compare register saw. Without
// decode_inputs the induction step takes minutes. The copies' clock, the
// head's and the pipe's clocks are one here, so a copy can change at any
// edge; in the top the copies run on cfg_clk and the head on a gated core_clk.
`include "trachyte_defs.vh"

module mc_head_decode_props (
  input wire                    clk,
  input wire                    reset,
  input wire                    accept,
  input wire                    m2s_req_valid,
  input wire [1:0]              m2s_req_opcode,
  input wire [45:6]             m2s_req_addr,
  input wire [15:0]             m2s_req_tag,
  input wire                    m2s_wd_valid,
  input wire [3:0]              up,
  input wire [3:0]              live,
  input wire [3:0]              flush,
  input wire [71:0]             range_base,
  input wire [75:0]             range_limit,
  input wire [3:0]              range_valid,
  input wire [7:0]              range_ways,
  input wire [31:0]             range_target,
  input wire [19:0]             range_dpa,
  input wire [3:0]              slot_available,
  input wire [4*`SLOT_BITS-1:0] slot_next,
  input wire [3:0]              slot_second_available,
  input wire [4*`SLOT_BITS-1:0] slot_second,
  input wire [3:0]              line_available,
  input wire [4*`LINE_BITS-1:0] line_next,
  input wire [3:0]              line_second_available,
  input wire [4*`LINE_BITS-1:0] line_second,
  input wire [3:0]              write_available,
  input wire [4*`LINE_BITS-1:0] write_next,
  input wire [3:0]              write_second_available,
  input wire [4*`LINE_BITS-1:0] write_second,
  input wire                    header_ok,
  input wire                    poison_ok,
  input wire                    token_valid,
  input wire [1:0]              token_kind,
  input wire [7:0]              token_set,
  input wire                    remap_block,
  input wire [3:0]              req_ready
);

  wire        p0_valid;
  wire [1:0]  p0_opcode;
  wire [45:6] p0_addr;
  wire [15:0] p0_tag;
  wire        p0_skid_valid;
  wire [45:6] p0_skid_addr;
  wire        p0_pop;

  mc_cxl_port u_port (
    .section_clk      ({4{clk}}),
    .reset            (reset),
    .accept           (accept),
    .m2s_req_valid    (m2s_req_valid),
    .m2s_req_ready    (),
    .m2s_req_opcode   (m2s_req_opcode),
    .m2s_req_addr     (m2s_req_addr),
    .m2s_req_tag      (m2s_req_tag),
    .m2s_wd_valid     (m2s_wd_valid),
    .m2s_wd_ready     (),
    .m2s_wd_data      (512'd0),
    .s2m_drs_valid    (),
    .s2m_drs_ready    (1'b1),
    .s2m_drs_tag      (),
    .s2m_drs_data     (),
    .s2m_drs_poison   (),
    .s2m_ndr_valid    (),
    .s2m_ndr_ready    (1'b1),
    .s2m_ndr_tag      (),
    .p0_valid         (p0_valid),
    .p0_opcode        (p0_opcode),
    .p0_addr          (p0_addr),
    .p0_tag           (p0_tag),
    .p0_skid_valid    (p0_skid_valid),
    .p0_skid_addr     (p0_skid_addr),
    .p0_pop           (p0_pop),
    .wd_ready_next    (1'b1),
    .wd_capture       (),
    .wd_data          (),
    .drs_offer        (1'b0),
    .drs_offer_tag    (16'd0),
    .drs_offer_poison (1'b0),
    .drs_offer_data   (512'd0),
    .drs_load         (),
    .ndr_offer        (1'b0),
    .ndr_offer_tag    (16'd0),
    .ndr_load         (),
    .req_ready_early  (),
    .busy             ()
  );

  mc_request_pipe u_pipe (
    .range_clk              (clk),
    .head_clk               (clk),
    .port_clk               (clk),
    .remap_clk              (clk),
    .reset                  (reset),
    .up                     (up),
    .live                   (live),
    .flush                  (flush),
    .p0_valid               (p0_valid),
    .p0_opcode              (p0_opcode),
    .p0_addr                (p0_addr),
    .p0_tag                 (p0_tag),
    .p0_skid_valid          (p0_skid_valid),
    .p0_skid_addr           (p0_skid_addr),
    .pin_addr               (m2s_req_addr),
    .p0_pop                 (p0_pop),
    .range_base             (range_base),
    .range_limit            (range_limit),
    .range_valid            (range_valid),
    .range_ways             (range_ways),
    .range_target           (range_target),
    .range_dpa              (range_dpa),
    .slot_available         (slot_available),
    .slot_next              (slot_next),
    .slot_second_available  (slot_second_available),
    .slot_second            (slot_second),
    .line_available         (line_available),
    .line_next              (line_next),
    .line_second_available  (line_second_available),
    .line_second            (line_second),
    .write_available        (write_available),
    .write_next             (write_next),
    .write_second_available (write_second_available),
    .write_second           (write_second),
    .alloc_slot             (),
    .alloc_line             (),
    .alloc_write            (),
    .header_ok              (header_ok),
    .poison_ok              (poison_ok),
    .token_valid            (token_valid),
    .token_kind             (token_kind),
    .token_set              (token_set),
    .token_taken            (),
    .remap_block            (remap_block),
    .advance                (),
    .a_valid                (),
    .a_opcode               (),
    .a_pipe                 (),
    .a_unmapped             (),
    .a_down                 (),
    .a_spec_drop            (),
    .a_reserved             (),
    .a_tag                  (),
    .a_channel              (),
    .a_slot                 (),
    .a_line                 (),
    .s2_valid               (),
    .s2_kind                (),
    .s2_flushed             (),
    .s2_channel             (),
    .s2_slot                (),
    .s2_key                 (),
    .s2_set                 (),
    .req_valid              (),
    .req_ready              (req_ready),
    .req_op                 (),
    .req_slot               (),
    .req_line               (),
    .req_addr               ()
  );

  // reference decodes of the head under the copies of the edge before and under
  // the copies now
  reg [71:0] seen_base;
  reg [75:0] seen_limit;
  reg [3:0]  seen_valid;
  reg [7:0]  seen_ways;
  reg [31:0] seen_target;
  reg [19:0] seen_dpa;

  always @(posedge clk) begin
    seen_base <= u_pipe.copy_base;
    seen_limit <= u_pipe.copy_limit;
    seen_valid <= u_pipe.copy_valid;
    seen_ways <= u_pipe.copy_ways;
    seen_target <= u_pipe.copy_target;
    seen_dpa <= u_pipe.copy_dpa;
  end

  wire [3:0]  old_above;
  wire [3:0]  old_below;
  wire [7:0]  old_range_channel;
  wire [3:0]  old_first_hit;
  wire        old_hit;
  wire [1:0]  old_channel;
  wire [26:0] old_local;

  mc_range_compare u_old_compare (
    .addr        (p0_addr),
    .range_base  (seen_base),
    .range_limit (seen_limit),
    .range_above (old_above),
    .range_below (old_below)
  );

  mc_hdm_decode u_old_decode (
    .addr          (p0_addr),
    .range_base    (seen_base),
    .range_above   (old_above),
    .range_below   (old_below),
    .range_valid   (seen_valid),
    .range_ways    (seen_ways),
    .range_target  (seen_target),
    .range_dpa     (seen_dpa),
    .range_channel (old_range_channel),
    .first_hit     (old_first_hit),
    .hit           (old_hit),
    .channel       (old_channel),
    .local_addr    (old_local)
  );

  wire [3:0]  new_above;
  wire [3:0]  new_below;
  wire [7:0]  new_range_channel;
  wire [3:0]  new_first_hit;
  wire        new_hit;
  wire [1:0]  new_channel;
  wire [26:0] new_local;

  mc_range_compare u_new_compare (
    .addr        (p0_addr),
    .range_base  (u_pipe.copy_base),
    .range_limit (u_pipe.copy_limit),
    .range_above (new_above),
    .range_below (new_below)
  );

  mc_hdm_decode u_new_decode (
    .addr          (p0_addr),
    .range_base    (u_pipe.copy_base),
    .range_above   (new_above),
    .range_below   (new_below),
    .range_valid   (u_pipe.copy_valid),
    .range_ways    (u_pipe.copy_ways),
    .range_target  (u_pipe.copy_target),
    .range_dpa     (u_pipe.copy_dpa),
    .range_channel (new_range_channel),
    .first_hit     (new_first_hit),
    .hit           (new_hit),
    .channel       (new_channel),
    .local_addr    (new_local)
  );

  wire [41:0] pipe_decode = {u_pipe.range_channel, u_pipe.first_hit, u_pipe.hit, u_pipe.channel, u_pipe.local_addr};
  wire [41:0] old_decode = {old_range_channel, old_first_hit, old_hit, old_channel, old_local};
  wire [41:0] new_decode = {new_range_channel, new_first_hit, new_hit, new_channel, new_local};

  // The check and the cover start after four reset edges in a row, as the
  // pipe's check does. The cover wants a request that the head takes while
  // the head is popped, so that the compare register loads from the port's
  // pins in a cycle of traffic.
  reg [2:0] reset_edges = 3'd0;

  always @(posedge clk) begin
    if (reset)
      reset_edges <= (reset_edges == 3'd4) ? 3'd4 : reset_edges + 3'd1;
    else if (reset_edges != 3'd4)
      reset_edges <= 3'd0;
    if (reset_edges == 3'd4 && !reset) begin
      decode_inputs: assert (u_pipe.u_decode.addr == p0_addr && u_pipe.u_decode.range_base == seen_base &&
                             u_pipe.u_decode.range_above == old_above && u_pipe.u_decode.range_below == old_below &&
                             u_pipe.u_decode.range_valid == seen_valid && u_pipe.u_decode.range_ways == seen_ways &&
                             u_pipe.u_decode.range_target == seen_target && u_pipe.u_decode.range_dpa == seen_dpa);
      decode_sets: assert (pipe_decode == old_decode || pipe_decode == new_decode);
      cover (p0_valid && p0_pop && m2s_req_valid && u_port.req_ready_q);
    end
  end

endmodule
