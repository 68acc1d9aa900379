// Proof harness for P1's range compare register: the request port and the
// request pipe on one clock, every other input free. The check
// compare_registers in the pipe (the register equals the compare of the port
// head's address under the bases and limits that stood before the last edge)
// stays an assertion. The range copies' clock, the head's and the pipe's
// clocks are one here; in the top the copies run on cfg_clk and the head on
// a gated core_clk, which the check does not depend on.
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

  // a request that the head takes while the head is popped, so that the
  // decode register loads from the port's pin in a cycle of traffic, after
  // four reset edges in a row, which is when the pipe's check starts
  reg [2:0] reset_edges = 3'd0;

  always @(posedge clk) begin
    if (reset)
      reset_edges <= (reset_edges == 3'd4) ? 3'd4 : reset_edges + 3'd1;
    else if (reset_edges != 3'd4)
      reset_edges <= 3'd0;
    if (reset_edges == 3'd4 && !reset)
      cover (p0_valid && p0_pop && m2s_req_valid && u_port.req_ready_q);
  end

endmodule
