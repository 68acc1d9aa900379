// cfg_phase pin register, 1 in every core_clk cycle that ends with a rising
// edge of cfg_clk. A toggle on the cfg_clk leaves flips at each cfg_clk edge,
// and its XOR with a core_clk copy is 1 in the core_clk cycle after the edge.
// The pin register takes that XOR a cycle later, so it marks the cycle before
// the next edge without taking data from the divider's own registers.
module mc_cfg_phase (
  input  wire core_clk,
  input  wire cfg_clk,
  input  wire cfg_reset,
  output wire cfg_phase
);

  // toggle
  reg toggle_q;

  always @(posedge cfg_clk) begin
    if (cfg_reset)
      toggle_q <= 1'b0;
    else
      toggle_q <= ~toggle_q;
  end

  // copy and pin register
  // Both are held in the configuration reset. It is asserted with the core
  // reset and ends one cfg_clk edge after the toggle is first cleared, so the
  // toggle's power-up value never reaches the pin.
  reg copy_q;
  reg cfg_phase_q;

  always @(posedge core_clk) begin
    if (cfg_reset) begin
      copy_q <= 1'b0;
      cfg_phase_q <= 1'b0;
    end else begin
      copy_q <= toggle_q;
      cfg_phase_q <= toggle_q ^ copy_q;
    end
  end

  assign cfg_phase = cfg_phase_q;

endmodule
