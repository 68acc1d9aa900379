// The 64 x 256 SRAM macro for proofs of its users: read data is left
// undriven, so that the proof's script makes it a free input in every cycle
module fakeram7_64x256 (
  output wire [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);
endmodule
