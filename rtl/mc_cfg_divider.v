// cfg_clk divider
module mc_cfg_divider (
  input  wire core_clk,
  input  wire reset_sync,
  output wire core_reset,
  output wire cfg_clk
);

  // The core domain takes its reset one flop after the synchroniser, so the
  // divider knows a cycle ahead when cfg_clk will first rise.
  reg core_reset_q;
  /* verilator lint_off SYNCASYNCNET */
  reg cfg_clk_q;
  /* verilator lint_on SYNCASYNCNET */

  always @(posedge core_clk) begin
    core_reset_q <= reset_sync;
    cfg_clk_q <= ~core_reset_q & ~cfg_clk_q;
  end

  assign core_reset = core_reset_q;
  assign cfg_clk = cfg_clk_q;

endmodule
