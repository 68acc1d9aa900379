// Configuration registers and the load handshake with each channel, on
// cfg_clk. Range limits are summed when a range is written, so P1 only
// compares. A write to a loaded field waits for running loads, then holds its
// response until every channel out of reset has loaded it.
module mc_config (
  input  wire         clk,
  input  wire         reset,

  // register access
  input  wire         write_request,
  input  wire [9:0]   write_addr,
  input  wire [31:0]  write_data,
  input  wire [3:0]   write_strb,
  output wire         write_done,
  input  wire [9:0]   read_addr,
  output reg  [31:0]  read_data,

  // status, core_clk
  input  wire [3:0]   up,
  input  wire         cleared,
  input  wire [31:0]  unmapped_count,
  input  wire [31:0]  spec_drop_count,
  input  wire [31:0]  opcode_count,
  input  wire [127:0] down_count,
  input  wire [127:0] flush_count,

  // decoder
  output reg  [3:0]   ch_enable,
  output wire [71:0]  range_base,
  output wire [75:0]  range_limit,
  output wire [3:0]   range_valid,
  output wire [7:0]   range_ways,
  output wire [31:0]  range_target,
  output wire [19:0]  range_dpa,

  // channels
  output wire [127:0] cfg_timing,
  output wire [16:0]  cfg_refresh,
  output wire [63:0]  cfg_ref_phase,
  output wire [3:0]   cfg_load,
  input  wire [3:0]   cfg_ack,
  input  wire [3:0]   cfg_want,

  output wire         busy
);

  localparam ID = 32'h544D_4301;

  // byte strobes
  function [31:0] merge;
    input [31:0] old_value;
    input [31:0] new_value;
    input [3:0]  strobe;
    integer b;
    begin
      for (b = 0; b < 4; b = b + 1) begin
        merge[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
      end
    end
  endfunction

  // write sequence
  localparam IDLE = 2'd0;
  localparam WAIT = 2'd1;
  localparam DONE = 2'd2;

  reg [1:0] state_q;
  reg [3:0] load_q;
  reg [3:0] need_q;
  reg [3:0] wait_q;

  wire loaded_field = (write_addr >= 10'd64 && write_addr <= 10'd68) || (write_addr >= 10'd72 && write_addr <= 10'd75);
  wire apply = write_request & (state_q == IDLE) & ~(loaded_field & |load_q);
  wire apply_load = apply & loaded_field;
  wire [3:0] awake = up | cfg_want;

  always @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (apply) begin
            state_q <= loaded_field ? WAIT : DONE;
          end
        end
        WAIT: begin
          if (wait_q == 4'd0) begin
            state_q <= DONE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign write_done = state_q == DONE;

  // load handshake, one per channel
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_load
      wire start = ~load_q[n] & ~cfg_ack[n] & (need_q[n] | cfg_want[n]);

      always @(posedge clk) begin
        if (reset | ~awake[n]) begin
          load_q[n] <= 1'b0;
          need_q[n] <= 1'b0;
          wait_q[n] <= 1'b0;
        end else begin
          if (load_q[n] & cfg_ack[n]) begin
            load_q[n] <= 1'b0;
          end else if (start) begin
            load_q[n] <= 1'b1;
          end
          need_q[n] <= ~start & (need_q[n] | apply_load);
          if (apply_load) begin
            wait_q[n] <= 1'b1;
          end else if (load_q[n] & cfg_ack[n]) begin
            wait_q[n] <= 1'b0;
          end
        end
      end
    end
  endgenerate

  // cfg_clk stands still during a core reset, so load_q keeps its power-up
  // value until the reset ends, while a channel may leave its own reset
  // first and take that value as a load of unreset fields. cfg_reset is
  // asserted without a clock, so it holds the strobe at 0 until the
  // synchronous reset has cleared load_q; both are cfg_clk registers, and
  // load_q is 0 before cfg_reset falls, so the strobe does not glitch.
  assign cfg_load = load_q & {4{~reset}};

  // registers
  reg [17:0] base_q [0:3];
  reg [17:0] size_q [0:3];
  reg [18:0] limit_q [0:3];
  reg        enable_q [0:3];
  reg [1:0]  ways_q [0:3];
  reg [7:0]  target_q [0:3];
  reg [4:0]  dpa_q [0:3];
  reg [3:0]  valid_q;
  reg [31:0] timing_q [0:3];
  reg [16:0] refresh_q;
  reg [15:0] ref_phase_q [0:3];

  wire [31:0] range_word [0:3][0:2];

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_range
      assign range_word[r][0] = {14'd0, base_q[r]};
      assign range_word[r][1] = {14'd0, size_q[r]};
      assign range_word[r][2] = {11'd0, dpa_q[r], 4'd0, target_q[r], 1'b0, ways_q[r], enable_q[r]};

      wire        base_write = apply & (write_addr == 10'd4 + 4 * r);
      wire        size_write = apply & (write_addr == 10'd5 + 4 * r);
      wire        ctrl_write = apply & (write_addr == 10'd6 + 4 * r);
      /* verilator lint_off UNUSEDSIGNAL */
      wire [31:0] base_merged = merge(range_word[r][0], write_data, write_strb);
      wire [31:0] size_merged = merge(range_word[r][1], write_data, write_strb);
      wire [31:0] ctrl_merged = merge(range_word[r][2], write_data, write_strb);
      /* verilator lint_on UNUSEDSIGNAL */

      always @(posedge clk) begin
        if (reset) begin
          base_q[r] <= 18'd0;
          size_q[r] <= 18'd0;
          limit_q[r] <= 19'd0;
          enable_q[r] <= 1'b0;
          ways_q[r] <= 2'd0;
          target_q[r] <= 8'd0;
          dpa_q[r] <= 5'd0;
          valid_q[r] <= 1'b0;
        end else begin
          if (base_write) begin
            base_q[r] <= base_merged[17:0];
            limit_q[r] <= {1'b0, base_merged[17:0]} + {1'b0, size_q[r]};
          end
          if (size_write) begin
            size_q[r] <= size_merged[17:0];
            limit_q[r] <= {1'b0, base_q[r]} + {1'b0, size_merged[17:0]};
            valid_q[r] <= enable_q[r] & (size_merged[17:0] != 18'd0);
          end
          if (ctrl_write) begin
            enable_q[r] <= ctrl_merged[0];
            ways_q[r] <= ctrl_merged[2:1];
            target_q[r] <= ctrl_merged[11:4];
            dpa_q[r] <= ctrl_merged[20:16];
            valid_q[r] <= ctrl_merged[0] & (size_q[r] != 18'd0);
          end
        end
      end

      assign range_base[18*r +: 18] = base_q[r];
      assign range_limit[19*r +: 19] = limit_q[r];
      assign range_ways[2*r +: 2] = ways_q[r];
      assign range_target[8*r +: 8] = target_q[r];
      assign range_dpa[5*r +: 5] = dpa_q[r];
    end
  endgenerate

  assign range_valid = valid_q;

  // channel enable, timing and refresh
  wire [31:0] timing_merged = merge(timing_q[write_addr[1:0]], write_data, write_strb);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] refresh_merged = merge({15'd0, refresh_q}, write_data, write_strb);
  wire [31:0] phase_merged = merge({16'd0, ref_phase_q[write_addr[1:0]]}, write_data, write_strb);
  wire [31:0] enable_merged = merge({28'd0, ch_enable}, write_data, write_strb);
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (reset) begin
      ch_enable <= 4'd0;
      timing_q[0] <= 32'h0220_1010;
      timing_q[1] <= 32'h0502_0B05;
      timing_q[2] <= 32'h0804_1A12;
      timing_q[3] <= 32'h0073_0E2E;
      refresh_q <= 17'h1_03CF;
      ref_phase_q[0] <= 16'd0;
      ref_phase_q[1] <= 16'd0;
      ref_phase_q[2] <= 16'd0;
      ref_phase_q[3] <= 16'd0;
    end else if (apply) begin
      if (write_addr == 10'd1) begin
        ch_enable <= enable_merged[3:0];
      end
      if (write_addr[9:2] == 8'd16) begin
        timing_q[write_addr[1:0]] <= (write_addr[1:0] == 2'd3) ? {8'd0, timing_merged[23:0]} : timing_merged;
      end
      if (write_addr == 10'd68) begin
        refresh_q <= refresh_merged[16:0];
      end
      if (write_addr[9:2] == 8'd18) begin
        ref_phase_q[write_addr[1:0]] <= phase_merged[15:0];
      end
    end
  end

  assign cfg_timing = {timing_q[3], timing_q[2], timing_q[1], timing_q[0]};
  assign cfg_refresh = refresh_q;
  assign cfg_ref_phase = {ref_phase_q[3], ref_phase_q[2], ref_phase_q[1], ref_phase_q[0]};

  // read
  always @* begin
    read_data = 32'd0;
    case (read_addr)
      10'd0:   read_data = ID;
      10'd1:   read_data = {28'd0, ch_enable};
      10'd2:   read_data = {27'd0, cleared, up};
      10'd4:   read_data = range_word[0][0];
      10'd5:   read_data = range_word[0][1];
      10'd6:   read_data = range_word[0][2];
      10'd8:   read_data = range_word[1][0];
      10'd9:   read_data = range_word[1][1];
      10'd10:  read_data = range_word[1][2];
      10'd12:  read_data = range_word[2][0];
      10'd13:  read_data = range_word[2][1];
      10'd14:  read_data = range_word[2][2];
      10'd16:  read_data = range_word[3][0];
      10'd17:  read_data = range_word[3][1];
      10'd18:  read_data = range_word[3][2];
      10'd64:  read_data = timing_q[0];
      10'd65:  read_data = timing_q[1];
      10'd66:  read_data = timing_q[2];
      10'd67:  read_data = timing_q[3];
      10'd68:  read_data = {15'd0, refresh_q};
      10'd72:  read_data = {16'd0, ref_phase_q[0]};
      10'd73:  read_data = {16'd0, ref_phase_q[1]};
      10'd74:  read_data = {16'd0, ref_phase_q[2]};
      10'd75:  read_data = {16'd0, ref_phase_q[3]};
      10'd128: read_data = unmapped_count;
      10'd129: read_data = spec_drop_count;
      10'd130: read_data = opcode_count;
      10'd132: read_data = down_count[31:0];
      10'd133: read_data = down_count[63:32];
      10'd134: read_data = down_count[95:64];
      10'd135: read_data = down_count[127:96];
      10'd136: read_data = flush_count[31:0];
      10'd137: read_data = flush_count[63:32];
      10'd138: read_data = flush_count[95:64];
      10'd139: read_data = flush_count[127:96];
      default: read_data = 32'd0;
    endcase
  end

  assign busy = (state_q != IDLE) | (|load_q) | (|need_q) | (|wait_q);

endmodule
