// Status counters, core_clk, read directly by the configuration block
module mc_status_counters (
  input  wire         clk,
  input  wire         reset,

  // P1 outcome
  input  wire         a_valid,
  input  wire         a_unmapped,
  input  wire         a_down,
  input  wire         a_spec_drop,
  input  wire         a_reserved,
  input  wire [1:0]   a_channel,

  // channel flush completions
  input  wire [3:0]   flush_drs,
  input  wire [3:0]   flush_write,
  input  wire [23:0]  flush_spec,

  output reg  [31:0]  unmapped_count,
  output reg  [31:0]  spec_drop_count,
  output reg  [31:0]  opcode_count,
  output wire [127:0] down_count,
  output wire [127:0] flush_count
);

  always @(posedge clk) begin
    if (reset) begin
      unmapped_count <= 32'd0;
      spec_drop_count <= 32'd0;
      opcode_count <= 32'd0;
    end else begin
      unmapped_count <= unmapped_count + {31'd0, a_valid & a_unmapped};
      spec_drop_count <= spec_drop_count + {31'd0, a_valid & a_spec_drop};
      opcode_count <= opcode_count + {31'd0, a_valid & a_reserved};
    end
  end

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_channel
      reg  [31:0] down_q;
      reg  [31:0] flush_q;
      reg  [6:0]  flush_step_q;

      // The flush terms come from the buffer column and are summed into a
      // register first, so the count lags its column by a cycle.
      always @(posedge clk) begin
        if (reset) begin
          down_q <= 32'd0;
          flush_q <= 32'd0;
          flush_step_q <= 7'd0;
        end else begin
          down_q <= down_q + {31'd0, a_valid & a_down & (a_channel == n)};
          flush_step_q <= {1'b0, flush_spec[6*n +: 6]} + {6'd0, flush_drs[n]} + {6'd0, flush_write[n]};
          flush_q <= flush_q + {25'd0, flush_step_q};
        end
      end

      assign down_count[32*n +: 32] = down_q;
      assign flush_count[32*n +: 32] = flush_q;
    end
  endgenerate

endmodule
