`timescale 1ns/1ps

// Four-state reset of trachyte_mc from an unknown start
module four_state_top_tb;

  // Clocks as in the self-checking testbench: channel clocks a little off
  // core_clk and started at odd phases
  reg       core_clk = 1'b0;
  reg [3:0] channel_clk = 4'b0;
  real      channel_period [0:3];
  real      channel_start [0:3];

  initial begin
    channel_period[0] = 0.998;
    channel_period[1] = 1.002;
    channel_period[2] = 0.994;
    channel_period[3] = 1.006;
    channel_start[0] = 0.111;
    channel_start[1] = 0.353;
    channel_start[2] = 0.617;
    channel_start[3] = 0.829;
  end

  always #0.5 core_clk = ~core_clk;

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_clock
      initial begin
        #(channel_start[channel]);
        forever #(channel_period[channel] / 2.0) channel_clk[channel] = ~channel_clk[channel];
      end
    end
  endgenerate

  // Ports
  reg          core_rst_n = 1'b1;
  reg  [3:0]   channel_rst_n = 4'hf;
  wire         cfg_phase;
  reg          m2s_req_valid = 1'b0;
  wire         m2s_req_ready;
  reg  [1:0]   m2s_req_opcode = 2'd0;
  reg  [45:0]  m2s_req_addr = 46'd0;
  reg  [15:0]  m2s_req_tag = 16'd0;
  reg          m2s_wd_valid = 1'b0;
  wire         m2s_wd_ready;
  reg  [511:0] m2s_wd_data = 512'd0;
  wire         s2m_drs_valid;
  reg          s2m_drs_ready = 1'b1;
  wire [15:0]  s2m_drs_tag;
  wire [511:0] s2m_drs_data;
  wire         s2m_drs_poison;
  wire         s2m_ndr_valid;
  reg          s2m_ndr_ready = 1'b1;
  wire [15:0]  s2m_ndr_tag;
  reg          remap_upd_valid = 1'b0;
  wire         remap_upd_ready;
  reg  [63:0]  remap_upd_data = 64'd0;
  reg          axil_awvalid = 1'b0;
  wire         axil_awready;
  reg  [11:0]  axil_awaddr = 12'd0;
  reg          axil_wvalid = 1'b0;
  wire         axil_wready;
  reg  [31:0]  axil_wdata = 32'd0;
  reg  [3:0]   axil_wstrb = 4'd0;
  wire         axil_bvalid;
  reg          axil_bready = 1'b1;
  wire [1:0]   axil_bresp;
  reg          axil_arvalid = 1'b0;
  wire         axil_arready;
  reg  [11:0]  axil_araddr = 12'd0;
  wire         axil_rvalid;
  reg          axil_rready = 1'b1;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire [3:0]   dfi_cmd_valid;
  wire [2:0]   dfi_cmd [0:3];
  wire [2:0]   dfi_bg [0:3];
  wire [1:0]   dfi_ba [0:3];
  wire [15:0]  dfi_row [0:3];
  wire [5:0]   dfi_col [0:3];
  wire [3:0]   dfi_wrdata_en;
  wire [255:0] dfi_wrdata [0:3];
  wire [31:0]  dfi_wrdata_mask [0:3];
  reg          scan_en = 1'b0;
  reg  [9:0]   scan_in = 10'd0;
  wire [9:0]   scan_out;

  trachyte_mc dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ch0_clk           (channel_clk[0]),
    .ch1_clk           (channel_clk[1]),
    .ch2_clk           (channel_clk[2]),
    .ch3_clk           (channel_clk[3]),
    .ch0_rst_n         (channel_rst_n[0]),
    .ch1_rst_n         (channel_rst_n[1]),
    .ch2_rst_n         (channel_rst_n[2]),
    .ch3_rst_n         (channel_rst_n[3]),
    .cfg_phase         (cfg_phase),
    .m2s_req_valid     (m2s_req_valid),
    .m2s_req_ready     (m2s_req_ready),
    .m2s_req_opcode    (m2s_req_opcode),
    .m2s_req_addr      (m2s_req_addr),
    .m2s_req_tag       (m2s_req_tag),
    .m2s_wd_valid      (m2s_wd_valid),
    .m2s_wd_ready      (m2s_wd_ready),
    .m2s_wd_data       (m2s_wd_data),
    .s2m_drs_valid     (s2m_drs_valid),
    .s2m_drs_ready     (s2m_drs_ready),
    .s2m_drs_tag       (s2m_drs_tag),
    .s2m_drs_data      (s2m_drs_data),
    .s2m_drs_poison    (s2m_drs_poison),
    .s2m_ndr_valid     (s2m_ndr_valid),
    .s2m_ndr_ready     (s2m_ndr_ready),
    .s2m_ndr_tag       (s2m_ndr_tag),
    .remap_upd_valid   (remap_upd_valid),
    .remap_upd_ready   (remap_upd_ready),
    .remap_upd_data    (remap_upd_data),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .dfi0_cmd_valid    (dfi_cmd_valid[0]),
    .dfi0_cmd          (dfi_cmd[0]),
    .dfi0_bg           (dfi_bg[0]),
    .dfi0_ba           (dfi_ba[0]),
    .dfi0_row          (dfi_row[0]),
    .dfi0_col          (dfi_col[0]),
    .dfi0_wrdata_en    (dfi_wrdata_en[0]),
    .dfi0_wrdata       (dfi_wrdata[0]),
    .dfi0_wrdata_mask  (dfi_wrdata_mask[0]),
    .dfi0_rddata_valid (1'b0),
    .dfi0_rddata       (256'd0),
    .dfi1_cmd_valid    (dfi_cmd_valid[1]),
    .dfi1_cmd          (dfi_cmd[1]),
    .dfi1_bg           (dfi_bg[1]),
    .dfi1_ba           (dfi_ba[1]),
    .dfi1_row          (dfi_row[1]),
    .dfi1_col          (dfi_col[1]),
    .dfi1_wrdata_en    (dfi_wrdata_en[1]),
    .dfi1_wrdata       (dfi_wrdata[1]),
    .dfi1_wrdata_mask  (dfi_wrdata_mask[1]),
    .dfi1_rddata_valid (1'b0),
    .dfi1_rddata       (256'd0),
    .dfi2_cmd_valid    (dfi_cmd_valid[2]),
    .dfi2_cmd          (dfi_cmd[2]),
    .dfi2_bg           (dfi_bg[2]),
    .dfi2_ba           (dfi_ba[2]),
    .dfi2_row          (dfi_row[2]),
    .dfi2_col          (dfi_col[2]),
    .dfi2_wrdata_en    (dfi_wrdata_en[2]),
    .dfi2_wrdata       (dfi_wrdata[2]),
    .dfi2_wrdata_mask  (dfi_wrdata_mask[2]),
    .dfi2_rddata_valid (1'b0),
    .dfi2_rddata       (256'd0),
    .dfi3_cmd_valid    (dfi_cmd_valid[3]),
    .dfi3_cmd          (dfi_cmd[3]),
    .dfi3_bg           (dfi_bg[3]),
    .dfi3_ba           (dfi_ba[3]),
    .dfi3_row          (dfi_row[3]),
    .dfi3_col          (dfi_col[3]),
    .dfi3_wrdata_en    (dfi_wrdata_en[3]),
    .dfi3_wrdata       (dfi_wrdata[3]),
    .dfi3_wrdata_mask  (dfi_wrdata_mask[3]),
    .dfi3_rddata_valid (1'b0),
    .dfi3_rddata       (256'd0),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

`include "four_state_checks.vh"

  // Resets
  // Each reset is asserted at its own odd time in the first cycles, with
  // every flop still unknown, and held for exactly the minimum of 32 cycles
  // of its own clock.
  localparam MINIMUM_CYCLES = 32;
  localparam AFTER_CYCLES = 1000;
  real  core_assert = 2.237;
  real  channel_assert [0:3];
  reg   core_released = 1'b0;
  reg   [3:0] channel_released = 4'b0;

  initial begin
    channel_assert[0] = 1.613;
    channel_assert[1] = 2.951;
    channel_assert[2] = 0.781;
    channel_assert[3] = 3.409;
  end

  initial begin
    #(core_assert) core_rst_n = 1'b0;
    #(MINIMUM_CYCLES * 1.0) core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("four-state: core_rst_n low from %0.3f to %0.3f ns", core_assert, $realtime);
  end

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_reset
      initial begin
        #(channel_assert[channel]) channel_rst_n[channel] = 1'b0;
        #(MINIMUM_CYCLES * channel_period[channel]) channel_rst_n[channel] = 1'b1;
        channel_released[channel] = 1'b1;
        $display("four-state: ch%0d_rst_n low from %0.3f to %0.3f ns", channel, channel_assert[channel], $realtime);
      end
    end
  endgenerate

  // Edges of each clock since its reset was asserted
  integer core_edges = 0;
  always @(posedge core_clk)
    core_edges = core_rst_n ? 0 : core_edges + 1;

  // Core and cfg_clk ports, sampled between edges
  // From the third edge of the core reset the request, update and S2M ports
  // are 0, and no AXI4-Lite ready may offer a transfer.
  always @(negedge core_clk) begin
    if (!core_rst_n && core_edges >= 2) begin
      zero("m2s_req_ready", 1, m2s_req_ready);
      zero("m2s_wd_ready", 1, m2s_wd_ready);
      zero("remap_upd_ready", 1, remap_upd_ready);
      zero("s2m_drs_valid", 1, s2m_drs_valid);
      zero("s2m_ndr_valid", 1, s2m_ndr_valid);
      zero("axil_awready", 1, axil_awready);
      zero("axil_wready", 1, axil_wready);
      zero("axil_arready", 1, axil_arready);
    end
    if (core_released) begin
      known("cfg_phase", 1, cfg_phase);
      known("m2s_req_ready", 1, m2s_req_ready);
      known("m2s_wd_ready", 1, m2s_wd_ready);
      known("remap_upd_ready", 1, remap_upd_ready);
      known("s2m_drs_valid", 1, s2m_drs_valid);
      known("s2m_ndr_valid", 1, s2m_ndr_valid);
      known("axil_awready", 1, axil_awready);
      known("axil_wready", 1, axil_wready);
      known("axil_bvalid", 1, axil_bvalid);
      known("axil_bresp", 2, axil_bresp);
      known("axil_arready", 1, axil_arready);
      known("axil_rvalid", 1, axil_rvalid);
      known("axil_rresp", 2, axil_rresp);
      known("scan_out", 10, scan_out);
      payload("s2m_drs_tag", 16, s2m_drs_valid, s2m_drs_tag);
      payload("s2m_drs_data", 512, s2m_drs_valid, s2m_drs_data);
      payload("s2m_drs_poison", 1, s2m_drs_valid, s2m_drs_poison);
      payload("s2m_ndr_tag", 16, s2m_ndr_valid, s2m_ndr_tag);
      payload("axil_rdata", 32, axil_rvalid, axil_rdata);
    end
  end

  // DFI ports, on their own clocks
  // Every dfiN_ output is 0 from the third edge of its channel reset.
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_dfi
      localparam [7:0] DIGIT = "0" + channel;
      localparam [8*4-1:0] prefix = {"dfi", DIGIT};
      integer edges = 0;

      always @(posedge channel_clk[channel])
        edges = channel_rst_n[channel] ? 0 : edges + 1;

      always @(negedge channel_clk[channel]) begin
        if (!channel_rst_n[channel] && edges >= 2) begin
          zero({prefix, "_cmd_valid"}, 1, dfi_cmd_valid[channel]);
          zero({prefix, "_cmd"}, 3, dfi_cmd[channel]);
          zero({prefix, "_bg"}, 3, dfi_bg[channel]);
          zero({prefix, "_ba"}, 2, dfi_ba[channel]);
          zero({prefix, "_row"}, 16, dfi_row[channel]);
          zero({prefix, "_col"}, 6, dfi_col[channel]);
          zero({prefix, "_wrdata_en"}, 1, dfi_wrdata_en[channel]);
          zero({prefix, "_wrdata"}, 256, dfi_wrdata[channel]);
          zero({prefix, "_wrdata_mask"}, 32, dfi_wrdata_mask[channel]);
        end
        if (channel_released[channel]) begin
          known({prefix, "_cmd_valid"}, 1, dfi_cmd_valid[channel]);
          known({prefix, "_cmd"}, 3, dfi_cmd[channel]);
          known({prefix, "_bg"}, 3, dfi_bg[channel]);
          known({prefix, "_ba"}, 2, dfi_ba[channel]);
          known({prefix, "_row"}, 16, dfi_row[channel]);
          known({prefix, "_col"}, 6, dfi_col[channel]);
          known({prefix, "_wrdata_en"}, 1, dfi_wrdata_en[channel]);
          known({prefix, "_wrdata_mask"}, 32, dfi_wrdata_mask[channel]);
          payload({prefix, "_wrdata"}, 256, dfi_wrdata_en[channel], dfi_wrdata[channel]);
        end
      end
    end
  endgenerate

  initial begin
    wait (core_released && &channel_released);
    repeat (AFTER_CYCLES) @(posedge core_clk);
    report("trachyte_mc, every reset at its minimum length");
    $finish;
  end

endmodule
