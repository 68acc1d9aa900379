`timescale 1ns/1ps

// Self-checking top-level testbench of trachyte_mc.
module trachyte_tb;
  import bench_model_pkg::*;
  import bench_partition_pkg::*;
  import bench_stimulus_pkg::*;

  // clocks and resets
  logic       core_clk = 0;
  logic [3:0] channel_clk = 0;
  logic       core_rst_n;
  logic [3:0] channel_rst_n;
  logic       cfg_phase;

  // ports
  logic         m2s_req_valid;
  logic         m2s_req_ready;
  logic [1:0]   m2s_req_opcode;
  logic [45:0]  m2s_req_addr;
  logic [15:0]  m2s_req_tag;
  logic         m2s_wd_valid;
  logic         m2s_wd_ready;
  logic [511:0] m2s_wd_data;
  logic         s2m_drs_valid;
  logic         s2m_drs_ready;
  logic [15:0]  s2m_drs_tag;
  logic [511:0] s2m_drs_data;
  logic         s2m_drs_poison;
  logic         s2m_ndr_valid;
  logic         s2m_ndr_ready;
  logic [15:0]  s2m_ndr_tag;
  logic         remap_upd_valid;
  logic         remap_upd_ready;
  logic [63:0]  remap_upd_data;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [3:0]   dfi_cmd_valid;
  logic [2:0]   dfi_cmd [4];
  logic [2:0]   dfi_bg [4];
  logic [1:0]   dfi_ba [4];
  logic [15:0]  dfi_row [4];
  logic [5:0]   dfi_col [4];
  logic [3:0]   dfi_wrdata_en;
  logic [255:0] dfi_wrdata [4];
  logic [31:0]  dfi_wrdata_mask [4];
  logic [3:0]   dfi_rddata_valid;
  logic [255:0] dfi_rddata [4];
  logic         scan_en = 0;
  logic [9:0]   scan_in = 0;
  logic [9:0]   scan_out;

  trachyte_mc dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ch0_clk         (channel_clk[0]),
    .ch1_clk         (channel_clk[1]),
    .ch2_clk         (channel_clk[2]),
    .ch3_clk         (channel_clk[3]),
    .ch0_rst_n       (channel_rst_n[0]),
    .ch1_rst_n       (channel_rst_n[1]),
    .ch2_rst_n       (channel_rst_n[2]),
    .ch3_rst_n       (channel_rst_n[3]),
    .cfg_phase       (cfg_phase),
    .m2s_req_valid   (m2s_req_valid),
    .m2s_req_ready   (m2s_req_ready),
    .m2s_req_opcode  (m2s_req_opcode),
    .m2s_req_addr    (m2s_req_addr),
    .m2s_req_tag     (m2s_req_tag),
    .m2s_wd_valid    (m2s_wd_valid),
    .m2s_wd_ready    (m2s_wd_ready),
    .m2s_wd_data     (m2s_wd_data),
    .s2m_drs_valid   (s2m_drs_valid),
    .s2m_drs_ready   (s2m_drs_ready),
    .s2m_drs_tag     (s2m_drs_tag),
    .s2m_drs_data    (s2m_drs_data),
    .s2m_drs_poison  (s2m_drs_poison),
    .s2m_ndr_valid   (s2m_ndr_valid),
    .s2m_ndr_ready   (s2m_ndr_ready),
    .s2m_ndr_tag     (s2m_ndr_tag),
    .remap_upd_valid (remap_upd_valid),
    .remap_upd_ready (remap_upd_ready),
    .remap_upd_data  (remap_upd_data),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .dfi0_cmd_valid    (dfi_cmd_valid[0]),
    .dfi0_cmd          (dfi_cmd[0]),
    .dfi0_bg           (dfi_bg[0]),
    .dfi0_ba           (dfi_ba[0]),
    .dfi0_row          (dfi_row[0]),
    .dfi0_col          (dfi_col[0]),
    .dfi0_wrdata_en    (dfi_wrdata_en[0]),
    .dfi0_wrdata       (dfi_wrdata[0]),
    .dfi0_wrdata_mask  (dfi_wrdata_mask[0]),
    .dfi0_rddata_valid (dfi_rddata_valid[0]),
    .dfi0_rddata       (dfi_rddata[0]),
    .dfi1_cmd_valid    (dfi_cmd_valid[1]),
    .dfi1_cmd          (dfi_cmd[1]),
    .dfi1_bg           (dfi_bg[1]),
    .dfi1_ba           (dfi_ba[1]),
    .dfi1_row          (dfi_row[1]),
    .dfi1_col          (dfi_col[1]),
    .dfi1_wrdata_en    (dfi_wrdata_en[1]),
    .dfi1_wrdata       (dfi_wrdata[1]),
    .dfi1_wrdata_mask  (dfi_wrdata_mask[1]),
    .dfi1_rddata_valid (dfi_rddata_valid[1]),
    .dfi1_rddata       (dfi_rddata[1]),
    .dfi2_cmd_valid    (dfi_cmd_valid[2]),
    .dfi2_cmd          (dfi_cmd[2]),
    .dfi2_bg           (dfi_bg[2]),
    .dfi2_ba           (dfi_ba[2]),
    .dfi2_row          (dfi_row[2]),
    .dfi2_col          (dfi_col[2]),
    .dfi2_wrdata_en    (dfi_wrdata_en[2]),
    .dfi2_wrdata       (dfi_wrdata[2]),
    .dfi2_wrdata_mask  (dfi_wrdata_mask[2]),
    .dfi2_rddata_valid (dfi_rddata_valid[2]),
    .dfi2_rddata       (dfi_rddata[2]),
    .dfi3_cmd_valid    (dfi_cmd_valid[3]),
    .dfi3_cmd          (dfi_cmd[3]),
    .dfi3_bg           (dfi_bg[3]),
    .dfi3_ba           (dfi_ba[3]),
    .dfi3_row          (dfi_row[3]),
    .dfi3_col          (dfi_col[3]),
    .dfi3_wrdata_en    (dfi_wrdata_en[3]),
    .dfi3_wrdata       (dfi_wrdata[3]),
    .dfi3_wrdata_mask  (dfi_wrdata_mask[3]),
    .dfi3_rddata_valid (dfi_rddata_valid[3]),
    .dfi3_rddata       (dfi_rddata[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  tb_host host (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_phase       (cfg_phase),
    .m2s_req_valid   (m2s_req_valid),
    .m2s_req_ready   (m2s_req_ready),
    .m2s_req_opcode  (m2s_req_opcode),
    .m2s_req_addr    (m2s_req_addr),
    .m2s_req_tag     (m2s_req_tag),
    .m2s_wd_valid    (m2s_wd_valid),
    .m2s_wd_ready    (m2s_wd_ready),
    .m2s_wd_data     (m2s_wd_data),
    .s2m_drs_valid   (s2m_drs_valid),
    .s2m_drs_ready   (s2m_drs_ready),
    .s2m_drs_tag     (s2m_drs_tag),
    .s2m_drs_data    (s2m_drs_data),
    .s2m_drs_poison  (s2m_drs_poison),
    .s2m_ndr_valid   (s2m_ndr_valid),
    .s2m_ndr_ready   (s2m_ndr_ready),
    .s2m_ndr_tag     (s2m_ndr_tag),
    .remap_upd_valid (remap_upd_valid),
    .remap_upd_ready (remap_upd_ready),
    .remap_upd_data  (remap_upd_data)
  );

  tb_axil_master axil (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_phase    (cfg_phase),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : phy
    tb_dfi_responder #(.CHANNEL(channel)) responder (
      .clk              (channel_clk[channel]),
      .rst_n            (channel_rst_n[channel]),
      .dfi_cmd_valid    (dfi_cmd_valid[channel]),
      .dfi_cmd          (dfi_cmd[channel]),
      .dfi_bg           (dfi_bg[channel]),
      .dfi_ba           (dfi_ba[channel]),
      .dfi_row          (dfi_row[channel]),
      .dfi_col          (dfi_col[channel]),
      .dfi_wrdata_en    (dfi_wrdata_en[channel]),
      .dfi_wrdata       (dfi_wrdata[channel]),
      .dfi_wrdata_mask  (dfi_wrdata_mask[channel]),
      .dfi_rddata_valid (dfi_rddata_valid[channel]),
      .dfi_rddata       (dfi_rddata[channel])
    );
  end

  // Channel clocks sit within 1% of the core clock with their own phases, on whole picoseconds
  // unless a run offsets them.
  real channel_ratio [4] = '{0.998, 1.002, 0.994, 1.006};
  real channel_phase [4] = '{0.111, 0.353, 0.617, 0.829};
  real core_half = 0.5;
  real channel_half [4] = '{0.5, 0.5, 0.5, 0.5};

  initial begin
    real period;
    period = 1.0;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_half = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_period = 2.0 * core_half;
    for (int channel = 0; channel < 4; channel++) begin
      channel_half[channel] = $floor(core_period * channel_ratio[channel] * 500.0 + 0.5) / 1000.0;
      channel_period[channel] = 2.0 * channel_half[channel];
      clock_half[channel] = channel_half[channel];
    end
    fork
      forever begin
        #(core_half);
        core_clk = ~core_clk;
      end
      for (int channel = 0; channel < 4; channel++)
        fork
          automatic int index = channel;
          begin
            automatic realtime edge_at;
            #(channel_phase[index] * core_period);
            edge_at = $realtime;
            forever begin
              channel_clk[index] = ~channel_clk[index];
              edge_at = edge_at + clock_half[index];
              #(edge_at - $realtime);
            end
          end
        join_none
    join_none
  end

  // stop early once the verdict is clear
  always @(posedge core_clk)
    if (error_count > error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end

  tb_tests tests (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .channel_rst_n (channel_rst_n)
  );

endmodule
