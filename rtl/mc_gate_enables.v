// Regional gate enables, registered on the free-running clock and held at 1
// while the domain is in reset
module mc_gate_enables #(
  parameter COUNT = 1
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [COUNT-1:0] wake,
  output reg  [COUNT-1:0] enable
);

  always @(posedge clk) begin
    enable <= wake | {COUNT{reset}};
  end

  // every gate open one cycle after the reset asserts. The checker's own
  // register starts at 0, so that its power-up value cannot fire it before
  // the reset has reached the enables; synthesis drops it with the assertion.
  reg reset_seen_q = 1'b0;

  always @(posedge clk) begin
    reset_seen_q <= reset;
    if (reset_seen_q) begin
      assert (&enable);
    end
  end

endmodule
