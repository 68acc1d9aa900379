// Trachyte-MC top: CXL port band, request pipeline, remap table, per-channel
// buffer columns, configuration block and the four channel partitions.
`include "trachyte_defs.vh"

module trachyte_mc (
  // clocks and resets
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ch0_clk,
  input  wire         ch1_clk,
  input  wire         ch2_clk,
  input  wire         ch3_clk,
  input  wire         ch0_rst_n,
  input  wire         ch1_rst_n,
  input  wire         ch2_rst_n,
  input  wire         ch3_rst_n,
  output wire         cfg_phase,

  // M2S request
  input  wire         m2s_req_valid,
  output wire         m2s_req_ready,
  input  wire [1:0]   m2s_req_opcode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [45:0]  m2s_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [15:0]  m2s_req_tag,

  // M2S write data
  input  wire         m2s_wd_valid,
  output wire         m2s_wd_ready,
  input  wire [511:0] m2s_wd_data,

  // S2M DRS and NDR
  output wire         s2m_drs_valid,
  input  wire         s2m_drs_ready,
  output wire [15:0]  s2m_drs_tag,
  output wire [511:0] s2m_drs_data,
  output wire         s2m_drs_poison,
  output wire         s2m_ndr_valid,
  input  wire         s2m_ndr_ready,
  output wire [15:0]  s2m_ndr_tag,

  // remap update
  input  wire         remap_upd_valid,
  output wire         remap_upd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]  remap_upd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // AXI4-Lite
  input  wire         axil_awvalid,
  output wire         axil_awready,
  input  wire [11:0]  axil_awaddr,
  input  wire         axil_wvalid,
  output wire         axil_wready,
  input  wire [31:0]  axil_wdata,
  input  wire [3:0]   axil_wstrb,
  output wire         axil_bvalid,
  input  wire         axil_bready,
  output wire [1:0]   axil_bresp,
  input  wire         axil_arvalid,
  output wire         axil_arready,
  input  wire [11:0]  axil_araddr,
  output wire         axil_rvalid,
  input  wire         axil_rready,
  output wire [31:0]  axil_rdata,
  output wire [1:0]   axil_rresp,

  // DFI of channel 0
  output wire         dfi0_cmd_valid,
  output wire [2:0]   dfi0_cmd,
  output wire [2:0]   dfi0_bg,
  output wire [1:0]   dfi0_ba,
  output wire [15:0]  dfi0_row,
  output wire [5:0]   dfi0_col,
  output wire         dfi0_wrdata_en,
  output wire [255:0] dfi0_wrdata,
  output wire [31:0]  dfi0_wrdata_mask,
  input  wire         dfi0_rddata_valid,
  input  wire [255:0] dfi0_rddata,

  // DFI of channel 1
  output wire         dfi1_cmd_valid,
  output wire [2:0]   dfi1_cmd,
  output wire [2:0]   dfi1_bg,
  output wire [1:0]   dfi1_ba,
  output wire [15:0]  dfi1_row,
  output wire [5:0]   dfi1_col,
  output wire         dfi1_wrdata_en,
  output wire [255:0] dfi1_wrdata,
  output wire [31:0]  dfi1_wrdata_mask,
  input  wire         dfi1_rddata_valid,
  input  wire [255:0] dfi1_rddata,

  // DFI of channel 2
  output wire         dfi2_cmd_valid,
  output wire [2:0]   dfi2_cmd,
  output wire [2:0]   dfi2_bg,
  output wire [1:0]   dfi2_ba,
  output wire [15:0]  dfi2_row,
  output wire [5:0]   dfi2_col,
  output wire         dfi2_wrdata_en,
  output wire [255:0] dfi2_wrdata,
  output wire [31:0]  dfi2_wrdata_mask,
  input  wire         dfi2_rddata_valid,
  input  wire [255:0] dfi2_rddata,

  // DFI of channel 3
  output wire         dfi3_cmd_valid,
  output wire [2:0]   dfi3_cmd,
  output wire [2:0]   dfi3_bg,
  output wire [1:0]   dfi3_ba,
  output wire [15:0]  dfi3_row,
  output wire [5:0]   dfi3_col,
  output wire         dfi3_wrdata_en,
  output wire [255:0] dfi3_wrdata,
  output wire [31:0]  dfi3_wrdata_mask,
  input  wire         dfi3_rddata_valid,
  input  wire [255:0] dfi3_rddata,

  // scan
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [9:0]   scan_out
);

  // resets and cfg_clk
  wire core_reset_sync;
  wire core_reset;
  wire cfg_clk;
  wire cfg_reset;

  mc_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_reset_sync)
  );

  mc_cfg_divider u_cfg_divider (
    .core_clk   (core_clk),
    .reset_sync (core_reset_sync),
    .core_reset (core_reset),
    .cfg_clk    (cfg_clk)
  );

  mc_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (cfg_reset)
  );

  mc_cfg_phase u_cfg_phase (
    .core_clk  (core_clk),
    .cfg_clk   (cfg_clk),
    .cfg_reset (cfg_reset),
    .cfg_phase (cfg_phase)
  );

  // channel up and flush
  wire [3:0] ch_up;
  wire [3:0] up;
  wire [3:0] flush;
  wire [3:0] up_changing;

  mc_channel_watch u_channel_watch (
    .clk      (core_clk),
    .reset    (core_reset),
    .ch_up    (ch_up),
    .up       (up),
    .flush    (flush),
    .changing (up_changing)
  );

  // regional clock gates: port sections 0 to 3, remap, columns 0 to 3
  wire [8:0] core_wake;
  wire [8:0] core_enable;
  wire [3:0] port_clk;
  wire       remap_clk;
  wire [3:0] column_clk;

  mc_gate_enables #(
    .COUNT (9)
  ) u_core_enables (
    .clk    (core_clk),
    .reset  (core_reset_sync | core_reset),
    .wake   (core_wake),
    .enable (core_enable)
  );

  mc_clock_gate u_gate_port0 (
    .clk         (core_clk),
    .enable      (core_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[0])
  );

  mc_clock_gate u_gate_port1 (
    .clk         (core_clk),
    .enable      (core_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[1])
  );

  mc_clock_gate u_gate_port2 (
    .clk         (core_clk),
    .enable      (core_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[2])
  );

  mc_clock_gate u_gate_port3 (
    .clk         (core_clk),
    .enable      (core_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[3])
  );

  mc_clock_gate u_gate_remap (
    .clk         (core_clk),
    .enable      (core_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (remap_clk)
  );

  mc_clock_gate u_gate_column0 (
    .clk         (core_clk),
    .enable      (core_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (column_clk[0])
  );

  mc_clock_gate u_gate_column1 (
    .clk         (core_clk),
    .enable      (core_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (column_clk[1])
  );

  mc_clock_gate u_gate_column2 (
    .clk         (core_clk),
    .enable      (core_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (column_clk[2])
  );

  mc_clock_gate u_gate_column3 (
    .clk         (core_clk),
    .enable      (core_enable[8]),
    .test_enable (scan_en),
    .gated_clk   (column_clk[3])
  );

  wire cfg_wake;
  /* verilator lint_off SYNCASYNCNET */
  wire cfg_enable;
  /* verilator lint_on SYNCASYNCNET */
  wire config_clk;

  mc_gate_enables #(
    .COUNT (1)
  ) u_cfg_enables (
    .clk    (cfg_clk),
    .reset  (cfg_reset),
    .wake   (cfg_wake),
    .enable (cfg_enable)
  );

  // The enable register sees no cfg_clk edge during a core reset, so the
  // synchronised reset opens the gate directly until its first edges.
  mc_clock_gate u_gate_config (
    .clk         (cfg_clk),
    .enable      (cfg_enable | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // configuration
  wire         write_request;
  wire [9:0]   write_addr;
  wire [31:0]  write_data;
  wire [3:0]   write_strb;
  wire         write_done;
  wire [9:0]   read_addr;
  wire [31:0]  read_data;
  wire         slave_busy;
  wire         config_busy;

  wire [3:0]   ch_enable;
  wire [71:0]  range_base;
  wire [75:0]  range_limit;
  wire [3:0]   range_valid;
  wire [7:0]   range_ways;
  wire [31:0]  range_target;
  wire [19:0]  range_dpa;
  wire [127:0] cfg_timing;
  wire [16:0]  cfg_refresh;
  wire [63:0]  cfg_ref_phase;
  wire [3:0]   cfg_load;
  wire [3:0]   cfg_ack;
  wire [3:0]   cfg_want;

  wire         cleared;
  wire [31:0]  unmapped_count;
  wire [31:0]  spec_drop_count;
  wire [31:0]  opcode_count;
  wire [127:0] down_count;
  wire [127:0] flush_count;

  mc_axil_slave u_axil (
    .clk           (config_clk),
    .reset         (cfg_reset),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_strb    (write_strb),
    .write_done    (write_done),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .busy          (slave_busy)
  );

  mc_config u_config (
    .clk             (config_clk),
    .reset           (cfg_reset),
    .write_request   (write_request),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_strb      (write_strb),
    .write_done      (write_done),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .up              (up),
    .cleared         (cleared),
    .unmapped_count  (unmapped_count),
    .spec_drop_count (spec_drop_count),
    .opcode_count    (opcode_count),
    .down_count      (down_count),
    .flush_count     (flush_count),
    .ch_enable       (ch_enable),
    .range_base      (range_base),
    .range_limit     (range_limit),
    .range_valid     (range_valid),
    .range_ways      (range_ways),
    .range_target    (range_target),
    .range_dpa       (range_dpa),
    .cfg_timing      (cfg_timing),
    .cfg_refresh     (cfg_refresh),
    .cfg_ref_phase   (cfg_ref_phase),
    .cfg_load        (cfg_load),
    .cfg_ack         (cfg_ack),
    .cfg_want        (cfg_want),
    .busy            (config_busy)
  );

  assign cfg_wake = axil_awvalid | axil_wvalid | axil_arvalid | slave_busy | config_busy | (|cfg_want);

  // CXL port band
  wire         p0_valid;
  wire [1:0]   p0_opcode;
  wire [45:6]  p0_addr;
  wire [15:0]  p0_tag;
  wire         p0_skid_valid;
  wire [45:6]  p0_skid_addr;
  wire         p0_pop;
  wire         wd_ready_next;
  wire         wd_capture;
  wire [511:0] wd_data;
  wire         drs_offer;
  wire [15:0]  drs_offer_tag;
  wire         drs_offer_poison;
  wire [511:0] drs_offer_data;
  wire         drs_load;
  wire         ndr_offer;
  wire [15:0]  ndr_offer_tag;
  wire         ndr_load;
  wire         req_ready_early;
  wire         port_busy;

  mc_cxl_port u_port (
    .section_clk      (port_clk),
    .reset            (core_reset),
    .accept           (cleared & ~core_reset),
    .m2s_req_valid    (m2s_req_valid),
    .m2s_req_ready    (m2s_req_ready),
    .m2s_req_opcode   (m2s_req_opcode),
    .m2s_req_addr     (m2s_req_addr[45:6]),
    .m2s_req_tag      (m2s_req_tag),
    .m2s_wd_valid     (m2s_wd_valid),
    .m2s_wd_ready     (m2s_wd_ready),
    .m2s_wd_data      (m2s_wd_data),
    .s2m_drs_valid    (s2m_drs_valid),
    .s2m_drs_ready    (s2m_drs_ready),
    .s2m_drs_tag      (s2m_drs_tag),
    .s2m_drs_data     (s2m_drs_data),
    .s2m_drs_poison   (s2m_drs_poison),
    .s2m_ndr_valid    (s2m_ndr_valid),
    .s2m_ndr_ready    (s2m_ndr_ready),
    .s2m_ndr_tag      (s2m_ndr_tag),
    .p0_valid         (p0_valid),
    .p0_opcode        (p0_opcode),
    .p0_addr          (p0_addr),
    .p0_tag           (p0_tag),
    .p0_skid_valid    (p0_skid_valid),
    .p0_skid_addr     (p0_skid_addr),
    .p0_pop           (p0_pop),
    .wd_ready_next    (wd_ready_next),
    .wd_capture       (wd_capture),
    .wd_data          (wd_data),
    .drs_offer        (drs_offer),
    .drs_offer_tag    (drs_offer_tag),
    .drs_offer_poison (drs_offer_poison),
    .drs_offer_data   (drs_offer_data),
    .drs_load         (drs_load),
    .ndr_offer        (ndr_offer),
    .ndr_offer_tag    (ndr_offer_tag),
    .ndr_load         (ndr_load),
    .req_ready_early  (req_ready_early),
    .busy             (port_busy)
  );

  // request pipeline
  wire [3:0]              slot_available;
  wire [4*`SLOT_BITS-1:0] slot_next;
  wire [3:0]              slot_second_available;
  wire [4*`SLOT_BITS-1:0] slot_second;
  wire [3:0]              line_available;
  wire [4*`LINE_BITS-1:0] line_next;
  wire [3:0]              line_second_available;
  wire [4*`LINE_BITS-1:0] line_second;
  wire [3:0]              write_available;
  wire [4*`LINE_BITS-1:0] write_next;
  wire [3:0]              write_second_available;
  wire [4*`LINE_BITS-1:0] write_second;
  wire [3:0]              alloc_slot;
  wire [3:0]              alloc_line;
  wire [3:0]              alloc_write;
  wire                    header_ok;
  wire                    poison_ok;
  wire                    token_valid;
  wire [1:0]              token_kind;
  wire [7:0]              token_set;
  wire                    token_taken;
  wire                    remap_block;
  wire                    advance;

  wire                    a_valid;
  wire [1:0]              a_opcode;
  wire                    a_pipe;
  wire                    a_unmapped;
  wire                    a_down;
  wire                    a_spec_drop;
  wire                    a_reserved;
  wire [15:0]             a_tag;
  wire [1:0]              a_channel;
  wire [`SLOT_BITS-1:0]   a_slot;
  wire [`LINE_BITS-1:0]   a_line;

  wire                    s2_valid;
  wire [1:0]              s2_kind;
  wire                    s2_flushed;
  wire [1:0]              s2_channel;
  wire [`SLOT_BITS-1:0]   s2_slot;
  wire [20:0]             s2_key;
  wire [7:0]              s2_set;

  wire [3:0]              req_valid;
  wire [3:0]              req_ready;
  wire [1:0]              req_op;
  wire [`SLOT_BITS-1:0]   req_slot;
  wire [`LINE_BITS-1:0]   req_line;
  wire [26:0]             req_addr;

  mc_request_pipe u_pipe (
    .range_clk              (cfg_clk),
    .head_clk               (port_clk[1]),
    .port_clk               (port_clk[2]),
    .remap_clk              (remap_clk),
    .reset                  (core_reset),
    .up                     (up),
    .live                   (up & ch_enable),
    .flush                  (flush),
    .p0_valid               (p0_valid),
    .p0_opcode              (p0_opcode),
    .p0_addr                (p0_addr),
    .p0_tag                 (p0_tag),
    .p0_skid_valid          (p0_skid_valid),
    .p0_skid_addr           (p0_skid_addr),
    .pin_addr               (m2s_req_addr[45:6]),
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
    .alloc_slot             (alloc_slot),
    .alloc_line             (alloc_line),
    .alloc_write            (alloc_write),
    .header_ok              (header_ok),
    .poison_ok              (poison_ok),
    .token_valid            (token_valid),
    .token_kind             (token_kind),
    .token_set              (token_set),
    .token_taken            (token_taken),
    .remap_block            (remap_block),
    .advance                (advance),
    .a_valid                (a_valid),
    .a_opcode               (a_opcode),
    .a_pipe                 (a_pipe),
    .a_unmapped             (a_unmapped),
    .a_down                 (a_down),
    .a_spec_drop            (a_spec_drop),
    .a_reserved             (a_reserved),
    .a_tag                  (a_tag),
    .a_channel              (a_channel),
    .a_slot                 (a_slot),
    .a_line                 (a_line),
    .s2_valid               (s2_valid),
    .s2_kind                (s2_kind),
    .s2_flushed             (s2_flushed),
    .s2_channel             (s2_channel),
    .s2_slot                (s2_slot),
    .s2_key                 (s2_key),
    .s2_set                 (s2_set),
    .req_valid              (req_valid),
    .req_ready              (req_ready),
    .req_op                 (req_op),
    .req_slot               (req_slot),
    .req_line               (req_line),
    .req_addr               (req_addr)
  );

  wire a_read = a_valid & (a_opcode == 2'd0);
  wire a_write = a_valid & (a_opcode == 2'd1);
  wire a_spec = a_valid & (a_opcode == 2'd2);

  // remap table
  wire [3:0]            xlt_valid;
  wire [3:0]            xlt_ready;
  wire [1:0]            xlt_kind;
  wire [`SLOT_BITS-1:0] xlt_slot;
  wire [20:0]           xlt_key;
  wire [20:0]           xlt_page;
  wire                  remap_busy;

  mc_remap u_remap (
    .clk             (remap_clk),
    .reset           (core_reset),
    .up              (up),
    .flush           (flush),
    .remap_upd_valid (remap_upd_valid),
    .remap_upd_ready (remap_upd_ready),
    .remap_upd_data  (remap_upd_data[47:0]),
    .advance         (advance),
    .s2_valid        (s2_valid),
    .s2_kind         (s2_kind),
    .s2_flushed      (s2_flushed),
    .s2_channel      (s2_channel),
    .s2_slot         (s2_slot),
    .s2_key          (s2_key),
    .s2_set          (s2_set),
    .token_valid     (token_valid),
    .token_kind      (token_kind),
    .token_set       (token_set),
    .token_taken     (token_taken),
    .remap_block     (remap_block),
    .xlt_valid       (xlt_valid),
    .xlt_ready       (xlt_ready),
    .xlt_kind        (xlt_kind),
    .xlt_slot        (xlt_slot),
    .xlt_key         (xlt_key),
    .xlt_page        (xlt_page),
    .cleared         (cleared),
    .busy            (remap_busy)
  );

  // write order and NDR
  wire [3:0] beat_column;
  wire       order_busy;

  mc_write_order u_write_order (
    .clk           (port_clk[2]),
    .reset         (core_reset),
    .push          (a_write),
    .push_tag      (a_tag),
    .push_channel  (a_channel),
    .push_line     (a_pipe),
    .header_ok     (header_ok),
    .wd_capture    (wd_capture),
    .wd_ready_next (wd_ready_next),
    .beat_column   (beat_column),
    .ndr_offer     (ndr_offer),
    .ndr_offer_tag (ndr_offer_tag),
    .ndr_load      (ndr_load),
    .busy          (order_busy)
  );

  // DRS arbiter
  wire [3:0]    stage_offer;
  wire [3:0]    stage_next;
  wire [3:0]    stage_poison_next;
  wire [63:0]   stage_tag;
  wire [3:0]    stage_poison;
  wire [2047:0] stage_data;
  wire [3:0]    stage_take;
  wire          arbiter_busy;

  mc_drs_arbiter u_drs_arbiter (
    .clk          (port_clk[1]),
    .reset        (core_reset),
    .stage_offer  (stage_offer),
    .stage_next   (stage_next),
    .stage_poison_next (stage_poison_next),
    .stage_tag    (stage_tag),
    .stage_poison (stage_poison),
    .stage_data   (stage_data),
    .stage_take   (stage_take),
    .poison_push  (a_read & (a_unmapped | a_down)),
    .poison_tag   (a_tag),
    .poison_ok    (poison_ok),
    .offer        (drs_offer),
    .offer_tag    (drs_offer_tag),
    .offer_poison (drs_offer_poison),
    .offer_data   (drs_offer_data),
    .load         (drs_load),
    .busy         (arbiter_busy)
  );

  // status counters
  wire [3:0]  flush_drs;
  wire [3:0]  flush_write;
  wire [23:0] flush_spec;

  mc_status_counters u_counters (
    .clk             (port_clk[2]),
    .reset           (core_reset),
    .a_valid         (a_valid),
    .a_unmapped      (a_unmapped),
    .a_down          (a_down),
    .a_spec_drop     (a_spec_drop),
    .a_reserved      (a_reserved),
    .a_channel       (a_channel),
    .flush_drs       (flush_drs),
    .flush_write     (flush_write),
    .flush_spec      (flush_spec),
    .unmapped_count  (unmapped_count),
    .spec_drop_count (spec_drop_count),
    .opcode_count    (opcode_count),
    .down_count      (down_count),
    .flush_count     (flush_count)
  );

  // buffer columns
  wire [3:0]    wd_valid;
  wire [3:0]    wd_ready;
  wire [1023:0] wd_channel_data;
  wire [3:0]    rd_valid;
  wire [3:0]    rd_ready;
  wire [23:0]   rd_line;
  wire [3:0]    rd_half;
  wire [1023:0] rd_data;
  wire [3:0]    cpl_valid;
  wire [3:0]    cpl_ready;
  wire [23:0]   cpl_slot;
  wire [3:0]    slot_busy;
  wire [3:0]    read_busy;
  wire [3:0]    write_busy;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_column
      wire                  line_free_valid;
      wire [`LINE_BITS-1:0] line_free;

      mc_slot_alloc u_slot_alloc (
        .clk                   (column_clk[n]),
        .reset                 (core_reset),
        .flush                 (flush[n]),
        .alloc_slot            (alloc_slot[n]),
        .alloc_line            (alloc_line[n]),
        .slot_available        (slot_available[n]),
        .slot_next             (slot_next[`SLOT_BITS*n +: `SLOT_BITS]),
        .slot_second_available (slot_second_available[n]),
        .slot_second           (slot_second[`SLOT_BITS*n +: `SLOT_BITS]),
        .line_available        (line_available[n]),
        .line_next             (line_next[`LINE_BITS*n +: `LINE_BITS]),
        .line_second_available (line_second_available[n]),
        .line_second           (line_second[`LINE_BITS*n +: `LINE_BITS]),
        .spec_valid            (a_spec & a_pipe & (a_channel == n)),
        .spec_slot             (a_slot),
        .cpl_valid             (cpl_valid[n]),
        .cpl_slot              (cpl_slot[6*n +: 6]),
        .line_free_valid       (line_free_valid),
        .line_free             (line_free),
        .flush_spec_count      (flush_spec[6*n +: 6]),
        .busy                  (slot_busy[n])
      );

      mc_read_buffer u_read_buffer (
        .clk          (column_clk[n]),
        .reset        (core_reset),
        .flush        (flush[n]),
        .open_valid   (a_read & a_pipe & (a_channel == n)),
        .open_line    (a_line),
        .open_tag     (a_tag),
        .rd_valid     (rd_valid[n]),
        .rd_line      (rd_line[6*n +: 6]),
        .rd_half      (rd_half[n]),
        .rd_data      (rd_data[256*n +: 256]),
        .stage_offer  (stage_offer[n]),
        .stage_next   (stage_next[n]),
        .stage_poison_next (stage_poison_next[n]),
        .stage_tag    (stage_tag[16*n +: 16]),
        .stage_poison (stage_poison[n]),
        .stage_data   (stage_data[512*n +: 512]),
        .stage_take   (stage_take[n]),
        .free_valid   (line_free_valid),
        .free_line    (line_free),
        .flush_sent   (flush_drs[n]),
        .busy         (read_busy[n])
      );

      mc_write_buffer u_write_buffer (
        .clk              (column_clk[n]),
        .reset            (core_reset),
        .flush            (flush[n]),
        .alloc            (alloc_write[n]),
        .available        (write_available[n]),
        .next_line        (write_next[`LINE_BITS*n +: `LINE_BITS]),
        .second_available (write_second_available[n]),
        .second_line      (write_second[`LINE_BITS*n +: `LINE_BITS]),
        .beat             (beat_column[n]),
        .beat_data        (wd_data),
        .wd_valid         (wd_valid[n]),
        .wd_ready         (wd_ready[n]),
        .wd_data          (wd_channel_data[256*n +: 256]),
        .drop_done        (flush_write[n]),
        .busy             (write_busy[n])
      );

      assign rd_ready[n] = ~core_reset;
      assign cpl_ready[n] = ~core_reset;
    end
  endgenerate

  // Gate wake terms. Each one is true at least a cycle before anything behind
  // its gate can change: a request reaches P1 only after the port ready or a
  // held P0 entry, and channel traffic only arrives for slots and lines held.
  wire p1_coming = req_ready_early | port_busy;

  // The column terms come from across the top and reach the port band a cycle
  // late. That is safe because a column only offers a DRS line to the port
  // band many cycles after it became busy.
  reg any_column_q;

  always @(posedge core_clk) begin
    any_column_q <= (|read_busy) | (|write_busy) | (|slot_busy);
  end

  wire port_wake = m2s_req_valid | p1_coming | a_valid | order_busy | arbiter_busy | any_column_q | (|flush);

  assign core_wake[3:0] = {4{port_wake}};
  assign core_wake[4] = remap_upd_valid | remap_busy | s2_valid | p1_coming;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_column_wake
      assign core_wake[5+n] = p1_coming | a_valid | m2s_wd_ready | read_busy[n] | write_busy[n] | slot_busy[n] | up_changing[n];
    end
  endgenerate

  // partition outputs, registered before any use
  // The partitions drive them from flops, and the top uses only these copies,
  // so no partition output reaches the pipeline advance, a gate enable or a
  // wide register enable in the cycle that launches it.
  wire [3:0]    req_ready_pin;
  wire [3:0]    xlt_ready_pin;
  wire [3:0]    wd_ready_pin;
  wire [3:0]    rd_valid_pin;
  wire [23:0]   rd_line_pin;
  wire [3:0]    rd_half_pin;
  wire [1023:0] rd_data_pin;
  wire [3:0]    cpl_valid_pin;
  wire [23:0]   cpl_slot_pin;
  wire [3:0]    ch_up_pin;
  wire [3:0]    cfg_ack_pin;
  wire [3:0]    cfg_want_pin;

  reg [3:0] req_ready_seen;
  reg [3:0] xlt_ready_seen;
  reg [3:0] wd_ready_seen;
  reg [3:0] ch_up_seen;
  reg [3:0] cfg_ack_seen;
  reg [3:0] cfg_want_seen;

  always @(posedge core_clk) begin
    if (core_reset) begin
      req_ready_seen <= 4'd0;
      xlt_ready_seen <= 4'd0;
      wd_ready_seen <= 4'd0;
      ch_up_seen <= 4'd0;
      cfg_ack_seen <= 4'd0;
      cfg_want_seen <= 4'd0;
    end else begin
      req_ready_seen <= req_ready_pin;
      xlt_ready_seen <= xlt_ready_pin;
      wd_ready_seen <= wd_ready_pin;
      ch_up_seen <= ch_up_pin;
      cfg_ack_seen <= cfg_ack_pin;
      cfg_want_seen <= cfg_want_pin;
    end
  end

  assign req_ready = req_ready_seen;
  assign xlt_ready = xlt_ready_seen;
  assign wd_ready = wd_ready_seen;
  assign ch_up = ch_up_seen;
  assign cfg_ack = cfg_ack_seen;
  assign cfg_want = cfg_want_seen;

  // Read data and completions land on the column clock, which the column's
  // outstanding reads and slots keep running while either can arrive
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_return
      reg         rd_valid_q;
      reg [5:0]   rd_line_q;
      reg         rd_half_q;
      reg [255:0] rd_data_q;
      reg         cpl_valid_q;
      reg [5:0]   cpl_slot_q;

      always @(posedge column_clk[n]) begin
        if (core_reset) begin
          rd_valid_q <= 1'b0;
          cpl_valid_q <= 1'b0;
        end else begin
          rd_valid_q <= rd_valid_pin[n];
          cpl_valid_q <= cpl_valid_pin[n];
        end
        rd_line_q <= rd_line_pin[6*n +: 6];
        rd_half_q <= rd_half_pin[n];
        rd_data_q <= rd_data_pin[256*n +: 256];
        cpl_slot_q <= cpl_slot_pin[6*n +: 6];
      end

      assign rd_valid[n] = rd_valid_q;
      assign rd_line[6*n +: 6] = rd_line_q;
      assign rd_half[n] = rd_half_q;
      assign rd_data[256*n +: 256] = rd_data_q;
      assign cpl_valid[n] = cpl_valid_q;
      assign cpl_slot[6*n +: 6] = cpl_slot_q;

      always @(posedge core_clk) begin
        if (!core_reset)
          assert (!((rd_valid_pin[n] || cpl_valid_pin[n]) && !core_enable[5+n]));
      end
    end
  endgenerate

  // channel partitions
  mc_channel u_ch0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ch_clk           (ch0_clk),
    .ch_rst_n         (ch0_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .req_valid        (req_valid[0]),
    .req_ready        (req_ready_pin[0]),
    .req_op           (req_op),
    .req_slot         (req_slot),
    .req_line         (req_line),
    .req_addr         (req_addr),
    .xlt_valid        (xlt_valid[0]),
    .xlt_ready        (xlt_ready_pin[0]),
    .xlt_kind         (xlt_kind),
    .xlt_slot         (xlt_slot),
    .xlt_key          (xlt_key),
    .xlt_page         (xlt_page),
    .wd_valid         (wd_valid[0]),
    .wd_ready         (wd_ready_pin[0]),
    .wd_data          (wd_channel_data[255:0]),
    .rd_valid         (rd_valid_pin[0]),
    .rd_ready         (rd_ready[0]),
    .rd_line          (rd_line_pin[5:0]),
    .rd_half          (rd_half_pin[0]),
    .rd_data          (rd_data_pin[255:0]),
    .cpl_valid        (cpl_valid_pin[0]),
    .cpl_ready        (cpl_ready[0]),
    .cpl_slot         (cpl_slot_pin[5:0]),
    .ch_up            (ch_up_pin[0]),
    .cfg_timing       (cfg_timing),
    .cfg_refresh      (cfg_refresh),
    .cfg_ref_phase    (cfg_ref_phase[15:0]),
    .cfg_load         (cfg_load[0]),
    .cfg_ack          (cfg_ack_pin[0]),
    .cfg_want         (cfg_want_pin[0]),
    .dfi_cmd_valid    (dfi0_cmd_valid),
    .dfi_cmd          (dfi0_cmd),
    .dfi_bg           (dfi0_bg),
    .dfi_ba           (dfi0_ba),
    .dfi_row          (dfi0_row),
    .dfi_col          (dfi0_col),
    .dfi_wrdata_en    (dfi0_wrdata_en),
    .dfi_wrdata       (dfi0_wrdata),
    .dfi_wrdata_mask  (dfi0_wrdata_mask),
    .dfi_rddata_valid (dfi0_rddata_valid),
    .dfi_rddata       (dfi0_rddata)
  );

  mc_channel u_ch1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ch_clk           (ch1_clk),
    .ch_rst_n         (ch1_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .req_valid        (req_valid[1]),
    .req_ready        (req_ready_pin[1]),
    .req_op           (req_op),
    .req_slot         (req_slot),
    .req_line         (req_line),
    .req_addr         (req_addr),
    .xlt_valid        (xlt_valid[1]),
    .xlt_ready        (xlt_ready_pin[1]),
    .xlt_kind         (xlt_kind),
    .xlt_slot         (xlt_slot),
    .xlt_key          (xlt_key),
    .xlt_page         (xlt_page),
    .wd_valid         (wd_valid[1]),
    .wd_ready         (wd_ready_pin[1]),
    .wd_data          (wd_channel_data[511:256]),
    .rd_valid         (rd_valid_pin[1]),
    .rd_ready         (rd_ready[1]),
    .rd_line          (rd_line_pin[11:6]),
    .rd_half          (rd_half_pin[1]),
    .rd_data          (rd_data_pin[511:256]),
    .cpl_valid        (cpl_valid_pin[1]),
    .cpl_ready        (cpl_ready[1]),
    .cpl_slot         (cpl_slot_pin[11:6]),
    .ch_up            (ch_up_pin[1]),
    .cfg_timing       (cfg_timing),
    .cfg_refresh      (cfg_refresh),
    .cfg_ref_phase    (cfg_ref_phase[31:16]),
    .cfg_load         (cfg_load[1]),
    .cfg_ack          (cfg_ack_pin[1]),
    .cfg_want         (cfg_want_pin[1]),
    .dfi_cmd_valid    (dfi1_cmd_valid),
    .dfi_cmd          (dfi1_cmd),
    .dfi_bg           (dfi1_bg),
    .dfi_ba           (dfi1_ba),
    .dfi_row          (dfi1_row),
    .dfi_col          (dfi1_col),
    .dfi_wrdata_en    (dfi1_wrdata_en),
    .dfi_wrdata       (dfi1_wrdata),
    .dfi_wrdata_mask  (dfi1_wrdata_mask),
    .dfi_rddata_valid (dfi1_rddata_valid),
    .dfi_rddata       (dfi1_rddata)
  );

  mc_channel u_ch2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ch_clk           (ch2_clk),
    .ch_rst_n         (ch2_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .req_valid        (req_valid[2]),
    .req_ready        (req_ready_pin[2]),
    .req_op           (req_op),
    .req_slot         (req_slot),
    .req_line         (req_line),
    .req_addr         (req_addr),
    .xlt_valid        (xlt_valid[2]),
    .xlt_ready        (xlt_ready_pin[2]),
    .xlt_kind         (xlt_kind),
    .xlt_slot         (xlt_slot),
    .xlt_key          (xlt_key),
    .xlt_page         (xlt_page),
    .wd_valid         (wd_valid[2]),
    .wd_ready         (wd_ready_pin[2]),
    .wd_data          (wd_channel_data[767:512]),
    .rd_valid         (rd_valid_pin[2]),
    .rd_ready         (rd_ready[2]),
    .rd_line          (rd_line_pin[17:12]),
    .rd_half          (rd_half_pin[2]),
    .rd_data          (rd_data_pin[767:512]),
    .cpl_valid        (cpl_valid_pin[2]),
    .cpl_ready        (cpl_ready[2]),
    .cpl_slot         (cpl_slot_pin[17:12]),
    .ch_up            (ch_up_pin[2]),
    .cfg_timing       (cfg_timing),
    .cfg_refresh      (cfg_refresh),
    .cfg_ref_phase    (cfg_ref_phase[47:32]),
    .cfg_load         (cfg_load[2]),
    .cfg_ack          (cfg_ack_pin[2]),
    .cfg_want         (cfg_want_pin[2]),
    .dfi_cmd_valid    (dfi2_cmd_valid),
    .dfi_cmd          (dfi2_cmd),
    .dfi_bg           (dfi2_bg),
    .dfi_ba           (dfi2_ba),
    .dfi_row          (dfi2_row),
    .dfi_col          (dfi2_col),
    .dfi_wrdata_en    (dfi2_wrdata_en),
    .dfi_wrdata       (dfi2_wrdata),
    .dfi_wrdata_mask  (dfi2_wrdata_mask),
    .dfi_rddata_valid (dfi2_rddata_valid),
    .dfi_rddata       (dfi2_rddata)
  );

  mc_channel u_ch3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ch_clk           (ch3_clk),
    .ch_rst_n         (ch3_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .req_valid        (req_valid[3]),
    .req_ready        (req_ready_pin[3]),
    .req_op           (req_op),
    .req_slot         (req_slot),
    .req_line         (req_line),
    .req_addr         (req_addr),
    .xlt_valid        (xlt_valid[3]),
    .xlt_ready        (xlt_ready_pin[3]),
    .xlt_kind         (xlt_kind),
    .xlt_slot         (xlt_slot),
    .xlt_key          (xlt_key),
    .xlt_page         (xlt_page),
    .wd_valid         (wd_valid[3]),
    .wd_ready         (wd_ready_pin[3]),
    .wd_data          (wd_channel_data[1023:768]),
    .rd_valid         (rd_valid_pin[3]),
    .rd_ready         (rd_ready[3]),
    .rd_line          (rd_line_pin[23:18]),
    .rd_half          (rd_half_pin[3]),
    .rd_data          (rd_data_pin[1023:768]),
    .cpl_valid        (cpl_valid_pin[3]),
    .cpl_ready        (cpl_ready[3]),
    .cpl_slot         (cpl_slot_pin[23:18]),
    .ch_up            (ch_up_pin[3]),
    .cfg_timing       (cfg_timing),
    .cfg_refresh      (cfg_refresh),
    .cfg_ref_phase    (cfg_ref_phase[63:48]),
    .cfg_load         (cfg_load[3]),
    .cfg_ack          (cfg_ack_pin[3]),
    .cfg_want         (cfg_want_pin[3]),
    .dfi_cmd_valid    (dfi3_cmd_valid),
    .dfi_cmd          (dfi3_cmd),
    .dfi_bg           (dfi3_bg),
    .dfi_ba           (dfi3_ba),
    .dfi_row          (dfi3_row),
    .dfi_col          (dfi3_col),
    .dfi_wrdata_en    (dfi3_wrdata_en),
    .dfi_wrdata       (dfi3_wrdata),
    .dfi_wrdata_mask  (dfi3_wrdata_mask),
    .dfi_rddata_valid (dfi3_rddata_valid),
    .dfi_rddata       (dfi3_rddata)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[1:0] = 2'b00;

endmodule
