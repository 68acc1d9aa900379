// CXL port registers, placed along the north edge. Wide buses are cut into four
// sections of 128 bits, each on its own gated clock. The request port keeps a
// one-entry skid behind its pin register, so m2s_req_ready can come from a flop.
// A ready only rises a cycle after its valid was seen, which is what lets the
// section gates stay closed while the host is idle.
module mc_cxl_port (
  input  wire [3:0]   section_clk,
  input  wire         reset,
  input  wire         accept,          // remap table cleared

  // M2S request
  input  wire         m2s_req_valid,
  output wire         m2s_req_ready,
  input  wire [1:0]   m2s_req_opcode,
  input  wire [45:6]  m2s_req_addr,
  input  wire [15:0]  m2s_req_tag,

  // M2S write data
  input  wire         m2s_wd_valid,
  output wire         m2s_wd_ready,
  input  wire [511:0] m2s_wd_data,

  // S2M DRS
  output wire         s2m_drs_valid,
  input  wire         s2m_drs_ready,
  output wire [15:0]  s2m_drs_tag,
  output wire [511:0] s2m_drs_data,
  output wire         s2m_drs_poison,

  // S2M NDR
  output wire         s2m_ndr_valid,
  input  wire         s2m_ndr_ready,
  output wire [15:0]  s2m_ndr_tag,

  // P0 towards P1
  output wire         p0_valid,
  output wire [1:0]   p0_opcode,
  output wire [45:6]  p0_addr,
  output wire [15:0]  p0_tag,
  output wire         p0_skid_valid,   // the head loads the skid entry when it is free,
  output wire [45:6]  p0_skid_addr,    // and the pins when the skid is empty
  input  wire         p0_pop,

  // write data towards the buffers
  input  wire         wd_ready_next,
  output wire         wd_capture,
  output wire [511:0] wd_data,

  // DRS and NDR sources
  input  wire         drs_offer,
  input  wire [15:0]  drs_offer_tag,
  input  wire         drs_offer_poison,
  input  wire [511:0] drs_offer_data,
  output wire         drs_load,
  input  wire         ndr_offer,
  input  wire [15:0]  ndr_offer_tag,
  output wire         ndr_load,

  output wire         req_ready_early,
  output wire         busy
);

  wire control_clk  = section_clk[1];
  wire response_clk = section_clk[2];

  // request pin register and skid
  reg         req_ready_q;
  reg         wd_ready_q;
  reg         head_valid_q;
  reg [57:0]  head_q;
  reg         skid_valid_q;
  reg [57:0]  skid_q;

  wire [57:0] pin_request = {m2s_req_opcode, m2s_req_addr, m2s_req_tag};
  wire        arrive = m2s_req_valid & req_ready_q;
  wire        head_free = ~head_valid_q | p0_pop;
  wire        skid_valid_next = head_free ? (skid_valid_q & arrive) : (skid_valid_q | arrive);

  // MemWr headers waiting for their beats
  // We count them at the pin, because the head and skid registers can hold
  // accepted headers that P1 has not seen yet. At 16 the port only opens for
  // a request on the pins that is known not to be a MemWr.
  reg  [4:0] beats_owed_q;

  wire       pin_write = m2s_req_opcode == 2'd1;
  wire       write_arrive = arrive & pin_write;
  wire       beat_arrive = m2s_wd_valid & wd_ready_q;
  wire [4:0] beats_owed_next = beats_owed_q + {4'd0, write_arrive} - {4'd0, beat_arrive};
  wire       header_room = ~beats_owed_next[4] | (~arrive & ~pin_write);

  always @(posedge control_clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      req_ready_q <= 1'b0;
      beats_owed_q <= 5'd0;
    end else begin
      head_valid_q <= head_free ? (skid_valid_q | arrive) : 1'b1;
      skid_valid_q <= skid_valid_next;
      req_ready_q <= accept & m2s_req_valid & ~skid_valid_next & header_room;
      beats_owed_q <= beats_owed_next;
    end
  end

  always @(posedge control_clk) begin
    if (head_free) begin
      head_q <= skid_valid_q ? skid_q : pin_request;
    end
    if (arrive & (skid_valid_q | ~head_free)) begin
      skid_q <= pin_request;
    end
  end

  assign m2s_req_ready = req_ready_q;
  assign p0_valid = head_valid_q;
  assign p0_opcode = head_q[57:56];
  assign p0_addr = head_q[55:16];
  assign p0_tag = head_q[15:0];
  assign p0_skid_valid = skid_valid_q;
  assign p0_skid_addr = skid_q[55:16];
  assign req_ready_early = req_ready_q;

  // write data pin register
  always @(posedge control_clk) begin
    if (reset) begin
      wd_ready_q <= 1'b0;
    end else begin
      wd_ready_q <= wd_ready_next;
    end
  end

  assign m2s_wd_ready = wd_ready_q;
  assign wd_capture = beat_arrive;

  // DRS output register: two entries, filled and emptied in turn. An entry
  // loads only while it is empty, so that s2m_drs_ready reaches the valid and
  // pointer registers and the output multiplexer select, but none of the 529
  // load enables of the entries. The entry taken frees in the cycle after it
  // was taken and loads again in the next, while the other entry is offered,
  // so one DRS a cycle still leaves.
  reg [1:0]  drs_valid_q;
  reg        drs_in_q;             // entry that the next offer loads
  reg        drs_out_q;            // entry offered on s2m_drs_
  reg [15:0] drs_tag_q [0:1];
  reg [1:0]  drs_poison_q;

  wire drs_taken = drs_valid_q[drs_out_q] & s2m_drs_ready;
  wire drs_fill = drs_load & drs_offer;

  assign drs_load = ~drs_valid_q[drs_in_q];

  always @(posedge response_clk) begin
    if (reset) begin
      drs_valid_q <= 2'b00;
      drs_in_q <= 1'b0;
      drs_out_q <= 1'b0;
    end else begin
      drs_valid_q <= (drs_valid_q | ({1'b0, drs_fill} << drs_in_q))
                   & ~({1'b0, drs_taken} << drs_out_q);
      drs_in_q <= drs_in_q ^ drs_fill;
      drs_out_q <= drs_out_q ^ drs_taken;
    end
  end

  integer drs_entry;

  always @(posedge response_clk) begin
    for (drs_entry = 0; drs_entry < 2; drs_entry = drs_entry + 1) begin
      if (drs_fill && drs_in_q == drs_entry) begin
        drs_tag_q[drs_entry] <= drs_offer_tag;
        drs_poison_q[drs_entry] <= drs_offer_poison;
      end
    end
  end

  assign s2m_drs_valid = drs_valid_q[drs_out_q];
  assign s2m_drs_tag = drs_tag_q[drs_out_q];
  assign s2m_drs_poison = drs_poison_q[drs_out_q];

  // data sections
  // Each half section has its own copy of the offered entry's pointer, which
  // selects its 64 output multiplexers, so that no select net spans the port
  // band.
  genvar k;
  genvar h;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_section
      reg [127:0] write_data_q;
      reg [127:0] drs_data_q [0:1];
      reg [1:0]   out_q;

      always @(posedge section_clk[k]) begin
        if (wd_capture) begin
          write_data_q <= m2s_wd_data[128*k +: 128];
        end
      end

      always @(posedge section_clk[k]) begin
        if (drs_fill & ~drs_in_q) begin
          drs_data_q[0] <= drs_offer_data[128*k +: 128];
        end
        if (drs_fill & drs_in_q) begin
          drs_data_q[1] <= drs_offer_data[128*k +: 128];
        end
      end

      always @(posedge section_clk[k]) begin
        if (reset) begin
          out_q <= 2'b00;
        end else begin
          out_q <= out_q ^ {2{drs_taken}};
        end
      end

      assign wd_data[128*k +: 128] = write_data_q;

      for (h = 0; h < 2; h = h + 1) begin : g_half
        assign s2m_drs_data[128*k + 64*h +: 64] =
          out_q[h] ? drs_data_q[1][64*h +: 64] : drs_data_q[0][64*h +: 64];
      end
    end
  endgenerate

  // NDR output register
  reg        ndr_valid_q;
  reg [15:0] ndr_tag_q;

  assign ndr_load = ~ndr_valid_q | s2m_ndr_ready;

  always @(posedge response_clk) begin
    if (reset) begin
      ndr_valid_q <= 1'b0;
    end else if (ndr_load) begin
      ndr_valid_q <= ndr_offer;
    end
  end

  always @(posedge response_clk) begin
    if (ndr_load & ndr_offer) begin
      ndr_tag_q <= ndr_offer_tag;
    end
  end

  assign s2m_ndr_valid = ndr_valid_q;
  assign s2m_ndr_tag = ndr_tag_q;

  assign busy = head_valid_q | skid_valid_q | (|drs_valid_q) | ndr_valid_q;

endmodule
