`timescale 1ns/1ps

// Four-state reset of the mc_channel partition on its own
module four_state_channel_tb;

  reg core_clk = 1'b0;
  reg ch_clk = 1'b0;
  reg cfg_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;
  initial begin
    #0.111 forever #0.499 ch_clk = ~ch_clk;
  end

  // Ports
  reg          core_rst_n = 1'b1;
  reg          ch_rst_n = 1'b1;
  reg          req_valid = 1'b0;
  wire         req_ready;
  reg          xlt_valid = 1'b0;
  wire         xlt_ready;
  reg          wd_valid = 1'b0;
  wire         wd_ready;
  wire         rd_valid;
  reg          rd_ready = 1'b1;
  wire [5:0]   rd_line;
  wire         rd_half;
  wire [255:0] rd_data;
  wire         cpl_valid;
  reg          cpl_ready = 1'b1;
  wire [5:0]   cpl_slot;
  wire         ch_up;
  reg          cfg_load = 1'b0;
  wire         cfg_ack;
  wire         cfg_want;
  wire         dfi_cmd_valid;
  wire [2:0]   dfi_cmd;
  wire [2:0]   dfi_bg;
  wire [1:0]   dfi_ba;
  wire [15:0]  dfi_row;
  wire [5:0]   dfi_col;
  wire         dfi_wrdata_en;
  wire [255:0] dfi_wrdata;
  wire [31:0]  dfi_wrdata_mask;
  wire [1:0]   scan_out;

  // Reset values of TIMING0 to TIMING3 and REFRESH, as the top loads them
  localparam [127:0] TIMING = {32'h0073_0E2E, 32'h0804_1A12, 32'h0502_0B05, 32'h0220_1010};
  localparam [16:0] REFRESH = 17'h1_03CF;

  mc_channel dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ch_clk           (ch_clk),
    .ch_rst_n         (ch_rst_n),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_op           (2'd0),
    .req_slot         (6'd0),
    .req_line         (6'd0),
    .req_addr         (27'd0),
    .xlt_valid        (xlt_valid),
    .xlt_ready        (xlt_ready),
    .xlt_kind         (2'd0),
    .xlt_slot         (6'd0),
    .xlt_key          (21'd0),
    .xlt_page         (21'd0),
    .wd_valid         (wd_valid),
    .wd_ready         (wd_ready),
    .wd_data          (256'd0),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_line          (rd_line),
    .rd_half          (rd_half),
    .rd_data          (rd_data),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_slot         (cpl_slot),
    .ch_up            (ch_up),
    .cfg_timing       (TIMING),
    .cfg_refresh      (REFRESH),
    .cfg_ref_phase    (16'd0),
    .cfg_load         (cfg_load),
    .cfg_ack          (cfg_ack),
    .cfg_want         (cfg_want),
    .dfi_cmd_valid    (dfi_cmd_valid),
    .dfi_cmd          (dfi_cmd),
    .dfi_bg           (dfi_bg),
    .dfi_ba           (dfi_ba),
    .dfi_row          (dfi_row),
    .dfi_col          (dfi_col),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_mask  (dfi_wrdata_mask),
    .dfi_rddata_valid (1'b0),
    .dfi_rddata       (256'd0)
  );

  // Load handshake of the top's configuration block, on cfg_clk
  always @(posedge cfg_clk) begin
    if (!core_rst_n)
      cfg_load <= 1'b0;
    else if (cfg_load && cfg_ack === 1'b1)
      cfg_load <= 1'b0;
    else if (!cfg_load && cfg_ack === 1'b0 && cfg_want === 1'b1)
      cfg_load <= 1'b1;
  end

`include "four_state_checks.vh"

  // Resets, each held for exactly 32 cycles of its own clock from an odd
  // time while every flop is unknown
  localparam MINIMUM_CYCLES = 32;
  localparam AFTER_CYCLES = 1000;
  reg core_released = 1'b0;
  reg ch_released = 1'b0;

  initial begin
    #2.237 core_rst_n = 1'b0;
    #(MINIMUM_CYCLES * 1.0) core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("four-state: core_rst_n low from 2.237 to %0.3f ns", $realtime);
  end

  initial begin
    #1.613 ch_rst_n = 1'b0;
    #(MINIMUM_CYCLES * 0.998) ch_rst_n = 1'b1;
    ch_released = 1'b1;
    $display("four-state: ch_rst_n low from 1.613 to %0.3f ns", $realtime);
  end

  integer core_edges = 0;
  integer ch_edges = 0;
  always @(posedge core_clk)
    core_edges = core_rst_n ? 0 : core_edges + 1;
  always @(posedge ch_clk)
    ch_edges = ch_rst_n ? 0 : ch_edges + 1;

  // Core side
  // A crossing drives valid and ready low from the first cycle that it sees
  // a reset, and the core reset reaches the core side through its own
  // two-flop synchroniser.
  always @(negedge core_clk) begin
    if (!core_rst_n && core_edges >= 2) begin
      zero("req_ready", 1, req_ready);
      zero("xlt_ready", 1, xlt_ready);
      zero("wd_ready", 1, wd_ready);
      zero("rd_valid", 1, rd_valid);
      zero("cpl_valid", 1, cpl_valid);
      zero("ch_up", 1, ch_up);
    end
    if (core_released) begin
      known("req_ready", 1, req_ready);
      known("xlt_ready", 1, xlt_ready);
      known("wd_ready", 1, wd_ready);
      known("rd_valid", 1, rd_valid);
      known("cpl_valid", 1, cpl_valid);
      known("ch_up", 1, ch_up);
      known("scan_out", 2, scan_out);
      payload("rd_line", 6, rd_valid, rd_line);
      payload("rd_half", 1, rd_valid, rd_half);
      payload("rd_data", 256, rd_valid, rd_data);
      payload("cpl_slot", 6, cpl_valid, cpl_slot);
    end
  end

  // Channel side
  always @(negedge ch_clk) begin
    if (!ch_rst_n && ch_edges >= 2) begin
      zero("cfg_ack", 1, cfg_ack);
      zero("cfg_want", 1, cfg_want);
      zero("dfi_cmd_valid", 1, dfi_cmd_valid);
      zero("dfi_cmd", 3, dfi_cmd);
      zero("dfi_bg", 3, dfi_bg);
      zero("dfi_ba", 2, dfi_ba);
      zero("dfi_row", 16, dfi_row);
      zero("dfi_col", 6, dfi_col);
      zero("dfi_wrdata_en", 1, dfi_wrdata_en);
      zero("dfi_wrdata", 256, dfi_wrdata);
      zero("dfi_wrdata_mask", 32, dfi_wrdata_mask);
    end
    if (ch_released) begin
      known("cfg_ack", 1, cfg_ack);
      known("cfg_want", 1, cfg_want);
      known("dfi_cmd_valid", 1, dfi_cmd_valid);
      known("dfi_cmd", 3, dfi_cmd);
      known("dfi_bg", 3, dfi_bg);
      known("dfi_ba", 2, dfi_ba);
      known("dfi_row", 16, dfi_row);
      known("dfi_col", 6, dfi_col);
      known("dfi_wrdata_en", 1, dfi_wrdata_en);
      known("dfi_wrdata_mask", 32, dfi_wrdata_mask);
      payload("dfi_wrdata", 256, dfi_wrdata_en, dfi_wrdata);
    end
  end

  // The partition comes up
  integer cycle = 0;
  integer up_cycle = -1;
  integer ready_cycle = -1;
  always @(posedge core_clk) begin
    if (core_released) begin
      cycle = cycle + 1;
      if (up_cycle < 0 && ch_up === 1'b1)
        up_cycle = cycle;
      if (ready_cycle < 0 && req_ready === 1'b1)
        ready_cycle = cycle;
    end
  end

  initial begin
    wait (core_released && ch_released);
    repeat (AFTER_CYCLES) @(posedge core_clk);
    $display("four-state: ch_up first 1 at cycle %0d after the core release, req_ready at %0d", up_cycle, ready_cycle);
    report("mc_channel alone");
    $finish;
  end

endmodule
