`timescale 1ns/1ps

// CXL controller side: drives M2S requests, write data and remap updates, takes DRS and NDR.
module tb_host (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_phase,

  output logic         m2s_req_valid,
  input  logic         m2s_req_ready,
  output logic [1:0]   m2s_req_opcode,
  output logic [45:0]  m2s_req_addr,
  output logic [15:0]  m2s_req_tag,
  output logic         m2s_wd_valid,
  input  logic         m2s_wd_ready,
  output logic [511:0] m2s_wd_data,

  input  logic         s2m_drs_valid,
  output logic         s2m_drs_ready,
  input  logic [15:0]  s2m_drs_tag,
  input  logic [511:0] s2m_drs_data,
  input  logic         s2m_drs_poison,
  input  logic         s2m_ndr_valid,
  output logic         s2m_ndr_ready,
  input  logic [15:0]  s2m_ndr_tag,

  output logic         remap_upd_valid,
  input  logic         remap_upd_ready,
  output logic [63:0]  remap_upd_data
);
  import bench_model_pkg::*;
  import bench_stimulus_pkg::*;

  stimulus_c request_now = null;
  stimulus_c beat_now = null;
  stimulus_c update_now = null;
  bit        request_busy = 0;
  bit        beat_busy = 0;
  bit        update_busy = 0;

  logic   reset_seen = 0;
  logic   checking = 0;
  logic   reset_before = 1;
  int     reset_edges = 0;
  longint released_cycle = -100000;
  longint since_release;
  bit     cfg_rises;
  bit     phase_expected;
  longint update_cycle = -10;
  longint gap_count = 0;

  // inputs change a fifth of a period after the edge, like a real sender's
  real drive_delay = 0.2;
  logic m2s_req_valid_next = 0;
  logic [1:0] m2s_req_opcode_next = 0;
  logic [45:0] m2s_req_addr_next = 0;
  logic [15:0] m2s_req_tag_next = 0;
  logic m2s_wd_valid_next = 0;
  logic [511:0] m2s_wd_data_next = 0;
  logic remap_upd_valid_next = 0;
  logic [63:0] remap_upd_data_next = 0;
  logic s2m_drs_ready_next = 0;
  logic s2m_ndr_ready_next = 0;

  // previous-edge view of the S2M outputs
  logic         drs_held = 0;
  logic [15:0]  drs_tag_before = 0;
  logic [511:0] drs_data_before = 0;
  logic         drs_poison_before = 0;
  logic         ndr_held = 0;
  logic [15:0]  ndr_tag_before = 0;

  initial begin
    m2s_req_valid = 0;
    m2s_req_opcode = 0;
    m2s_req_addr = 0;
    m2s_req_tag = 0;
    m2s_wd_valid = 0;
    m2s_wd_data = 0;
    s2m_drs_ready = 0;
    s2m_ndr_ready = 0;
    remap_upd_valid = 0;
    remap_upd_data = 0;
  end

  function automatic bit sink_ready(int mode, int stall_period, int stall_length);
    case (mode)
      SINK_ALWAYS: return 1;
      SINK_RANDOM: return random_below(4) != 0;
      SINK_STALLS: return (core_cycle % stall_period) >= stall_length;
      SINK_NEVER:  return 0;
      default:     return 0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    drive_delay = 0.2 * core_period;

    // transfers at this edge, header before its beat
    if (checking) begin
      if (m2s_req_valid && m2s_req_ready && request_busy) begin
        request_now.record = accept_request(request_now.op, request_now.address, request_now.tag, request_now.data);
        request_now.accepted = 1;
        request_now.accepted_cycle = core_cycle;
        request_accepted_count++;
        stimulus_accepted(request_now);
        request_busy = 0;
      end
      if (m2s_wd_valid && m2s_wd_ready && beat_busy) begin
        accept_beat(beat_now.data, beat_now.tag);
        beat_accepted_count++;
        beat_busy = 0;
      end
      if (remap_upd_valid && remap_upd_ready && update_busy) begin
        if (core_cycle - update_cycle < 2)
          fail("remap updates accepted in consecutive cycles");
        update_cycle = core_cycle;
        accept_update(update_now.update_word);
        update_now.accepted = 1;
        update_now.accepted_cycle = core_cycle;
        update_busy = 0;
      end
      if (s2m_drs_valid && s2m_drs_ready) begin
        accept_drs(s2m_drs_tag, s2m_drs_data, s2m_drs_poison);
        tag_release(s2m_drs_tag);
        drs_bytes += 64;
        if (first_drs_cycle < 0)
          first_drs_cycle = core_cycle;
      end
      if (s2m_ndr_valid && s2m_ndr_ready) begin
        accept_ndr(s2m_ndr_tag);
        tag_release(s2m_ndr_tag);
      end
    end

    // core reset: it takes hold at the second edge, so transfers at the first
    // two edges still count, and the ports are closed from the third edge on
    if (!core_rst_n) begin
      reset_edges = reset_edges + 1;
      if (reset_edges > 2 && checking && (m2s_req_ready || m2s_wd_ready || remap_upd_ready || s2m_drs_valid || s2m_ndr_valid))
        fail("a port is open or an S2M valid is set during the core reset");
      if (cfg_phase && reset_edges > 2 && checking)
        fail("cfg_phase is 1 during the core reset");
      if (reset_edges == 2 || !checking)
        core_reset_begin();
      reset_before <= 1;
      // The first reset of the run is judged from its fourth edge: before
      // then outputs may still come from the power-up state, since a
      // synchroniser that powers up at 0 sees no falling edge of the reset
      // and takes it one edge later than in a mid-run reset.
      if (checking || reset_edges >= 4)
        checking <= 1;
      released_cycle <= core_cycle;
      request_busy = 0;
      beat_busy = 0;
      update_busy = 0;
      stimulus_reset();
      m2s_req_valid_next = 0;
      m2s_wd_valid_next = 0;
      remap_upd_valid_next = 0;
    end
    else if (checking) begin
      if (reset_before)
        core_reset_end();
      reset_before <= 0;
      reset_edges = 0;
      if (core_cycle - released_cycle <= 256 && (m2s_req_ready || m2s_wd_ready || remap_upd_ready || s2m_drs_valid || s2m_ndr_valid))
        fail($sformatf("a port opened %0d cycles after the core reset, before the remap table was cleared", core_cycle - released_cycle));

      // cfg_phase in the cycle that this edge ends. Edge 1 is the first
      // after core_rst_n rises, cfg_clk rises at edge 4 and every second edge
      // on, and cfg_phase marks those edges from edge 10.
      since_release = core_cycle - released_cycle;
      cfg_rises = since_release >= 4 && since_release % 2 == 0;
      phase_expected = cfg_rises && since_release >= 10;
      if (cfg_phase !== phase_expected)
        fail($sformatf("cfg_phase is %b before edge %0d after the core reset, expected %b", cfg_phase, since_release, phase_expected));

      // S2M senders hold valid and payload until taken
      if (drs_held && (!s2m_drs_valid || s2m_drs_tag != drs_tag_before || s2m_drs_data != drs_data_before || s2m_drs_poison != drs_poison_before))
        fail("DRS valid or payload changed before the transfer");
      if (ndr_held && (!s2m_ndr_valid || s2m_ndr_tag != ndr_tag_before))
        fail("NDR valid or tag changed before the transfer");
    end
    drs_held <= core_rst_n && s2m_drs_valid && !s2m_drs_ready;
    drs_tag_before <= s2m_drs_tag;
    drs_data_before <= s2m_drs_data;
    drs_poison_before <= s2m_drs_poison;
    ndr_held <= core_rst_n && s2m_ndr_valid && !s2m_ndr_ready;
    ndr_tag_before <= s2m_ndr_tag;

    // next request
    if (core_rst_n && checking) begin
      if (!request_busy && gap_count > 0)
        gap_count--;
      else if (!request_busy && request_stimulus.size() != 0 && !request_hold) begin
        request_now = request_stimulus.pop_front();
        request_busy = 1;
        gap_count = request_now.gap_after;
      end
      m2s_req_valid_next = request_busy;
      if (request_busy) begin
        m2s_req_opcode_next = request_now.op[1:0];
        m2s_req_addr_next = request_now.address;
        m2s_req_tag_next = request_now.tag;
      end
      else if (idle_noise) begin
        m2s_req_opcode_next = random32();
        m2s_req_addr_next = {random32(), random32()};
        m2s_req_tag_next = random32();
      end

      // next beat, in MemWr order
      if (!beat_busy && beat_stimulus.size() != 0 && beat_release(beat_stimulus[0])) begin
        beat_now = beat_stimulus.pop_front();
        beat_busy = 1;
      end
      m2s_wd_valid_next = beat_busy;
      if (beat_busy)
        m2s_wd_data_next = beat_now.data;
      else if (idle_noise)
        m2s_wd_data_next = random_line();

      // next remap update
      if (!update_busy && update_stimulus.size() != 0 && core_cycle >= update_stimulus[0].not_before) begin
        update_now = update_stimulus.pop_front();
        update_busy = 1;
      end
      remap_upd_valid_next = update_busy;
      if (update_busy)
        remap_upd_data_next = update_now.update_word;
    end

    s2m_drs_ready_next = sink_ready(drs_mode, drs_stall_period, drs_stall_length);
    s2m_ndr_ready_next = sink_ready(ndr_mode, ndr_stall_period, ndr_stall_length);
  end

  // apply the next values a fifth of a period after the edge
  always @(posedge core_clk) begin
    #(drive_delay);
    m2s_req_valid = m2s_req_valid_next;
    m2s_req_opcode = m2s_req_opcode_next;
    m2s_req_addr = m2s_req_addr_next;
    m2s_req_tag = m2s_req_tag_next;
    m2s_wd_valid = m2s_wd_valid_next;
    m2s_wd_data = m2s_wd_data_next;
    remap_upd_valid = remap_upd_valid_next;
    remap_upd_data = remap_upd_data_next;
    s2m_drs_ready = s2m_drs_ready_next;
    s2m_ndr_ready = s2m_ndr_ready_next;
  end

endmodule
