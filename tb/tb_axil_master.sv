`timescale 1ns/1ps

// AXI4-Lite master on the cfg_clk edges that cfg_phase marks.
module tb_axil_master (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_phase,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [11:0] axil_awaddr,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [11:0] axil_araddr,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp
);
  import bench_model_pkg::*;
  import bench_stimulus_pkg::*;

  axil_op_c current = null;
  bit       busy = 0;
  bit       address_done = 0;
  bit       data_done = 0;
  bit       applied = 0;
  int       address_wait = 0;
  logic     running = 0;
  logic     bvalid_held = 0;
  logic     rvalid_held = 0;
  logic [31:0] rdata_before = 0;

  // cfg_clk comes from a flop, so in zero-delay simulation its edge follows every update made at
  // the same core_clk edge. The inputs therefore change a fifth of a period after the edge, as
  // they would behind a real master's clock-to-output delay.
  real drive_delay = 0.2;
  logic axil_awvalid_next = 0;
  logic axil_wvalid_next = 0;
  logic axil_arvalid_next = 0;
  logic [11:0] axil_awaddr_next = 0;
  logic [11:0] axil_araddr_next = 0;
  logic [31:0] axil_wdata_next = 0;
  logic [3:0] axil_wstrb_next = 0;
  logic axil_bready_next = 0;
  logic axil_rready_next = 0;

  initial begin
    axil_awvalid = 0;
    axil_awaddr = 0;
    axil_wvalid = 0;
    axil_wdata = 0;
    axil_wstrb = 0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_araddr = 0;
    axil_rready = 0;
  end

  function automatic void finish_op();
    current.done = 1;
    current.done_cycle = core_cycle;
    busy = 0;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // the reset aborts whatever is queued
      if (busy) begin
        current.aborted = 1;
        finish_op();
      end
      foreach (axil_queue[i]) begin
        axil_queue[i].aborted = 1;
        axil_queue[i].done = 1;
      end
      axil_queue.delete();
      if (enable_writing)
        enable_writing = 0;
      running <= 1;
      bvalid_held <= 0;
      rvalid_held <= 0;
      axil_awvalid_next = 0;
      axil_wvalid_next = 0;
      axil_arvalid_next = 0;
      axil_bready_next = 0;
      axil_rready_next = 0;
    end
    else if (running && cfg_phase) begin
      drive_delay = 0.2 * core_period;
      if (axil_bresp != 0 || axil_rresp != 0)
        fail($sformatf("AXI4-Lite response code bresp %0d rresp %0d", axil_bresp, axil_rresp));
      if (bvalid_held && !axil_bvalid)
        fail("bvalid dropped before bready");
      if (rvalid_held && (!axil_rvalid || axil_rdata != rdata_before))
        fail("rvalid or rdata changed before rready");
      bvalid_held <= axil_bvalid && !axil_bready;
      rvalid_held <= axil_rvalid && !axil_rready;
      rdata_before <= axil_rdata;

      // handshakes at this edge
      if (axil_awvalid && axil_awready)
        address_done = 1;
      if (axil_wvalid && axil_wready)
        data_done = 1;
      if (axil_arvalid && axil_arready)
        address_done = 1;
      if (busy && current.write && address_done && data_done && !applied) begin
        applied = 1;
        register_write(current.address, current.data, current.strobe);
        if (register_loaded(current.address))
          timing_begin_load();
        if (current.address[11:2] == 10'h001) begin
          enable_writing = 1;
          enable_changed_at = $realtime;
        end
      end
      if (axil_bvalid && axil_bready) begin
        if (!busy || !current.write || !applied)
          fail("write response with no write outstanding");
        else begin
          if (register_loaded(current.address))
            timing_end_load();
          if (current.address[11:2] >= 10'h004 && current.address[11:2] < 10'h014)
            range_write_done();
          if (current.address[11:2] == 10'h001) begin
            enable_writing = 0;
            enable_changed_at = $realtime;
          end
          finish_op();
        end
      end
      if (axil_rvalid && axil_rready) begin
        if (!busy || current.write || !address_done)
          fail("read data with no read outstanding");
        else begin
          current.read_data = axil_rdata;
          if (current.address[11:2] == 10'h002)
            status_seen(axil_rdata, current.asked_at);
          finish_op();
        end
      end

      // next operation
      if (!busy && axil_queue.size() != 0) begin
        current = axil_queue.pop_front();
        busy = 1;
        current.asked_at = $realtime;
        address_done = 0;
        data_done = 0;
        applied = 0;
        address_wait = current.address_lag;
      end
      else if (address_wait > 0)
        address_wait--;

      // Payloads are only steady while their valid is high, so the slave must capture them at the
      // handshake.
      axil_awvalid_next = busy && current.write && !address_done && address_wait == 0;
      axil_wvalid_next = busy && current.write && !data_done;
      axil_arvalid_next = busy && !current.write && !address_done;
      axil_awaddr_next = axil_awvalid_next ? current.address : 12'(random32());
      axil_araddr_next = axil_arvalid_next ? current.address : 12'(random32());
      axil_wdata_next = axil_wvalid_next ? current.data : random32();
      axil_wstrb_next = axil_wvalid_next ? current.strobe : 4'(random32());
      axil_bready_next = random_below(axil_response_stall + 1) == 0;
      axil_rready_next = random_below(axil_response_stall + 1) == 0;
    end
  end

  // The slave's outputs come from cfg_clk registers, which ties cfg_phase to
  // the real cfg_clk: from the first marked edge after a core reset, they may
  // change only on marked edges.
  logic        marks_seen = 0;
  logic        marked_before = 0;
  logic [36:0] slave_before = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      marks_seen <= 0;
    else begin
      if (marks_seen && !marked_before && {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_rdata} != slave_before)
        fail("an AXI4-Lite output changed on a core_clk edge that cfg_phase did not mark");
      if (cfg_phase)
        marks_seen <= 1;
    end
    marked_before <= cfg_phase;
    slave_before <= {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_rdata};
  end

  // apply the next values a fifth of a period after the edge
  always @(posedge core_clk) begin
    #(drive_delay);
    axil_awvalid = axil_awvalid_next;
    axil_wvalid = axil_wvalid_next;
    axil_arvalid = axil_arvalid_next;
    axil_awaddr = axil_awaddr_next;
    axil_araddr = axil_araddr_next;
    axil_wdata = axil_wdata_next;
    axil_wstrb = axil_wstrb_next;
    axil_bready = axil_bready_next;
    axil_rready = axil_rready_next;
  end

endmodule
