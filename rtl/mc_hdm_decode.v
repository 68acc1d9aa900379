// HDM decode of one request. Every range is decoded in parallel and the
// lowest hit is selected last. The compare of the address window against each
// range's base and limit comes in from mc_range_compare, which P1 registers,
// and every range input must come from the set that the compare was made
// against. The way index and the set index are plain address bits.
module mc_hdm_decode (
  input  wire [45:6]  addr,
  input  wire [71:0]  range_base,     // 18 bits a range
  input  wire [3:0]   range_above,    // window at or above the base
  input  wire [3:0]   range_below,    // window below the limit
  input  wire [3:0]   range_valid,    // enabled and size not 0
  input  wire [7:0]   range_ways,     // 0: 1 way, 1: 2 ways, 2 and 3: 4 ways
  input  wire [31:0]  range_target,   // channel of ways 0 to 3, 8 bits a range
  input  wire [19:0]  range_dpa,      // DPA_BASE, 5 bits a range
  output wire [7:0]   range_channel,
  output wire [3:0]   first_hit,
  output wire         hit,
  output wire [1:0]   channel,
  output wire [26:0]  local_addr
);

  wire [17:0] window = addr[45:28];
  wire [3:0]  range_hit;

  // per range
  wire [26:0] range_local [0:3];

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_range
      wire [17:0] base  = range_base[18*r +: 18];
      wire [1:0]  ways  = range_ways[2*r +: 2];
      wire [7:0]  target = range_target[8*r +: 8];

      assign range_hit[r] = range_valid[r] & range_above[r] & range_below[r];

      // interleave way and channel
      wire [1:0] way = (ways == 2'd0) ? 2'd0 :
                       (ways == 2'd1) ? {1'b0, addr[8]} :
                                        addr[9:8];
      assign range_channel[2*r +: 2] = target[2*way +: 2];

      // line offset: only the low window bits survive the 27-bit cut
      wire [6:0]  window_offset = window[6:0] - base[6:0];
      wire [28:0] offset = {window_offset, addr[27:6]};
      wire [26:0] squeezed = (ways == 2'd0) ? offset[26:0] :
                             (ways == 2'd1) ? {offset[27:3], offset[1:0]} :
                                              {offset[28:4], offset[1:0]};

      assign range_local[r] = {squeezed[26:22] + range_dpa[5*r +: 5], squeezed[21:0]};
    end
  endgenerate

  // lowest hit wins
  assign first_hit[0] = range_hit[0];
  assign first_hit[1] = range_hit[1] & ~range_hit[0];
  assign first_hit[2] = range_hit[2] & ~|range_hit[1:0];
  assign first_hit[3] = range_hit[3] & ~|range_hit[2:0];
  assign hit = |range_hit;

  assign channel = ({2{first_hit[0]}} & range_channel[1:0])
                 | ({2{first_hit[1]}} & range_channel[3:2])
                 | ({2{first_hit[2]}} & range_channel[5:4])
                 | ({2{first_hit[3]}} & range_channel[7:6]);

  assign local_addr = ({27{first_hit[0]}} & range_local[0])
                    | ({27{first_hit[1]}} & range_local[1])
                    | ({27{first_hit[2]}} & range_local[2])
                    | ({27{first_hit[3]}} & range_local[3]);

endmodule

// Compare of a request's address window against each range's base and limit
// (base + size, one bit wider)
module mc_range_compare (
  input  wire [45:6]  addr,
  input  wire [71:0]  range_base,     // 18 bits a range
  input  wire [75:0]  range_limit,    // 19 bits a range
  output wire [3:0]   range_above,
  output wire [3:0]   range_below
);

  wire [17:0] window = addr[45:28];

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_range
      assign range_above[r] = window >= range_base[18*r +: 18];
      assign range_below[r] = {1'b0, window} < range_limit[19*r +: 19];
    end
  endgenerate

endmodule
