// AXI4-Lite slave on cfg_clk, one write and one read at a time. Each ready
// rises the cycle after its valid is seen.
module mc_axil_slave (
  input  wire        clk,
  input  wire        reset,

  input  wire        axil_awvalid,
  output wire        axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        axil_wvalid,
  output wire        axil_wready,
  input  wire [31:0] axil_wdata,
  input  wire [3:0]  axil_wstrb,
  output wire        axil_bvalid,
  input  wire        axil_bready,
  output wire [1:0]  axil_bresp,
  input  wire        axil_arvalid,
  output wire        axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        axil_rvalid,
  input  wire        axil_rready,
  output wire [31:0] axil_rdata,
  output wire [1:0]  axil_rresp,

  // register file
  output wire        write_request,
  output reg  [9:0]  write_addr,
  output reg  [31:0] write_data,
  output reg  [3:0]  write_strb,
  input  wire        write_done,
  output reg  [9:0]  read_addr,
  input  wire [31:0] read_data,

  output wire        busy
);

  reg aw_ready_q;
  reg w_ready_q;
  reg ar_ready_q;
  reg have_aw_q;
  reg have_w_q;
  reg have_ar_q;
  reg b_valid_q;
  reg r_valid_q;
  reg [31:0] r_data_q;

  wire aw_take = axil_awvalid & aw_ready_q;
  wire w_take = axil_wvalid & w_ready_q;
  wire ar_take = axil_arvalid & ar_ready_q;

  // write
  always @(posedge clk) begin
    if (reset) begin
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      have_aw_q <= 1'b0;
      have_w_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      aw_ready_q <= axil_awvalid & ~have_aw_q & ~aw_take;
      w_ready_q <= axil_wvalid & ~have_w_q & ~w_take;
      if (write_done) begin
        have_aw_q <= 1'b0;
        have_w_q <= 1'b0;
        b_valid_q <= 1'b1;
      end else begin
        have_aw_q <= have_aw_q | aw_take;
        have_w_q <= have_w_q | w_take;
        b_valid_q <= b_valid_q & ~axil_bready;
      end
    end
  end

  always @(posedge clk) begin
    if (aw_take) begin
      write_addr <= axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= axil_wdata;
      write_strb <= axil_wstrb;
    end
  end

  assign write_request = have_aw_q & have_w_q & ~b_valid_q;

  // read
  always @(posedge clk) begin
    if (reset) begin
      ar_ready_q <= 1'b0;
      have_ar_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      ar_ready_q <= axil_arvalid & ~have_ar_q & ~ar_take;
      if (r_valid_q & axil_rready) begin
        have_ar_q <= 1'b0;
        r_valid_q <= 1'b0;
      end else begin
        have_ar_q <= have_ar_q | ar_take;
        r_valid_q <= r_valid_q | have_ar_q;
      end
    end
  end

  always @(posedge clk) begin
    if (ar_take) begin
      read_addr <= axil_araddr[11:2];
    end
    if (have_ar_q & ~r_valid_q) begin
      r_data_q <= read_data;
    end
  end

  // port handshakes
  // cfg_clk is stopped during a core reset, so the flops above are cleared
  // only at its first edges after the release. The handshakes are held at 0
  // from the synchronised reset itself, which is asserted asynchronously, to
  // keep them known and closed for the whole reset.
  assign axil_awready = aw_ready_q & ~reset;
  assign axil_wready = w_ready_q & ~reset;
  assign axil_bvalid = b_valid_q & ~reset;
  assign axil_bresp = 2'b00;
  assign axil_arready = ar_ready_q & ~reset;
  assign axil_rvalid = r_valid_q & ~reset;
  assign axil_rdata = r_data_q;
  assign axil_rresp = 2'b00;

  assign busy = have_aw_q | have_w_q | have_ar_q | b_valid_q | r_valid_q | aw_ready_q | w_ready_q | ar_ready_q;

endmodule
