`timescale 1ns/1ps

// Scan shift through every chain of a placed netlist
module scan_tb;

`include "scan_chains.vh"

  localparam PATTERN = 64;
  localparam RESET_CYCLES = 40;

  reg  [4:0]        clock = 5'b0;
  reg               reset_n = 1'b0;
  reg               scan_enable = 1'b1;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg               shifting = 1'b0;
  reg  [CHAINS-1:0] chain_done = {CHAINS{1'b0}};
  reg  [CHAINS-1:0] chain_failed = {CHAINS{1'b0}};

`include "scan_dut.vh"

  // Clocks at 100 MHz
  // The channel clocks are offset from core_clk, because in shift mode they
  // are separate clocks with no stated phase.
  always #5.0 clock[0] = ~clock[0];
  initial begin
    #1.3 forever #5.0 clock[1] = ~clock[1];
  end
  initial begin
    #3.7 forever #5.0 clock[2] = ~clock[2];
  end
  initial begin
    #6.1 forever #5.0 clock[3] = ~clock[3];
  end
  initial begin
    #8.9 forever #5.0 clock[4] = ~clock[4];
  end

  // Reset, then shift
  // The reset only starts the cfg_clk divider. Every scan flop ignores it.
  initial begin
    repeat (RESET_CYCLES) @(posedge clock[0]);
    reset_n = 1'b1;
    repeat (8) @(posedge clock[0]);
    shifting = 1'b1;
  end

  // One checker per chain
  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : g_chain
      localparam integer LENGTH = chain_length[32*chain +: 32];
      localparam integer CLOCK = chain_clock[32*chain +: 32];
      localparam integer DIVIDE = chain_divide[32*chain +: 32];
      localparam WINDOWS = LENGTH + PATTERN;

      // Every SDFH stores the inverse of SI, so a chain with an odd number
      // of flops returns the pattern inverted.
      localparam INVERT = LENGTH % 2;

      reg [WINDOWS-1:0] stream;
      reg [31:0] state;
      integer window = 0;
      integer edges = 0;
      integer errors = 0;
      integer ones = 0;
      integer rises = 0;
      integer falls = 0;
      reg previous;
      reg expected;
      integer bit_index;

      // Pattern: a fixed prefix with both values and both transitions, then
      // xorshift bits seeded by the chain, then zeros
      initial begin
        state = 32'h9E37_79B9 ^ chain;
        stream = {WINDOWS{1'b0}};
        for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          stream[bit_index] = state[0];
        end
        stream[15:0] = 16'b1111_0000_1010_1100;
      end

      // Drive SI and sample scan_out half a period before each shift edge.
      // The first zero behind the pattern is compared as well.
      always @(negedge clock[CLOCK]) begin
        if (shifting && window <= WINDOWS) begin
          edges = edges + 1;
          if (edges % DIVIDE == 0) begin
            if (window >= LENGTH) begin
              expected = stream[window - LENGTH] ^ INVERT;
              if (scan_out[chain] !== expected) begin
                errors = errors + 1;
                if (errors <= 4)
                  $display("scan: chain %0d bit %0d after %0d shifts: scan_out %b, expected %b",
                           chain, window - LENGTH, window, scan_out[chain], expected);
              end
              if (window > LENGTH) begin
                rises = rises + (!previous && scan_out[chain] === 1'b1);
                falls = falls + (previous && scan_out[chain] === 1'b0);
              end
              ones = ones + (scan_out[chain] === 1'b1);
              previous = scan_out[chain];
            end
            if (window < WINDOWS)
              scan_in[chain] = stream[window];
            else begin
              chain_failed[chain] = errors != 0 || ones == 0 || ones == PATTERN + 1 || rises == 0 || falls == 0;
              $display("scan: chain %0d, clock %0d / %0d, %0d flops: %0d bits out (%0d ones, %0d rises, %0d falls), %0d wrong: %s",
                       chain, CLOCK, DIVIDE, LENGTH, PATTERN + 1, ones, rises, falls, errors,
                       chain_failed[chain] ? "FAIL" : "pass");
              chain_done[chain] = 1'b1;
            end
            window = window + 1;
            if (window % 4096 == 0) begin
              $display("scan: chain %0d shifted %0d bits at %0.1f us", chain, window, $realtime / 1000.0);
              $fflush;
            end
          end
        end
      end
    end
  endgenerate

  // scan_en steady through the shift
  reg scan_enable_moved = 1'b0;

  always @(scan_enable)
    if (shifting) begin
      scan_enable_moved = 1'b1;
      $display("scan: scan_en changed to %b at %0t during the shift", scan_enable, $time);
    end

  // Verdict, with a time limit in case a clock never reaches a chain
  integer longest = 0;
  integer index;
  initial begin
    for (index = 0; index < CHAINS; index = index + 1)
      if (longest < chain_length[32*index +: 32] * chain_divide[32*index +: 32])
        longest = chain_length[32*index +: 32] * chain_divide[32*index +: 32];
    fork
      wait (&chain_done);
      #((RESET_CYCLES + 16 + 2 * (longest + 2 * PATTERN)) * 10.0);
    join_any
    if (!(&chain_done))
      $display("scan: chains %b did not finish", ~chain_done);
    if ((&chain_done) && chain_failed == 0 && !scan_enable_moved)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
