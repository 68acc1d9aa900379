`timescale 1ns/1ps

// Run sequences, selected by +test=NAME. Every run ends with a drain and a counter check.
module tb_tests (
  input  logic       core_clk,
  output logic       core_rst_n,
  output logic [3:0] channel_rst_n
);
  import bench_model_pkg::*;
  import bench_partition_pkg::*;
  import bench_stimulus_pkg::*;

  string       test_name = "workload";
  int unsigned seed = 1;
  longint      watchdog_cycles = 60000;
  bit          powered = 0;

  // The resets fall just after time 0 rather than start low. A flop with an
  // asynchronous reset acts only on the falling edge, and a simulator that
  // gives the reset a random power-up value of 0 has none, so the partition
  // left its reset synchronisers in their power-up state until the first
  // clock edge and its checks read that state as out of reset.
  initial begin
    core_rst_n = 1;
    channel_rst_n = '1;
    #0.001;
    core_rst_n = 0;
    channel_rst_n = 0;
  end

  // waiting
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_accepted(stimulus_c item, int limit, string what);
    int waited;
    waited = 0;
    while (!item.accepted && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!item.accepted)
      fail($sformatf("%s not accepted within %0d cycles", what, limit));
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while ((queued() != 0 || outstanding() != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (queued() != 0 || outstanding() != 0) begin
      fail($sformatf("traffic did not drain in %0d cycles (%0d queued)", limit, queued()));
      report_outstanding();
    end
    cycles(64);
  endtask

  // AXI4-Lite
  task automatic wait_done(axil_op_c op, int limit, string what);
    int waited;
    waited = 0;
    while (!op.done && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!op.done)
      fail($sformatf("AXI4-Lite %s got no response in %0d cycles", what, limit));
  endtask

  task automatic config_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int limit = 2000);
    axil_op_c op;
    op = new();
    op.write = 1;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    if (axil_address_lag != 0)
      op.address_lag = random_below(axil_address_lag + 1);
    axil_queue.push_back(op);
    wait_done(op, limit, $sformatf("write to %h", address));
  endtask

  task automatic config_read(bit [11:0] address, output bit [31:0] value);
    axil_op_c op;
    op = new();
    op.address = address;
    axil_queue.push_back(op);
    wait_done(op, 2000, $sformatf("read of %h", address));
    value = op.read_data;
  endtask

  task automatic config_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    config_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h", address, value & mask, expected & mask));
  endtask

  task automatic wait_up(bit [3:0] channels, int limit = 3000);
    bit [31:0] status;
    longint start;
    status = 0;
    start = core_cycle;
    do begin
      config_read(12'h008, status);
    end while (((status[3:0] & channels) != channels || !status[4]) && core_cycle - start < limit);
    if ((status[3:0] & channels) != channels || !status[4])
      fail($sformatf("STATUS %h: channels %b not up after %0d cycles", status, channels, limit));
  endtask

  // address map
  task automatic program_range(int range, bit [17:0] base, bit [17:0] size, int ways_code, bit [7:0] targets,
                               bit [4:0] dpa, bit enable = 1);
    config_write(12'h010 + 12'(16 * range), {14'd0, base});
    config_write(12'h014 + 12'(16 * range), {14'd0, size});
    config_write(12'h018 + 12'(16 * range), {11'd0, dpa, 4'd0, targets, 1'b0, 2'(ways_code), enable});
  endtask

  task automatic standard_map(bit [3:0] enable = 4'hF);
    program_range(0, 18'h0_1000, 18'd4, 2, 8'b11_10_01_00, 5'd0);
    program_range(1, 18'h2_3456, 18'd2, 1, 8'b00_00_10_01, 5'd4);
    program_range(2, 18'h3_FF00, 18'd1, 0, 8'b00_00_00_11, 5'd8);
    program_range(3, 18'h1_0C00, 18'd1, 3, 8'b00_01_10_11, 5'd12);
    config_write(12'h004, {28'd0, enable});
    wait_up(4'hF);
    cycles(16);
  endtask

  task automatic turned_map(int turn);
    if (turn == 1) begin
      program_range(0, 18'h0_1000, 18'd4, 0, 8'b00_00_00_10, 5'd3);
      program_range(1, 18'h2_3456, 18'd2, 2, 8'b10_11_00_01, 5'd7);
      program_range(2, 18'h3_FF00, 18'd1, 1, 8'b00_00_00_11, 5'd17);
      program_range(3, 18'h1_0C00, 18'd1, 1, 8'b00_00_10_01, 5'd25);
    end
    else begin
      program_range(0, 18'h0_1000, 18'd4, 1, 8'b00_00_11_00, 5'd5);
      program_range(1, 18'h2_3456, 18'd2, 0, 8'b00_00_00_01, 5'd11);
      program_range(2, 18'h3_FF00, 18'd1, 3, 8'b00_01_10_11, 5'd19);
      program_range(3, 18'h1_0C00, 18'd1, 0, 8'b00_00_00_10, 5'd29);
    end
    cycles(16);
  endtask

  function automatic bit [45:0] range_address(int range, longint offset);
    bit [39:0] line;
    line = {range_base[range][17:0], 22'd0} + 40'(offset);
    return {line, 6'(random32())};
  endfunction

  // host address that decodes to the channel-local line at given DRAM coordinates in a range
  function automatic bit [45:0] address_of(int range, int channel, bit [26:0] coords);
    bit [26:0] local_line;
    bit [31:0] ctrl;
    bit [39:0] relative;
    bit [39:0] offset;
    int way;
    int ways;
    bit [45:0] address;
    decode_t where;
    local_line = dram_line(coords);
    ctrl = range_ctrl[range];
    relative = 40'(local_line) - {13'd0, ctrl[20:16], 22'd0};
    way = -1;
    ways = (ctrl[2:1] == 0) ? 1 : (ctrl[2:1] == 1) ? 2 : 4;
    for (int w = 0; w < ways; w++)
      if (ctrl[4 + 2*w +: 2] == channel && way < 0)
        way = w;
    if (way < 0)
      fail($sformatf("bench: range %0d has no way to channel %0d", range, channel));
    case (ways)
      1:       offset = relative;
      2:       offset = {relative[39:2], 1'(way), relative[1:0]};
      default: offset = {relative[38:2], 2'(way), relative[1:0]};
    endcase
    address = range_address(range, offset);

    // a directed request that misses its line would pass without testing anything
    where = decode(address);
    if (!where.hit || where.channel != channel || where.line != local_line)
      fail($sformatf("bench: %s is outside range %0d", location_text(channel, local_line), range));
    return address;
  endfunction

  function automatic longint hot_offset(int range);
    case (random_below(5))
      0:       return random_below(64);
      1:       return random_below(4096);
      2:       return 8192 * random_below(8) + random_below(32);
      3:       return 64'(random32()) % (64'(range_size[range][17:0]) << 22);
      default: return 64 * random_below(256) + random_below(4);
    endcase
  endfunction

  function automatic bit [45:0] unmapped_address();
    bit [45:0] address;
    decode_t where;
    do begin
      case (random_below(3))
        0: address = {range_base[random_below(4)][17:0] - 18'd1, 28'(random32())};
        1: address = {range_base[random_below(4)][17:0] + range_size[random_below(4)][17:0], 28'(random32())};
        default: address = {random32(), random32()};
      endcase
      where = decode(address);
    end while (where.hit);
    return address;
  endfunction

  // random traffic
  int mix_read = 50;
  int mix_write = 40;
  int mix_spec = 5;
  int mix_reserved = 2;
  int mix_unmapped = 3;
  bit [3:0] mix_ranges = 4'b0001;
  int mix_lag = 0;
  int mix_gap = 0;
  bit feeding = 0;

  function automatic void random_request();
    int pick;
    int op;
    int range;
    bit [45:0] address;
    pick = random_below(mix_read + mix_write + mix_spec + mix_reserved + mix_unmapped);
    do
      range = random_below(4);
    while (!mix_ranges[range]);
    address = range_address(range, hot_offset(range));
    if (pick < mix_read)
      op = OP_READ;
    else if (pick < mix_read + mix_write)
      op = OP_WRITE;
    else if (pick < mix_read + mix_write + mix_spec)
      op = OP_SPEC;
    else if (pick < mix_read + mix_write + mix_spec + mix_reserved)
      op = OP_RESERVED;
    else begin
      op = random_below(3);
      address = unmapped_address();
    end
    void'(issue(op, address, int'(random_below(mix_lag + 2)) - 1, random_below(mix_gap + 1)));
  endfunction

  task automatic feeder();
    while (feeding) begin
      if (request_stimulus.size() < 6 && !request_hold && core_rst_n)
        random_request();
      @(posedge core_clk);
    end
  endtask

  task automatic start_feeding();
    feeding = 1;
    fork
      feeder();
    join_none
  endtask

  // resets
  task automatic channel_reset(int channel, real length);
    channel_rst_n[channel] = 0;
    channel_reset_begin(channel);
    #(length);
    channel_rst_n[channel] = 1;
    channel_reset_end(channel);
  endtask

  task automatic core_reset(real length);
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
  endtask

  function automatic real channel_minimum(int channel);
    return 32.0 * channel_period[channel];
  endfunction

  function automatic real core_minimum();
    return 32.0 * core_period;
  endfunction

  task automatic power_on();
    model_reset();
    for (int channel = 0; channel < 4; channel++)
      channel_reset_begin(channel);
    #(40.0 * core_period + 0.001 * random_below(1000));
    for (int channel = 0; channel < 4; channel++) begin
      #(0.001 * random_below(700));
      channel_rst_n[channel] = 1;
      channel_reset_end(channel);
    end
    #(0.001 * random_below(700));
    core_rst_n = 1;
    cycles(4);
  endtask

  // The first request after a reset goes at the head of the queue, so it is on the port in the
  // first cycle after the release.
  function automatic stimulus_c first_access(int op, bit [45:0] address);
    stimulus_c item;
    item = issue(op, address, 0, 0);
    void'(request_stimulus.pop_back());
    request_stimulus.push_front(item);
    if (op == OP_WRITE) begin
      void'(beat_stimulus.pop_back());
      beat_stimulus.push_front(item);
    end
    return item;
  endfunction

  // counters
  task automatic check_counters();
    bit [31:0] unmapped;
    bit [31:0] spec_drop;
    bit [31:0] opcode;
    bit [31:0] down;
    bit [31:0] flushed;
    int unsigned unsure_total;
    unsure_total = 0;
    config_read(12'h200, unmapped);
    config_read(12'h204, spec_drop);
    config_read(12'h208, opcode);
    if (count_unmapped_maybe == 0 && unmapped != count_unmapped)
      fail($sformatf("UNMAPPED_COUNT %0d, expected %0d", unmapped, count_unmapped));
    if (count_unmapped_maybe != 0 && (unmapped < count_unmapped || unmapped > count_unmapped + count_unmapped_maybe))
      fail($sformatf("UNMAPPED_COUNT %0d, expected %0d to %0d", unmapped, count_unmapped, count_unmapped + count_unmapped_maybe));
    if (opcode != count_opcode)
      fail($sformatf("OPCODE_COUNT %0d, expected %0d", opcode, count_opcode));
    for (int channel = 0; channel < 4; channel++) begin
      config_read(12'h210 + 12'(4 * channel), down);
      config_read(12'h220 + 12'(4 * channel), flushed);
      unsure_total += count_unsure[channel];
      if (down < count_down[channel])
        fail($sformatf("CH_DOWN_COUNT[%0d] %0d, expected at least %0d", channel, down, count_down[channel]));
      if (down + flushed > count_down[channel] + count_unsure[channel])
        fail($sformatf("CH_DOWN_COUNT[%0d] %0d + FLUSH_COUNT %0d over %0d", channel, down, flushed,
                       count_down[channel] + count_unsure[channel]));
      if (down + flushed < count_down[channel] + count_poisoned_unsure[channel])
        fail($sformatf("CH_DOWN_COUNT[%0d] %0d + FLUSH_COUNT %0d under the %0d poisoned or refused", channel, down, flushed,
                       count_down[channel] + count_poisoned_unsure[channel]));
      if (!flush_possible[channel] && flushed != 0)
        fail($sformatf("FLUSH_COUNT[%0d] is %0d with no channel reset", channel, flushed));
    end
    if (spec_drop > count_spec_may_drop + unsure_total)
      fail($sformatf("SPEC_DROP_COUNT %0d, expected at most %0d", spec_drop, count_spec_may_drop + unsure_total));
    note($sformatf("counters: unmapped %0d, spec drop %0d (at most %0d), opcode %0d", unmapped, spec_drop,
                   count_spec_may_drop + unsure_total, opcode));
  endtask

  task automatic finish_run();
    feeding = 0;
    request_hold = 0;
    beats_withheld = 0;
    drain();
    check_counters();
    forget_dropped();
    note($sformatf("%0d DRS (%0d poisoned), %0d NDR, %0d updates, %0d open-row latency checks (worst %0.3f ns)",
                   drs_count, drs_poisoned, ndr_count, upd_count, latency_checks, latency_worst));
    partition_verdict(test_name);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // read stream throughput
  task automatic run_workload();
    longint window;
    longint line;
    longint start;
    longint unsigned bytes_before;
    real figure;
    window = 16000;
    line = 0;
    if (!$value$plusargs("read_latency=%d", read_latency))
      read_latency = 48;
    // REF_PHASE takes effect at a reset of the channel, so the four channels
    // refresh apart from here on
    for (int channel = 0; channel < 4; channel++)
      config_write(12'h120 + 12'(4 * channel), 32'(channel * 244));
    for (int channel = 0; channel < 4; channel++)
      channel_reset(channel, channel_minimum(channel));
    wait_up(4'hF);
    standard_map();
    if (4 * timing(0, T_REFISB) * channel_period[0] > window * core_period)
      fail("workload window shorter than four refresh intervals");
    drs_mode = SINK_ALWAYS;
    idle_noise = 0;
    feeding = 1;
    fork
      while (feeding) begin
        while (request_stimulus.size() < 4)
          void'(issue(OP_READ, range_address(0, line++)));
        @(posedge core_clk);
      end
    join_none
    while (first_drs_cycle < 0)
      @(posedge core_clk);
    start = core_cycle;
    bytes_before = drs_bytes;
    cycles(int'(window));
    figure = real'(drs_bytes - bytes_before) / real'(core_cycle - start);
    feeding = 0;
    $display("FIGURE drs_bytes_per_cycle %0.2f", figure);
    note($sformatf("PHY read latency %0d channel cycles", read_latency));
    note($sformatf("%0d MemRd accepted, %0d DRS bytes over %0d cycles", request_accepted_count, drs_bytes - bytes_before,
                   core_cycle - start));
    if (figure < 60.0)
      fail($sformatf("read stream at a PHY read latency of %0d delivers %0.2f DRS bytes per cycle, under 60", read_latency,
                     figure));
  endtask

  // sequential read stream over range 0, one MemRd offered per cycle
  longint streamed_line = 0;
  bit streaming = 0;
  stimulus_c streamed [$];

  task automatic start_stream();
    streaming = 1;
    fork
      while (streaming) begin
        while (request_stimulus.size() < 4)
          streamed.push_back(issue(OP_READ, range_address(0, streamed_line++)));
        @(posedge core_clk);
      end
    join_none
  endtask

  // read-return order
  // A read whose data is back from the PHY may see at most RETURN_AHEAD DRS
  // of other reads of its channel before its own, 64 from the read-return
  // buffer and 4 more while its data cross to the core side.
  localparam int RETURN_AHEAD = 68;

  task automatic return_stream(int length, int ready_percent);
    request_c watched [$];
    longint seen_ahead [$];
    bit reported [$];
    longint answered [4];
    longint worst_ahead [4];
    longint worst_wait;
    longint started;
    int checked;
    started = core_cycle;
    worst_wait = 0;
    checked = 0;
    for (int channel = 0; channel < 4; channel++) begin
      answered[channel] = 0;
      worst_ahead[channel] = 0;
    end
    streamed.delete();
    start_stream();

    while (core_cycle - started < length || watched.size() != 0 || streamed.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - started >= length) begin
        streaming = 0;
        drs_mode = SINK_ALWAYS;
      end
      else
        drs_mode = (random_below(100) < ready_percent) ? SINK_ALWAYS : SINK_NEVER;
      if (core_cycle - started > length + 20000) begin
        fail($sformatf("read-return order: %0d reads still without DRS 20000 cycles after the stream", watched.size()));
        break;
      end

      while (streamed.size() != 0 && streamed[0].accepted) begin
        watched.push_back(streamed[0].record);
        seen_ahead.push_back(-1);
        reported.push_back(0);
        void'(streamed.pop_front());
      end

      for (int i = watched.size() - 1; i >= 0; i--) begin
        request_c record;
        int channel;
        longint ahead;
        record = watched[i];
        channel = record.channel;
        if (seen_ahead[i] < 0 && record.column_done &&
            $realtime >= record.column_at + (read_latency + 3) * channel_period[channel])
          seen_ahead[i] = answered[channel];
        ahead = answered[channel] - seen_ahead[i];
        if (read_by_tag.exists(record.tag)) begin
          if (seen_ahead[i] >= 0 && ahead > RETURN_AHEAD && !reported[i]) begin
            fail($sformatf("%s: %0d DRS of channel %0d sent since its data returned, and still none for it (accepted %0d cycles ago)",
                           record.describe(), ahead, channel, core_cycle - record.accepted_cycle));
            reported[i] = 1;
          end
          continue;
        end

        // answered
        if (seen_ahead[i] < 0)
          fail($sformatf("%s: DRS before its data returned", record.describe()));
        else begin
          if (ahead > RETURN_AHEAD && !reported[i])
            fail($sformatf("%s: DRS after %0d DRS of channel %0d that were sent since its data returned",
                           record.describe(), ahead, channel));
          if (ahead > worst_ahead[channel])
            worst_ahead[channel] = ahead;
        end
        if (core_cycle - record.accepted_cycle > worst_wait)
          worst_wait = core_cycle - record.accepted_cycle;
        answered[channel]++;
        checked++;
        watched.delete(i);
        seen_ahead.delete(i);
        reported.delete(i);
      end
    end
    streaming = 0;
    drs_mode = SINK_ALWAYS;
    note($sformatf("read-return order, DRS ready %0d%%: %0d MemRd, at most %0d, %0d, %0d and %0d DRS of the channel ahead (bound %0d)",
                   ready_percent, checked, worst_ahead[0], worst_ahead[1], worst_ahead[2], worst_ahead[3], RETURN_AHEAD));
    note($sformatf("read-return order, DRS ready %0d%%: worst %0d cycles from transfer to DRS", ready_percent, worst_wait));
  endtask

  // write stream and read-back
  task automatic run_writes();
    longint first;
    longint last;
    int total;
    bit [45:0] written [$];
    total = 2048;
    standard_map();
    for (int i = 0; i < total; i++) begin
      stimulus_c item;
      while (request_stimulus.size() >= 4)
        @(posedge core_clk);
      written.push_back(range_address(0, i));
      item = issue(OP_WRITE, written[i], 0, 0);
      if (i == 0) begin
        wait_accepted(item, 500, "first MemWr");
        first = item.accepted_cycle;
      end
      if (i == total - 1) begin
        wait_accepted(item, 2000, "last MemWr");
        last = item.accepted_cycle;
      end
    end
    $display("FIGURE write_bytes_per_cycle %0.2f", 64.0 * real'(total - 1) / real'(last - first));

    // lagging beats, random lines, back-pressured NDR
    ndr_mode = SINK_RANDOM;
    for (int i = 0; i < 768; i++) begin
      while (request_stimulus.size() >= 4)
        @(posedge core_clk);
      written.push_back(range_address(0, hot_offset(0)));
      void'(issue(OP_WRITE, written[written.size() - 1], random_below(9), random_below(2)));
    end
    drain();
    ndr_mode = SINK_ALWAYS;

    for (int i = 0; i < 640; i++) begin
      while (request_stimulus.size() >= 4)
        @(posedge core_clk);
      void'(issue(OP_READ, written[random_below(written.size())]));
    end
  endtask

  // 1-, 2- and 4-way interleave
  task automatic run_mixed();
    bit [3:0] phases [4];
    phases = '{4'b0100, 4'b0010, 4'b1001, 4'b1111};
    standard_map();
    drs_mode = SINK_RANDOM;
    ndr_mode = SINK_RANDOM;
    mix_read = 45;
    mix_write = 35;
    mix_spec = 10;
    mix_reserved = 3;
    mix_unmapped = 7;
    mix_lag = 4;
    mix_gap = 2;
    foreach (phases[p]) begin
      mix_ranges = phases[p];
      for (int i = 0; i < 500; i++) begin
        while (request_stimulus.size() >= 6)
          @(posedge core_clk);
        random_request();
      end
      drain();
    end

    // The same ranges with their way counts turned round, so every range decodes 1, 2 and 4 ways.
    for (int turn = 1; turn <= 2; turn++) begin
      turned_map(turn);
      mix_ranges = 4'b1111;
      for (int i = 0; i < 300; i++) begin
        while (request_stimulus.size() >= 6)
          @(posedge core_clk);
        random_request();
      end
      drain();
    end
  endtask

  // remap table
  int unsigned spare_counter = 1;

  function automatic bit [20:0] fresh_spare();
    spare_counter++;
    return {5'd31, 16'(spare_counter * 977)};
  endfunction

  function automatic bit [45:0] page_address(int channel, bit [20:0] page, int line_in_page);
    return address_of(0, channel, dram_coords({page, 6'(line_in_page)}));
  endfunction

  task automatic update_and_wait(bit [1:0] channel, bit [20:0] page, bit valid, bit [2:0] way, bit [20:0] spare);
    stimulus_c item;
    item = issue_update(channel, page, valid, way, spare);
    wait_accepted(item, 1000, "remap update");
    cycles(40);
  endtask

  task automatic page_traffic(int channel, bit [20:0] page, int count, int write_share);
    for (int i = 0; i < count; i++) begin
      while (request_stimulus.size() >= 6)
        @(posedge core_clk);
      void'(issue(random_below(100) < write_share ? OP_WRITE : OP_READ, page_address(channel, page, random_below(64)),
                  random_below(3), random_below(2)));
    end
  endtask

  task automatic run_remap();
    bit [20:0] keys [8];
    bit [1:0]  key_channel [8];
    bit [20:0] racing [3];
    stimulus_c write_item;
    bit [20:0] k1;
    bit [20:0] k2;
    bit [20:0] reused_spare;
    standard_map();
    drs_mode = SINK_RANDOM;

    // one key per channel, then traffic on the key and spare-free pages
    for (int k = 0; k < 4; k++) begin
      keys[k] = 21'h00100 + 21'(k * 257);
      update_and_wait(2'(k), keys[k], 1, 3'(k), fresh_spare());
    end
    for (int k = 0; k < 4; k++) begin
      page_traffic(k, keys[k], 48, 50);
      page_traffic(k, keys[k] ^ 21'h00800, 8, 50);
    end
    drain();

    // eight ways of one set, keys spread over the channels
    for (int w = 0; w < 8; w++) begin
      keys[w] = {13'(w * 3 + 1), 8'h5A};
      key_channel[w] = 2'(w);
      void'(issue_update(key_channel[w], keys[w], 1, 3'(w), fresh_spare()));
    end
    while (update_stimulus.size() != 0)
      @(posedge core_clk);
    cycles(40);
    for (int w = 0; w < 8; w++)
      page_traffic(key_channel[w], keys[w], 12, 40);
    page_traffic(1, {13'h77, 8'h5A}, 8, 40);
    drain();

    // the same key in two ways: the lower way wins
    update_and_wait(key_channel[1], keys[1], 1, 3'd6, fresh_spare());
    page_traffic(key_channel[1], keys[1], 16, 30);
    drain();
    update_and_wait(key_channel[1], keys[1], 0, 3'd1, 21'd0);
    page_traffic(key_channel[1], keys[1], 16, 30);
    drain();

    // updates racing requests to the same pages
    for (int k = 0; k < 3; k++)
      racing[k] = {13'(k + 40), 8'(k * 16 + 3)};
    for (int i = 0; i < 700; i++) begin
      int k;
      k = random_below(3);
      while (request_stimulus.size() >= 6)
        @(posedge core_clk);
      void'(issue(random_below(2) ? OP_WRITE : OP_READ, page_address(k, racing[k], random_below(64)), random_below(4), 0));
      if (random_below(8) == 0)
        void'(issue_update(2'(k), racing[k], random_below(4) != 0, 3'(random_below(2)), fresh_spare()));
    end
    drain();

    // A MemWr to K1 waits for its beat while its way is overwritten with K2, then a MemRd reads the line.
    k1 = {13'h021, 8'hC3};
    k2 = {13'h054, 8'hC3};
    update_and_wait(2'd2, k1, 1, 3'd4, fresh_spare());
    beats_withheld = 1;
    write_item = issue(OP_WRITE, page_address(2, k1, 17), 0, 0);
    wait_accepted(write_item, 500, "MemWr to K1");
    cycles(30);
    update_and_wait(2'd2, k2, 1, 3'd4, fresh_spare());
    beats_withheld = 0;
    cycles(4);
    void'(issue(OP_READ, page_address(2, k1, 17)));
    void'(issue(OP_READ, page_address(2, k2, 17)));
    drain();

    // the same, but the new key takes the old key's spare
    k1 = {13'h0A1, 8'hD4};
    k2 = {13'h0B2, 8'hD4};
    reused_spare = fresh_spare();
    update_and_wait(2'd3, k1, 1, 3'd5, reused_spare);
    beats_withheld = 1;
    write_item = issue(OP_WRITE, page_address(3, k1, 9), 0, 0);
    wait_accepted(write_item, 500, "MemWr to K1");
    cycles(30);
    update_and_wait(2'd3, k2, 1, 3'd5, reused_spare);
    beats_withheld = 0;
    cycles(4);
    void'(issue(OP_READ, page_address(3, k1, 9)));
    void'(issue(OP_READ, page_address(3, k2, 9)));
    drain();

    // a spare in the same bank and row, in another column
    k1 = {16'd600, 2'd2, 3'd0};
    update_and_wait(2'd1, k1, 1, 3'd2, {16'd600, 2'd2, 3'd5});
    page_traffic(1, k1, 16, 40);
    drain();
    update_and_wait(2'd1, k1, 0, 3'd2, 21'd0);

    // an update at every offset from a MemRd on its page, across its ACT and its RD
    k1 = {13'h0C3, 8'h17};
    update_and_wait(2'd0, k1, 1, 3'd3, fresh_spare());
    for (int offset = 0; offset < 24; offset++) begin
      stimulus_c reader;
      reader = issue(OP_READ, page_address(0, k1, offset));
      wait_accepted(reader, 200, "MemRd before an update");
      cycles(offset);
      void'(issue_update(2'd0, k1, offset % 5 != 4, 3'd3, fresh_spare()));
      cycles(100);
    end
    drain();

    // requests to one page in each of the four cycles before and after an update of it
    k1 = {13'h0D5, 8'h29};
    for (int shift = 0; shift < 4; shift++) begin
      for (int i = 0; i < 9; i++)
        void'(issue(OP_READ, page_address(2, k1, 8 * shift + i)));
      void'(issue_update(2'd2, k1, 1, 3'd1, fresh_spare(), core_cycle + 3 + shift));
      cycles(150);
    end
    drain();

    // updates at the full rate, each replacing the other key of its way, while reads stream to
    // the same channel
    for (int i = 0; i < 48; i++) begin
      void'(issue_update(2'd0, {i % 2 ? 13'h0E1 : 13'h0E2, 8'h44}, 1, 3'd7, fresh_spare()));
      void'(issue(OP_READ, page_address(0, {13'h0E3, 8'(i)}, i)));
      void'(issue(OP_READ, page_address(0, {13'h0E4, 8'(i)}, i)));
    end
    drain();

    // empty every way again
    for (int w = 0; w < 8; w++)
      for (int set = 0; set < 256; set++)
        if (remap_valid[w][set])
          void'(issue_update(remap_tag[w][set][14:13], {remap_tag[w][set][12:0], 8'(set)}, 0, 3'(w), 21'd0));
    while (update_stimulus.size() != 0)
      @(posedge core_clk);
    cycles(40);
    for (int k = 0; k < 4; k++)
      page_traffic(k, 21'h00100 + 21'(k * 257), 8, 0);
    drain();
    chain_through_slots(21'h05A3C);
    chain_through_slots(21'h0A5C3);
  endtask

  // Opens a row, lets the channel go idle and reads another column of it, optionally right behind
  // a MemWr to another channel. Refresh may close the row in between, so a few attempts are allowed.
  task automatic timed_read(int channel, bit [26:0] line, int writer = -1, int lag = 0);
    for (int attempt = 0; attempt < 4; attempt++) begin
      int checks_before;
      checks_before = latency_checks;
      void'(issue(OP_READ, address_of(0, channel, line)));
      cycles(150);
      if (writer >= 0)
        void'(issue(OP_WRITE, address_of(0, writer, {16'd900, 2'd0, 6'(lag), 3'd1}), lag));
      void'(issue(OP_READ, address_of(0, channel, line + 27'd8)));
      cycles(150);
      if (latency_checks != checks_before)
        return;
    end
    fail($sformatf("no open-row read of %s could be timed", location_text(channel, line)));
  endtask

  // MemSpecRd

  // Slot holders of spec_without_slots. A quarter of the slots is left to the row hits. Of the
  // first holders, half the slots (no more than the 16 headers that may wait for their beats) are
  // MemWr and the rest MemRd of the first of those lines. The later holders are second MemRd of
  // those lines, which must wait behind the first. At depth 32 that is 16 MemWr and 8 MemRd,
  // then 7 more MemRd and the 32nd.
  localparam int HIT_SLOTS = TRACKER_SLOTS / 4;
  localparam int FIRST_HOLDERS = TRACKER_SLOTS - HIT_SLOTS;
  localparam int WRITE_HOLDERS = (TRACKER_SLOTS / 2 < 16) ? TRACKER_SLOTS / 2 : 16;
  localparam int READ_HOLDERS = FIRST_HOLDERS - WRITE_HOLDERS;
  localparam int READ_LINES = (READ_HOLDERS < WRITE_HOLDERS) ? READ_HOLDERS : WRITE_HOLDERS;

  // 40 requests, or 8 more than there are slots
  localparam int BEYOND_SLOTS = (TRACKER_SLOTS + 8 > 40) ? TRACKER_SLOTS + 8 : 40;

  // The translation reaches the tracker within 12 cycles and the slot is free within tRFCsb + 2 tFAW
  // + 8 cycles after that, so the ACT must be on the DFI by then. The cycle counts hold at 1.0 GHz,
  // so they are taken in the slower clock. A refresh of the bank that starts meanwhile may drop the
  // MemSpecRd instead.
  task automatic spec_then_read(int channel, bit [26:0] coords, bit expect_activate);
    stimulus_c item;
    realtime accepted_at;
    realtime deadline;
    real slower;
    bit [26:0] translated;
    translated = dram_line(coords);
    translated = {remap_lookup(channel, translated[26:6]), translated[5:0]};
    item = issue(OP_SPEC, address_of(0, channel, coords));
    wait_accepted(item, 200, "MemSpecRd");
    accepted_at = item.record.accepted_at;
    slower = (channel_period[channel] > core_period) ? channel_period[channel] : core_period;
    deadline = accepted_at + 20.0 * slower + (timing(channel, T_RFCSB) + 2 * timing(channel, T_FAW) + 1) * channel_period[channel];
    cycles(60);
    while (expect_activate && !activated_since(channel, translated, accepted_at) && $realtime + core_period < deadline)
      @(posedge core_clk);
    if (expect_activate && !activated_since(channel, translated, accepted_at) && $realtime < deadline)
      #(deadline - $realtime);
    if (expect_activate && !activated_since(channel, translated, accepted_at) &&
        refresh_seen_at[channel][translated[4:3]] < accepted_at)
      fail($sformatf("MemSpecRd to %s opened no row within %0.3f ns", location_text(channel, translated),
                     deadline - accepted_at));
    void'(issue(OP_READ, address_of(0, channel, coords)));
    cycles(80);
  endtask

  task automatic run_spec();
    standard_map();
    cycles(600);

    // closed row, then open row, then remapped page, on every channel
    for (int channel = 0; channel < 4; channel++) begin
      bit [26:0] line;
      line = {16'(100 + channel), 2'd1, 6'd5, 3'(channel)};
      spec_then_read(channel, line, 1);
      spec_then_read(channel, line + 27'd8, 0);
    end
    for (int channel = 0; channel < 4; channel++) begin
      bit [20:0] page;
      page = {13'(200 + channel), 8'(channel + 9)};
      update_and_wait(2'(channel), page, 1, 3'(channel), fresh_spare());
      cycles(500);
      // bank 2, which the reads above left closed
      spec_then_read(channel, dram_coords({page, 6'd17}), 1);
    end
    drain();

    // the open-row latency of an idle channel
    cycles(400);
    for (int channel = 0; channel < 4; channel++)
      timed_read(channel, {16'(300 + channel), 2'd2, 6'd1, 3'd4});

    // a remapped MemSpecRd, then requests that reuse every slot
    begin
      bit [20:0] page;
      page = {13'd250, 8'd77};
      update_and_wait(2'd3, page, 1, 3'd6, fresh_spare());
      void'(issue(OP_SPEC, address_of(0, 3, dram_coords({page, 6'd3}))));
      for (int i = 0; i < BEYOND_SLOTS; i++)
        void'(issue(OP_READ, address_of(0, 3, {16'(400 + i % 3), 2'(i), 6'(i), 3'(i)})));
      drain();
    end

    // A MemSpecRd to a bank open on another row issues no PRE.
    for (int channel = 0; channel < 4; channel++) begin
      bit [26:0] line;
      int refreshes;
      int epoch;
      line = {16'd500, 2'd1, 6'd2, 3'd6};
      void'(issue(OP_READ, address_of(0, channel, line)));
      drain();
      refreshes = refresh_epoch[channel];
      epoch = bank_epoch[channel][6][1];
      void'(issue(OP_SPEC, address_of(0, channel, {16'd501, 2'd1, 6'd2, 3'd6})));
      cycles(60);
      if (refresh_epoch[channel] == refreshes && bank_epoch[channel][6][1] != epoch)
        fail($sformatf("MemSpecRd to a busy bank of ch%0d changed its open row", channel));
    end

    // 64 MemSpecRd alone, then reads that need every slot
    for (int i = 0; i < 64; i++)
      void'(issue(OP_SPEC, address_of(0, 1, {16'(random_below(2048)), 2'(random32()), 6'(random32()), 3'(random32())})));
    while (request_stimulus.size() != 0)
      @(posedge core_clk);
    cycles(400);
    for (int i = 0; i < 64; i++)
      void'(issue(OP_SPEC, range_address(0, hot_offset(0))));
    while (request_stimulus.size() != 0)
      @(posedge core_clk);
    cycles(400);
    for (int i = 0; i < 48; i++)
      void'(issue(OP_READ, address_of(0, 1, {16'(random_below(2048)), 2'(random32()), 6'(random32()), 3'(random32())})));
    drain();

    // MemSpecRd one at a time on quiet ports, more than there are slots, then reads that need
    // every slot back
    for (int i = 0; i < BEYOND_SLOTS; i++) begin
      for (int channel = 0; channel < 4; channel++)
        void'(issue(OP_SPEC, address_of(0, channel, {16'(800 + i), 2'(i), 6'(i), 3'(i + channel)})));
      cycles(60);
    end
    for (int channel = 0; channel < 4; channel++)
      for (int i = 0; i < BEYOND_SLOTS; i++)
        void'(issue(OP_READ, address_of(0, channel, {16'(random_below(2048)), 2'(random32()), 6'(random32()), 3'(random32())})));
    drain();

    // With every slot held, MemSpecRd are dropped and counted. MemWr wait for their beats and
    // MemRd of their lines wait behind them, so every slot stays taken until a channel reset
    // flushes them.
    cycles(400);
    for (int channel = 0; channel < 4; channel++)
      spec_without_slots(channel);

    // unmapped MemSpecRd are dropped quietly
    for (int i = 0; i < 8; i++)
      void'(issue(OP_SPEC, unmapped_address()));
  endtask

  function automatic bit [26:0] holder_line(int i);
    int k;
    k = (i < FIRST_HOLDERS) ? i % WRITE_HOLDERS : i % READ_LINES;
    return {16'(600 + k), 2'(k), 6'(k), 3'(k)};
  endfunction

  task automatic spec_without_slots(int channel);
    stimulus_c holders [$];
    stimulus_c last_holder;
    stimulus_c item;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [31:0] flushed_before;
    bit [31:0] flushed_after;
    bit [26:0] line;
    int waited;

    // one row open in two bank groups, in a bank that no holder uses
    void'(issue(OP_READ, address_of(0, channel, {16'd640, 2'd2, 6'd0, 3'd1})));
    void'(issue(OP_READ, address_of(0, channel, {16'd640, 2'd2, 6'd0, 3'd5})));
    drain();
    config_read(12'h204, drops_before);
    config_read(12'h220 + 12'(4 * channel), flushed_before);

    // MemWr wait for their beats and MemRd of the same lines wait behind them
    beats_withheld = 1;
    for (int i = 0; i < FIRST_HOLDERS; i++)
      holders.push_back(issue(i < WRITE_HOLDERS ? OP_WRITE : OP_READ, address_of(0, channel, holder_line(i))));
    foreach (holders[i])
      wait_accepted(holders[i], 500, "request that holds a slot");

    // Row hits go through the free slots, each to another page of the open row, so a slot is
    // taken again by another page and must not reuse the old translation.
    for (int i = 0; i < 24; i++) begin
      line = {16'd640, 2'd2, 3'(i), 3'(i / 8), i % 2 ? 3'd5 : 3'd1};
      void'(issue(OP_READ, address_of(0, channel, line)));
      cycles(4);
    end
    waited = 0;
    while ((request_stimulus.size() != 0 || read_queue[channel].size() > READ_HOLDERS) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (read_queue[channel].size() > READ_HOLDERS)
      fail($sformatf("row hits to ch%0d not served beside %0d held slots", channel, FIRST_HOLDERS));

    // more MemRd, one on each of the first chains, leave one slot free
    for (int i = FIRST_HOLDERS; i < TRACKER_SLOTS - 1; i++)
      holders.push_back(issue(OP_READ, address_of(0, channel, holder_line(i))));
    foreach (holders[i])
      wait_accepted(holders[i], 500, "request that holds a slot");

    // A MemSpecRd takes the last slot. The last holder can only be accepted once that slot is
    // free again, so the MemSpecRd has completed and a reset must not count it.
    item = issue(OP_SPEC, address_of(0, channel, {16'd720, 2'd3, 6'd9, 3'd5}));
    wait_accepted(item, 500, "MemSpecRd into the last slot");
    last_holder = issue(OP_READ, address_of(0, channel, holder_line(TRACKER_SLOTS - 1)));
    wait_accepted(last_holder, 1000, "MemRd after the MemSpecRd freed its slot");

    for (int i = 0; i < 8; i++)
      void'(issue(OP_SPEC, address_of(0, channel, {16'(700 + i), 2'(i), 6'(i), 3'(i)})));
    while (request_stimulus.size() != 0)
      @(posedge core_clk);
    cycles(8);
    config_read(12'h204, drops_after);
    if (drops_after - drops_before != 8)
      fail($sformatf("SPEC_DROP_COUNT rose by %0d for 8 MemSpecRd to ch%0d with every slot held", drops_after - drops_before,
                     channel));

    // flush of the holders
    channel_reset(channel, channel_minimum(channel));
    beats_withheld = 0;
    wait_up(4'(1 << channel));
    drain();
    config_read(12'h220 + 12'(4 * channel), flushed_after);
    if (flushed_after - flushed_before != TRACKER_SLOTS)
      fail($sformatf("FLUSH_COUNT[%0d] rose by %0d for a reset with %0d requests held and no MemSpecRd", channel,
                     flushed_after - flushed_before, TRACKER_SLOTS));
  endtask

  // error cases
  task automatic run_errors();
    standard_map();
    drs_mode = SINK_RANDOM;

    // unmapped: below, at the limit, disabled and empty ranges
    program_range(3, 18'h1_0C00, 18'd1, 3, 8'b00_01_10_11, 5'd12, 0);
    config_write(12'h024, 32'd0);
    for (int i = 0; i < 40; i++) begin
      int op;
      op = random_below(3);
      case (random_below(4))
        0: void'(issue(op, {18'h0_0FFF, 28'(random32())}, random_below(4)));
        1: void'(issue(op, {18'h0_1004, 28'(random32())}, random_below(4)));
        2: void'(issue(op, {18'h1_0C00, 28'(random32())}, random_below(4)));
        default: void'(issue(op, {18'h2_3456, 28'(random32())}, random_below(4)));
      endcase
      void'(issue(random_below(2), range_address(0, hot_offset(0)), random_below(3)));
    end
    drain();
    check_counters();

    // overlapping ranges: the lower number wins
    program_range(3, 18'h0_1002, 18'd1, 0, 8'b00_00_00_10, 5'd20, 1);
    config_write(12'h014, 32'd2);
    program_range(1, 18'h0_1001, 18'd2, 1, 8'b00_00_11_00, 5'd16, 1);
    for (int i = 0; i < 120; i++)
      void'(issue(random_below(2), {18'h0_1000 + 18'(random_below(4)), 28'(random32())}, random_below(3)));
    drain();
    standard_map();

    // a disabled channel
    config_write(12'h004, 32'h0000_000B);
    cycles(16);
    for (int i = 0; i < 160; i++)
      void'(issue(random_below(3), range_address(0, hot_offset(0)), random_below(4)));
    drain();
    config_write(12'h004, 32'h0000_000F);
    cycles(16);

    // reserved opcode
    for (int i = 0; i < 30; i++) begin
      void'(issue(OP_RESERVED, range_address(0, hot_offset(0))));
      void'(issue(OP_READ, range_address(0, hot_offset(0))));
    end
    drain();
    check_counters();

    // read-only and unused registers ignore writes
    config_write(12'h000, 32'hFFFF_FFFF);
    config_write(12'h008, 32'hFFFF_FFFF);
    config_write(12'h200, 32'hFFFF_FFFF);
    config_write(12'h20C, 32'hFFFF_FFFF);
    config_write(12'h7F0, 32'hFFFF_FFFF);
    config_expect(12'h000, ID_VALUE);
    config_expect(12'h008, 32'h1F, 32'h1F);
    config_expect(12'h20C, 0);
    config_expect(12'h7F0, 0);
    check_counters();

    range_rewrite();
  endtask

  // A range rewritten under a stream of requests to it. Range 1 covers addr[45:28] from 0x10 to
  // 0x14 and the stream goes to 0x10, so each base of 0x11 takes the stream out of the range and
  // each base of 0x10 puts it back. Every other round also moves the range's ways to channels 2
  // and 3 and its DPA_BASE to 2, and back. Every request in flight must get the old or the new
  // decode.
  task automatic range_rewrite();
    longint line;
    bit [31:0] ctrl_home;
    bit [31:0] ctrl_moved;
    program_range(0, 18'h0_0000, 18'd16, 2, 8'b11_10_01_00, 5'd0);
    program_range(1, 18'h0_0010, 18'd5, 1, 8'b11_10_01_00, 5'd1);
    ctrl_home = range_ctrl[1];
    ctrl_moved = {11'd0, 5'd2, 4'd0, 8'b01_00_11_10, 1'b0, 2'd1, 1'b1};
    config_write(12'h004, 32'h0000_000F);
    wait_up(4'hF);
    cycles(16);
    drs_mode = SINK_ALWAYS;
    ndr_mode = SINK_ALWAYS;
    idle_noise = 0;

    line = random_below(4096) * 1024;
    feeding = 1;
    fork
      while (feeding) begin
        while (request_stimulus.size() < 4) begin
          void'(issue(random_below(2) ? OP_WRITE : OP_READ, {18'h0_0010, 22'(line), 6'(random32())}));
          line++;
        end
        @(posedge core_clk);
      end
    join_none

    cycles(300);
    for (int round = 0; round < 12; round++) begin
      config_write(12'h020, 32'h11);
      cycles(60 + random_below(120));
      config_write(12'h020, 32'h10);
      cycles(150 + random_below(150));
      if (round % 2 == 1) begin
        config_write(12'h028, ctrl_moved);
        cycles(100 + random_below(100));
        config_write(12'h028, ctrl_home);
        cycles(100 + random_below(100));
      end
    end
    feeding = 0;
    drain();
    note($sformatf("%0d requests had more than one decode open, UNMAPPED_COUNT expected from %0d to %0d", decodes_widened,
                   count_unmapped, count_unmapped + count_unmapped_maybe));
  endtask

  // back-pressure and late write data
  task automatic run_backpressure();
    longint accepted_before;
    stimulus_c items [$];
    standard_map();

    // long DRS stalls under a read stream
    drs_mode = SINK_STALLS;
    drs_stall_period = 700;
    drs_stall_length = 500;
    for (int i = 0; i < 600; i++) begin
      while (request_stimulus.size() >= 4)
        @(posedge core_clk);
      void'(issue(OP_READ, range_address(0, i)));
    end
    drain(6000);
    drs_mode = SINK_ALWAYS;

    // long NDR stalls under a write stream with late beats, over every range
    ndr_mode = SINK_STALLS;
    ndr_stall_period = 600;
    ndr_stall_length = 400;
    for (int i = 0; i < 400; i++) begin
      int range;
      range = random_below(4);
      while (request_stimulus.size() >= 4)
        @(posedge core_clk);
      void'(issue(OP_WRITE, range_address(range, hot_offset(range)), random_below(9)));
    end
    drain(6000);

    // NDR held back while MemWr through one range keep coming, for each range in turn
    for (int range = 0; range < 4; range++) begin
      ndr_mode = SINK_NEVER;
      for (int i = 0; i < 40; i++)
        void'(issue(OP_WRITE, range_address(range, hot_offset(range)), random_below(3)));
      cycles(300);
      ndr_mode = SINK_ALWAYS;
      drain();
    end

    // A late beat must not hold a MemRd to another channel.
    cycles(300);
    for (int lag = 0; lag <= 8; lag++)
      timed_read(lag % 4, {16'(77 + lag), 2'd3, 6'd0, 3'd2}, (lag + 1) % 4, lag);
    drain();

    // sixteen headers may wait for their beats, the seventeenth waits at the port
    beats_withheld = 1;
    accepted_before = request_accepted_count;
    for (int i = 0; i < 17; i++)
      items.push_back(issue(OP_WRITE, range_address(0, 64 * i + 5), 0));
    cycles(80);
    if (request_accepted_count - accepted_before != 16)
      fail($sformatf("%0d MemWr headers accepted with their beats held back, expected 16",
                     request_accepted_count - accepted_before));
    beats_withheld = 0;
    drain();
    return_below_last();

    // beats offered ahead of their headers
    for (int i = 0; i < 200; i++) begin
      void'(issue(OP_READ, range_address(0, hot_offset(0)), 0, random_below(4)));
      void'(issue(OP_WRITE, range_address(0, hot_offset(0)), -1, random_below(3)));
    end

    // read-return order, DRS ready in 60% of cycles and then always
    // The responder returns its reads in issue order, so its latency changes only once no read
    // is in flight.
    drain();
    read_latency = 12;
    idle_noise = 0;
    return_stream(20000, 60);
    drain();
    return_stream(12000, 100);
  endtask

  // Read data that returns below the last read-return line picked, with nothing pending above it.
  // Read-return lines are handed out lowest first. Reads of channel 1 fill the DRS path first, so
  // that no line of channel 0 leaves the buffer and is handed out again while DRS is held. Two
  // MemRd to channel 0 then take the two lines that its pool has ready, and their data fill the
  // buffer's SRAM stage and output register, so that no other line is picked while DRS is held: a
  // line picked then ahead of a lower one whose data came back later would leave that lower line to
  // be picked last. After a core reset the two lines are 0 and 1, 42 MemRd take lines 2 to 43, a
  // MemRd behind a MemWr whose beat is held takes line 44, and four more take lines 45 to 48. Once
  // DRS is let go, the search goes up to line 48 while line 44 still waits for its data, so the line
  // must be found when the search starts again from the bottom. In backpressure the pool has other
  // lines ready, and the search comes back down for a lower line before line 44's data returns.
  task automatic return_below_last();
    stimulus_c reads [$];
    stimulus_c late;
    bit [45:0] shared;
    int waited;
    drs_mode = SINK_NEVER;
    for (int i = 0; i < 4; i++)
      void'(issue(OP_READ, address_of(0, 1, {16'd210, 2'd1, 6'd0, 3'(i)})));
    cycles(200);
    for (int i = 0; i < 2; i++)
      reads.push_back(issue(OP_READ, address_of(0, 0, {16'd209, 2'd1, 6'd0, 3'(i)})));
    cycles(200);
    for (int i = 0; i < 42; i++)
      reads.push_back(issue(OP_READ, address_of(0, 0, {16'd210, 2'd1, 6'(i / 8), 3'(i % 8)})));
    foreach (reads[i])
      wait_accepted(reads[i], 1000, "MemRd with DRS held");
    beats_withheld = 1;
    shared = address_of(0, 0, {16'd211, 2'd1, 6'd0, 3'd0});
    void'(issue(OP_WRITE, shared));
    late = issue(OP_READ, shared);
    for (int i = 1; i <= 4; i++)
      reads.push_back(issue(OP_READ, address_of(0, 0, {16'd211, 2'd1, 6'd0, 3'(i)})));
    wait_accepted(reads[reads.size() - 1], 500, "MemRd behind a held beat");
    cycles(300);
    drs_mode = SINK_ALWAYS;
    cycles(300);
    beats_withheld = 0;

    waited = 0;
    while (read_by_tag.exists(late.tag) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (read_by_tag.exists(late.tag))
      fail($sformatf("%s: no DRS 1000 cycles after its beat, with no other read of the channel pending",
                     late.record.describe()));
    drain();
  endtask

  // channel resets
  task automatic run_reset_channel();
    standard_map();

    // every read-return line of a channel used once, then a quiet reset of it
    for (int channel = 0; channel < 4; channel++) begin
      stimulus_c readers [$];
      int refreshes;
      drs_mode = SINK_NEVER;
      for (int i = 0; i < 64; i++)
        readers.push_back(issue(OP_READ, address_of(0, channel, {16'(200 + i / 8), 2'(i), 6'(i), 3'(i)})));
      foreach (readers[i])
        wait_accepted(readers[i], 500, "MemRd that takes a read-return line");
      drs_mode = SINK_RANDOM;
      drain();

      // The refresh timer starts from REF_PHASE at the load after the reset, so neither the
      // PREsb nor the REFsb of the first refresh can come earlier.
      config_write(12'h120 + 12'(4 * channel), 32'd600);
      channel_reset(channel, channel_minimum(channel));
      refreshes = refresh_epoch[channel];
      #(500.0 * channel_period[channel]);
      if (refresh_epoch[channel] != refreshes)
        fail($sformatf("ch%0d refreshed within 500 cycles of its reset with REF_PHASE 600", channel));
      wait_up(4'(1 << channel));
      config_write(12'h120 + 12'(4 * channel), 32'd0);
    end

    drs_mode = SINK_RANDOM;
    mix_ranges = 4'b1001;
    mix_read = 50;
    mix_write = 40;
    mix_spec = 5;
    mix_reserved = 0;
    mix_unmapped = 0;
    mix_lag = 6;
    mix_gap = 1;
    start_feeding();
    cycles(300);
    for (int episode = 0; episode < 24; episode++) begin
      int channel;
      int offset;
      stimulus_c marker;
      real skew;
      channel = episode % 4;
      offset = episode / 4 * 2 - 2;
      skew = 0.001 * random_below(1000);

      // reset at a cycle offset from a request to the channel
      marker = issue(random_below(2) ? OP_READ : OP_WRITE, address_of(0, channel, 27'(random32()) & 27'h3F_FFFF), random_below(4));
      if (offset < 0) begin
        cycles(-offset);
        #(skew);
      end
      else begin
        wait_accepted(marker, 500, "request before the channel reset");
        cycles(offset);
        #(skew);
      end
      fork
        channel_reset(channel, channel_minimum(channel));
      join_none
      #(channel_minimum(channel) - 4.0 * core_period);
      request_hold = 1;
      #(4.0 * core_period + 0.01);
      void'(first_access(OP_READ, address_of(0, channel, 27'(random32()) & 27'h3F_FFFF)));
      request_hold = 0;
      cycles(40);
      wait_up(4'(1 << channel));
      cycles(100);
    end
    feeding = 0;
    drain();

    // a long reset with traffic to every channel
    feeding = 1;
    start_feeding();
    fork
      channel_reset(2, 300.0 * channel_period[2]);
    join_none
    cycles(600);
    wait_up(4'hF);
    cycles(200);
    refresh_phase_after_reset();
  endtask

  // core resets
  int write_latency = 0;

  // cycles from a MemWr's transfer to its WR on the DFI, for an open row of an idle channel
  task automatic measure_write_latency();
    stimulus_c item;
    int seen;
    feeding = 0;
    void'(issue(OP_WRITE, address_of(0, 0, {16'd150, 2'd1, 6'd0, 3'd2})));
    drain();
    cycles(80);
    seen = write_count[0];
    item = issue(OP_WRITE, address_of(0, 0, {16'd150, 2'd1, 6'd1, 3'd2}));
    wait_accepted(item, 200, "MemWr to an open row");
    for (int waited = 0; waited < 200 && write_count[0] == seen; waited++)
      @(posedge core_clk);
    write_latency = int'(core_cycle - item.accepted_cycle);
    note($sformatf("WR on the DFI %0d cycles after its MemWr", write_latency));
    if (write_latency < 8 || write_latency > 100)
      fail($sformatf("bench: MemWr to an open row took %0d cycles to its WR", write_latency));
  endtask

  task automatic core_episode(int kind, int channel, int offset, bit with_remap);
    stimulus_c first;
    bit [20:0] page;
    int seen;
    page = {5'd0, 16'(random32())};
    if (with_remap) begin
      update_and_wait(2'(channel), page, 1, 3'(random_below(8)), fresh_spare());
      page_traffic(channel, page, 6, 50);
    end
    if (kind != 3) begin
      start_feeding();
      cycles(150 + random_below(100));
    end

    // pick the moment
    case (kind)
      1: begin
        seen = read_count[channel];
        for (int waited = 0; waited < 3000 && read_count[channel] == seen; waited++)
          @(posedge core_clk);
        #(offset * channel_period[channel] + 0.001 * random_below(900));
      end
      2: begin
        seen = write_count[channel];
        for (int waited = 0; waited < 3000 && write_count[channel] == seen; waited++)
          @(posedge core_clk);
        #(offset * channel_period[channel] + 0.001 * random_below(900));
      end
      3: begin
        stimulus_c first_write;
        feeding = 0;
        drain();
        for (int target = 0; target < 4; target++)
          void'(issue(OP_WRITE, address_of(0, target, {16'd150, 2'd1, 6'd0, 3'd2})));
        drain();
        cycles(80);
        for (int target = 0; target < 4; target++) begin
          stimulus_c item;
          item = issue(OP_WRITE, address_of(0, target, {16'd150, 2'd1, 6'(offset + 20), 3'd2}));
          if (target == 0)
            first_write = item;
        end
        wait_accepted(first_write, 200, "MemWr before the core reset");
        cycles(write_latency + offset);
        #(0.05 + 0.001 * random_below(900));
      end
      default:
        #(0.001 * random_below(1000));
    endcase
    feeding = 0;
    core_reset(core_minimum());

    // The access waits on the port until the table is cleared, and finds the reset decode.
    first = first_access(OP_READ, range_address(0, hot_offset(0)));
    wait_accepted(first, 1000, "access after the core reset");
    drain(2000);
    config_expect(12'h004, 0);
    config_expect(12'h018, 0);
    config_expect(12'h100, TIMING0_RESET);
    config_expect(12'h200, 1);
    standard_map();
    if (with_remap)
      page_traffic(channel, page, 6, 30);

    // reads that take the first slots of every channel again
    for (int target = 0; target < 4; target++)
      for (int i = 0; i < 6; i++)
        void'(issue(OP_READ, address_of(0, target, {16'(170 + i), 2'(i), 6'(i), 3'(i)})));
    drain(4000);
  endtask

  task automatic run_reset_core();
    standard_map();
    drs_mode = SINK_RANDOM;
    mix_ranges = 4'b1001;
    mix_read = 55;
    mix_write = 40;
    mix_spec = 5;
    mix_reserved = 0;
    mix_unmapped = 0;
    mix_lag = 5;
    mix_gap = 0;
    for (int episode = 0; episode < 18; episode++) begin
      int kind;
      int offset;
      kind = (episode < 10) ? 1 : (episode < 16) ? 2 : 0;
      offset = (kind == 1) ? episode * 2 : (kind == 2) ? (episode - 10) * 2 + 1 : 0;
      core_episode(kind, episode % 4, offset, episode % 3 == 0);
    end

    // A MemWr to an open row of every channel, one a cycle, and a core reset from seven cycles
    // before the first WR is due to three after it. The channel must still send the data of
    // every WR that it issues.
    measure_write_latency();
    for (int offset = -7; offset <= 3; offset++)
      core_episode(3, 0, offset, 0);

    for (int episode = 0; episode < 4; episode++)
      core_reset_in_stream(episode);

    // discarded reads
    for (int channel = 0; channel < 4; channel++)
      reset_while_read_discarded(channel);

    // Column 0 hands out its read-return lines from line 0 again after a core reset, so the two
    // MemRd that fill its stage take lines 0 and 1, and the late line 44 is found by the search
    // from the bottom.
    core_reset(core_minimum());
    cycles(300);
    drain(2000);
    standard_map();
    return_below_last();
  endtask

  // A stream of row hits into channel 1 keeps its translation crossing busy while a core reset
  // lands. The reset must clear the translations still in the crossing, or the next request in
  // each of their slots would start from the old page. Every bank group has the row of the stream
  // open in bank 0, and a translation keeps the bank of its request, so such a request to bank 0
  // would read that row at once. MemRd to another row of bank 0 then take every slot of the
  // channel again, and each must read its own line.
  task automatic core_reset_in_stream(int episode);
    stimulus_c first;
    bit [15:0] row;
    row = 16'(1900 + episode);
    feeding = 0;
    drain();
    for (int group = 0; group < 8; group++)
      void'(issue(OP_READ, address_of(0, 1, {row, 2'd0, 6'd0, 3'(group)})));
    drain();

    for (int i = 0; i < 40; i++) begin
      stimulus_c item;
      item = issue(OP_READ, address_of(0, 1, {row, 2'd0, 6'(1 + i / 8), 3'(i)}));
      if (i == 0)
        first = item;
    end
    wait_accepted(first, 200, "first MemRd of the stream");
    cycles(8 + 3 * episode);
    #(0.05 + 0.001 * random_below(900));
    core_reset(core_minimum());

    // requests left over from the stream are taken with the reset decode
    cycles(300);
    drain(2000);
    standard_map();
    for (int i = 0; i < TRACKER_SLOTS + 8; i++)
      void'(issue(OP_READ, address_of(0, 1, {16'(2000 + episode), 2'd0, 6'(i / 8), 3'(i)})));
    drain(4000);
  endtask

  // resets together and overlapping
  task automatic run_reset_all();
    standard_map();
    drs_mode = SINK_RANDOM;
    mix_ranges = 4'b1111;
    mix_lag = 4;
    for (int episode = 0; episode < 6; episode++) begin
      real core_start;
      real core_length;
      real channel_start [4];
      real channel_length [4];
      real longest;
      longest = 0;
      start_feeding();
      cycles(200 + random_below(200));
      for (int channel = 0; channel < 4; channel++) begin
        channel_start[channel] = (episode == 0) ? 0.0 : 0.001 * random_below(60000);
        channel_length[channel] = channel_minimum(channel) + ((episode < 2) ? 0.0 : 0.001 * random_below(40000));
      end
      core_start = (episode == 0) ? 0.0 : 0.001 * random_below(60000);
      core_length = core_minimum() + ((episode < 2) ? 0.0 : 0.001 * random_below(40000));
      for (int channel = 0; channel < 4; channel++)
        if (channel_start[channel] + channel_length[channel] > longest)
          longest = channel_start[channel] + channel_length[channel];
      if (core_start + core_length > longest)
        longest = core_start + core_length;
      fork
        begin
          #(core_start);
          feeding = 0;
          core_reset(core_length);
        end
        for (int channel = 0; channel < 4; channel++)
          fork
            automatic int index = channel;
            begin
              #(channel_start[index]);
              channel_reset(index, channel_length[index]);
            end
          join_none
      join_none
      #(longest + 0.01);
      cycles(300);
      drain(3000);
      standard_map();
      start_feeding();
      cycles(300);
      feeding = 0;
      drain(4000);
    end

    // a second core reset while the channels are still coming up from the first
    for (int gap = 8; gap <= 72; gap += 16) begin
      start_feeding();
      cycles(100);
      feeding = 0;
      #(0.05 + 0.001 * random_below(900));
      core_reset(core_minimum());
      cycles(gap);
      #(0.05 + 0.001 * random_below(900));
      core_reset(core_minimum());
      cycles(300);
      drain(3000);
      standard_map();
      start_feeding();
      cycles(200);
      feeding = 0;
      drain(4000);
    end
  endtask

  // configuration registers
  task automatic run_config();
    bit [31:0] timing_new [4];
    bit [31:0] timing_reset [4];
    bit [11:0] unused [10];
    timing_reset = '{TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, TIMING3_RESET};
    unused = '{12'h00C, 12'h050, 12'h0FC, 12'h114, 12'h130, 12'h1FC, 12'h20C, 12'h230, 12'h400, 12'hFFC};

    // reset values, the typed DDR5-8000 table and unused addresses
    for (int field = 0; field < TIMING_FIELDS; field++)
      if (ddr5_cycles(field) != timing_field(timing_reset, REFRESH_RESET, field))
        fail($sformatf("DDR5-8000 figure %0d gives %0d cycles, the reset value differs", field, ddr5_cycles(field)));
    config_expect(12'h000, ID_VALUE);
    config_expect(12'h004, 0);
    for (int r = 0; r < 4; r++) begin
      config_expect(12'h010 + 12'(16 * r), 0);
      config_expect(12'h014 + 12'(16 * r), 0);
      config_expect(12'h018 + 12'(16 * r), 0);
    end
    config_expect(12'h100, TIMING0_RESET);
    config_expect(12'h104, TIMING1_RESET);
    config_expect(12'h108, TIMING2_RESET);
    config_expect(12'h10C, TIMING3_RESET, 32'h00FF_FFFF);
    config_expect(12'h110, REFRESH_RESET, 32'h0001_FFFF);
    for (int channel = 0; channel < 4; channel++)
      config_expect(12'h120 + 12'(4 * channel), 0);
    for (int a = 12'h200; a <= 12'h22C; a += 4)
      config_expect(12'(a), 0);
    foreach (unused[i]) begin
      config_write(unused[i], 32'hFFFF_FFFF);
      config_expect(unused[i], 0);
    end

    // every RW field, whole words and single bytes, with the write address up to three cycles
    // behind its data
    axil_response_stall = 3;
    axil_address_lag = 3;
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 3; k++) begin
        bit [11:0] address;
        bit [31:0] pattern;
        address = 12'h010 + 12'(16 * r + 4 * k);
        pattern = random32();
        config_write(address, pattern);
        config_expect(address, pattern, register_mask(address));
        config_write(address, ~pattern, 4'b0100);
        config_expect(address, register_value(address), register_mask(address));
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      config_write(12'h120 + 12'(4 * channel), 32'h0000_5A00 | 32'(channel), 4'b0011);
      config_expect(12'h120 + 12'(4 * channel), 32'h0000_5A00 | 32'(channel), 32'h0000_FFFF);
      config_write(12'h120 + 12'(4 * channel), 32'hFFFF_FF00, 4'b0010);
      config_expect(12'h120 + 12'(4 * channel), 32'h0000_FF00 | 32'(channel), 32'h0000_FFFF);
    end
    config_write(12'h004, 32'hFFFF_FFF5);
    config_expect(12'h004, 32'h5, 32'hF);
    axil_response_stall = 0;
    axil_address_lag = 0;
    for (int channel = 0; channel < 4; channel++)
      config_write(12'h120 + 12'(4 * channel), 32'(channel * 300));
    standard_map();

    // Back-to-back timing writes during traffic: three, then a channel reset must reload them.
    drs_mode = SINK_RANDOM;
    mix_ranges = 4'b1111;
    mix_lag = 3;
    start_feeding();
    cycles(200);
    timing_new[0] = {8'd3, 8'd36, 8'd18, 8'd20};
    timing_new[1] = {8'd6, 8'd3, 8'd14, 8'd6};
    timing_new[2] = {8'd9, 8'd5, 8'd28, 8'd20};
    timing_new[3] = {8'd0, 8'd120, 8'd14, 8'd48};
    fork
      config_write(12'h100, timing_new[0]);
      begin
        cycles(1);
        config_write(12'h104, timing_new[1]);
      end
      begin
        cycles(2);
        config_write(12'h108, timing_new[2]);
      end
    join
    cycles(500);
    fork
      channel_reset(1, channel_minimum(1));
    join_none
    cycles(100);
    wait_up(4'hF);
    cycles(600);

    // an even number, then another channel reset
    config_write(12'h10C, timing_new[3]);
    config_write(12'h100, {8'd2, 8'd34, 8'd17, 8'd19});
    cycles(500);
    fork
      channel_reset(2, channel_minimum(2));
    join_none
    cycles(100);
    wait_up(4'hF);
    cycles(600);

    // a write while a channel is held in reset must complete
    fork
      channel_reset(3, 1200.0 * channel_period[3]);
    join_none
    cycles(200);
    config_write(12'h104, {8'd7, 8'd4, 8'd15, 8'd6}, 4'hF, 400);
    config_write(12'h110, 32'h0001_0384, 4'hF, 400);
    cycles(1200);
    wait_up(4'hF);
    cycles(600);
    feeding = 0;
    drain();

    // write latency and refresh interval, changed while the channels are quiet
    cycles(100);
    config_write(12'h10C, {8'd0, 8'd115, 8'd16, 8'd46});
    cycles(500);
    start_feeding();
    cycles(800);
    feeding = 0;
    drain();
    config_write(12'h100, TIMING0_RESET);
    config_write(12'h104, TIMING1_RESET);
    config_write(12'h108, TIMING2_RESET);
    config_write(12'h10C, TIMING3_RESET);
    config_write(12'h110, REFRESH_RESET);
    cycles(500);
    start_feeding();
    cycles(800);

    // least and largest write latencies, then tRCD above tRAS
    feeding = 0;
    drain();
    drs_mode = SINK_ALWAYS;
    write_latencies();
    long_trcd();
    long_trcd_stream();
  endtask

  // same-line order and row hits across bank groups
  task automatic run_order();
    standard_map();
    drs_mode = SINK_RANDOM;

    // write, read, write, read back to back on one line
    for (int i = 0; i < 60; i++) begin
      int range;
      bit [45:0] address;
      range = random_below(2) ? 0 : 3;
      address = range_address(range, hot_offset(range));
      for (int step = 0; step < 6; step++)
        void'(issue(step % 2 ? OP_READ : OP_WRITE, address, random_below(5), 0));
      void'(issue(OP_READ, address));
      void'(issue(OP_SPEC, address));
      void'(issue(OP_READ, address));
    end
    drain();

    // open one row in every bank group, then alternate row hits between groups
    for (int channel = 0; channel < 4; channel++)
      for (int group = 0; group < 8; group++)
        void'(issue(OP_READ, address_of(0, channel, {16'd12, 2'd1, 6'd0, 3'(group)})));
    drain();
    for (int round = 0; round < 24; round++)
      for (int channel = 0; channel < 4; channel++)
        void'(issue(round % 3 == 2 ? OP_WRITE : OP_READ, address_of(0, channel, {16'd12, 2'd1, 6'(round + 1), 3'(round % 2)})));
    drain();
    for (int round = 0; round < 32; round++)
      void'(issue(OP_READ, address_of(0, 2, {16'd12, 2'd1, 6'(round + 30), 3'(round % 8)})));
    drain();

    // reads pass writes on other lines, not on their own
    for (int i = 0; i < 300; i++) begin
      bit [45:0] address;
      address = range_address(0, random_below(48));
      void'(issue(random_below(3) == 0 ? OP_READ : OP_WRITE, address, random_below(8), 0));
    end
    drain();

    // a MemRd to another row of a bank right after a read of its open row
    for (int offset = 0; offset < 15; offset++) begin
      int channel;
      channel = offset % 4;
      void'(issue(OP_READ, address_of(0, channel, {16'(40 + offset), 2'd3, 6'd0, 3'd6})));
      cycles(150);
      void'(issue(OP_READ, address_of(0, channel, {16'(40 + offset), 2'd3, 6'd1, 3'd6})));
      cycles(offset);
      void'(issue(OP_READ, address_of(0, channel, {16'(70 + offset), 2'd3, 6'd1, 3'd6})));
      cycles(150);
    end
    drain();

    // Younger row hits may pass a MemRd to a closed row of their bank at most 16 times. The hits
    // start one to four requests ahead of it, so its RD to PRE gap keeps the row from closing
    // early and the waiting MemRd sits in a different tracker slot each time.
    for (int older_hits = 1; older_hits <= 4; older_hits++)
      for (int channel = 0; channel < 4; channel++)
        row_hits_pass(channel, 16'(90 + 2 * older_hits), older_hits);

    // an open row of an idle channel is read within 16 channel cycles
    cycles(400);
    for (int channel = 0; channel < 4; channel++)
      timed_read(channel, {16'd31, 2'd0, 6'd3, 3'd5});
    for (int round = 0; round < 6; round++)
      for (int channel = 0; channel < 4; channel++)
        prompt_timed_read(channel, {16'(33 + round), 2'd1, 6'd3, 3'(round + 2)});
    row_misses_in_every_slot();
    picker_rules_in_slots();
  endtask

  task automatic row_hits_pass(int channel, bit [15:0] row, int older_hits);
    stimulus_c closed_row;
    void'(issue(OP_READ, address_of(0, channel, {row, 2'd2, 6'd0, 3'd3})));
    drain();
    for (int i = 1; i <= older_hits; i++)
      void'(issue(OP_READ, address_of(0, channel, {row, 2'd2, 6'(i), 3'd3}), 0, 1));
    closed_row = issue(OP_READ, address_of(0, channel, {row + 16'd1, 2'd2, 6'd0, 3'd3}), 0, 1);
    for (int i = older_hits + 1; i <= older_hits + 40; i++)
      void'(issue(OP_READ, address_of(0, channel, {row, 2'd2, 6'(i), 3'd3}), 0, 1));
    drain();
    if (closed_row.accepted && closed_row.record.passed_by_younger > 16)
      fail($sformatf("%0d younger row hits passed the MemRd to a closed row of ch%0d", closed_row.record.passed_by_younger,
                     channel));
  endtask

  // The second read goes as soon as the channel counts as idle, when the DRAM timing gaps that the
  // first read started may only just have run out.
  task automatic prompt_timed_read(int channel, bit [26:0] line);
    for (int attempt = 0; attempt < 4; attempt++) begin
      int checks_before;
      stimulus_c opener;
      checks_before = latency_checks;
      opener = issue(OP_READ, address_of(0, channel, line));
      wait_accepted(opener, 200, "MemRd that opens the row");
      while (!channel_idle(channel))
        @(posedge core_clk);
      cycles(random_below(2));
      void'(issue(OP_READ, address_of(0, channel, line + 27'd8)));
      cycles(100);
      if (latency_checks != checks_before)
        return;
    end
    fail($sformatf("no prompt open-row read of %s could be timed", location_text(channel, line)));
  endtask

  // tracker slots, row misses and the refresh phase

  // A MemWr whose beat is held back and MemRd of its line take every tracker slot of each
  // channel, one link of the chain per slot. The page is then remapped while the whole chain
  // waits, so every slot must compare its own original page and hold its place in the chain.
  task automatic chain_through_slots(bit [20:0] page);
    stimulus_c holders [$];
    beats_withheld = 1;
    for (int channel = 0; channel < 4; channel++)
      for (int i = 0; i < TRACKER_SLOTS; i++)
        holders.push_back(issue(i == 0 ? OP_WRITE : OP_READ, page_address(channel, page, 21)));
    foreach (holders[i])
      wait_accepted(holders[i], 1000, "request of a line chain");
    cycles(20);

    for (int channel = 0; channel < 4; channel++)
      void'(issue_update(2'(channel), page, 1, 3'(channel), fresh_spare()));
    while (update_stimulus.size() != 0)
      @(posedge core_clk);
    cycles(40);
    beats_withheld = 0;
    drain();

    for (int channel = 0; channel < 4; channel++)
      void'(issue_update(2'(channel), page, 0, 3'(channel), 21'd0));
    while (update_stimulus.size() != 0)
      @(posedge core_clk);
    cycles(40);
  endtask

  // With refresh off only the picker can close a row. One row is opened in every bank, then a
  // MemRd to another row of each bank passes through every tracker slot of the channel. A slot
  // that never asks for its PRE leaves its MemRd waiting for good, so the drain has a short limit.
  task automatic row_misses_in_every_slot();
    bit [31:0] refresh;
    int refreshes [4];
    bit [3:0] seen;

    // Refresh is turned off just after a refresh of every channel, because the responder takes the
    // new REFRESH value from the write, while a channel may still refresh until it loads it.
    for (int channel = 0; channel < 4; channel++)
      refreshes[channel] = refresh_epoch[channel];
    seen = 0;
    while (seen != 4'hF) begin
      @(posedge core_clk);
      for (int channel = 0; channel < 4; channel++)
        if (refresh_epoch[channel] != refreshes[channel])
          seen[channel] = 1;
    end
    cycles(40);
    refresh = refresh_reg;
    config_write(12'h110, refresh & ~32'h0001_0000);
    for (int row = 0; row < 2; row++) begin
      for (int channel = 0; channel < 4; channel++)
        for (int bank = 0; bank < 32; bank++)
          void'(issue(OP_READ, address_of(0, channel, {16'(1500 + row), 2'(bank / 8), 6'(bank), 3'(bank)})));
      drain(4000);
    end
    config_write(12'h110, refresh);
  endtask

  // picker rules aimed at tracker slots

  // A reset of the channel empties its slot pool. Requests then take slots 0, 1, 2 and so on for as
  // long as none of them completes, which a burst of a few tens of cycles ensures.
  task automatic empty_slot_pool(int channel);
    drain();
    channel_reset(channel, channel_minimum(channel));
    wait_up(4'(1 << channel));
  endtask

  function automatic int activations_since(int channel, int bank_group, int bank, bit [15:0] row, realtime since);
    int count;
    count = 0;
    foreach (activate_log[channel][i])
      if (activate_log[channel][i].at >= since && activate_log[channel][i].bank_group == bank_group &&
          activate_log[channel][i].bank == bank && activate_log[channel][i].row == row)
        count++;
    return count;
  endfunction

  // An older MemRd to the open row keeps a younger MemRd to another row of the bank from closing
  // it. Eight reads to bank 0 of the same group go ahead of the older one and hold its RD back by
  // tCCD_L for about 40 cycles, well past the row's tRAS, so only that rule keeps the row open. The
  // pair sits in slots 9 and 15, with reads to another group between them.
  task automatic hit_before_younger_miss(int channel);
    stimulus_c older_hit;
    realtime started;
    int opened;
    empty_slot_pool(channel);
    started = $realtime;
    void'(issue(OP_READ, address_of(0, channel, {16'd1610, 2'd2, 6'd0, 3'd5})));
    for (int i = 0; i < 8; i++)
      void'(issue(OP_READ, address_of(0, channel, {16'd1620, 2'd0, 6'(i), 3'd5})));
    older_hit = issue(OP_READ, address_of(0, channel, {16'd1610, 2'd2, 6'd1, 3'd5}));
    for (int i = 0; i < 5; i++)
      void'(issue(OP_READ, address_of(0, channel, {16'd1630, 2'd3, 6'(i), 3'd2})));
    void'(issue(OP_READ, address_of(0, channel, {16'd1611, 2'd2, 6'd0, 3'd5})));
    drain(4000);
    opened = activations_since(channel, 5, 2, 16'd1610, started);
    if (opened != 1)
      fail($sformatf("row %h of ch%0d bg5 ba2 opened %0d times: a younger MemRd to another row closed it ahead of %s",
                     16'd1610, channel, opened, older_hit.record.describe()));
  endtask

  // MemWr whose beats are held back take slots 0 to 13, all on one row, and MemRd to other columns
  // of that row then pass them. A write to the open row does not wait for another row, so the pass
  // limit does not apply and every read must be served while the beats are still held.
  task automatic reads_pass_held_writes(int channel);
    stimulus_c reads [$];
    int waited;
    int served;
    empty_slot_pool(channel);
    beats_withheld = 1;
    for (int i = 0; i < 14; i++)
      void'(issue(OP_WRITE, address_of(0, channel, {16'd1640, 2'd1, 6'(i), 3'd3})));
    for (int i = 0; i < 24; i++)
      reads.push_back(issue(OP_READ, address_of(0, channel, {16'd1640, 2'd1, 6'(20 + i), 3'd3})));
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      served = 0;
      foreach (reads[i])
        if (reads[i].accepted && reads[i].record.column_done)
          served++;
    end while (served < reads.size() && waited < 1000);
    if (served < reads.size())
      fail($sformatf("%0d of %0d row hits to ch%0d served in %0d cycles beside 14 MemWr to the open row with their beats held",
                     served, reads.size(), channel, waited));
    beats_withheld = 0;
    drain(4000);
  endtask

  // With tRAS at 200, a MemRd to another row of bank 1 in group 0 waits in slot 4 for its PRE while
  // row hits to bank 1 of group 1 go by. The pass limit counts only column commands to the waiting
  // request's own bank, so the hits must all be served ahead of it.
  task automatic hits_beside_waiting_miss(int channel);
    stimulus_c waiting;
    stimulus_c hits [$];
    config_write(12'h100, {TIMING0_RESET[31:24], 8'd200, TIMING0_RESET[15:0]});
    empty_slot_pool(channel);
    void'(issue(OP_READ, address_of(0, channel, {16'd1650, 2'd1, 6'd0, 3'd0})));
    for (int i = 0; i < 3; i++)
      hits.push_back(issue(OP_READ, address_of(0, channel, {16'd1660, 2'd1, 6'(i), 3'd1})));
    waiting = issue(OP_READ, address_of(0, channel, {16'd1651, 2'd1, 6'd0, 3'd0}));
    for (int i = 3; i < 23; i++)
      hits.push_back(issue(OP_READ, address_of(0, channel, {16'd1660, 2'd1, 6'(i), 3'd1})));
    drain(4000);
    foreach (hits[i])
      if (hits[i].accepted && waiting.accepted && waiting.record.column_done &&
          hits[i].record.column_at > waiting.record.column_at) begin
        fail($sformatf("row hit %s served after %s, which waited for tRAS in another bank", hits[i].record.describe(),
                       waiting.record.describe()));
        break;
      end
    config_write(12'h100, TIMING0_RESET);
  endtask

  // Refresh is off so that no PREsb closes the rows of these steps.
  task automatic picker_rules_in_slots();
    bit [31:0] refresh;
    refresh = refresh_reg;
    config_write(12'h110, refresh & ~32'h0001_0000);
    hit_before_younger_miss(0);
    reads_pass_held_writes(0);
    hits_beside_waiting_miss(0);
    config_write(12'h110, refresh);
    cycles(500);
  endtask

  // A channel reset restarts the refresh timer from REF_PHASE, which the channel loads only after
  // the release, so no REFsb may come sooner than REF_PHASE channel cycles after it.
  task automatic refresh_phase_after_reset();
    int phase [4];
    int refreshes [4];
    realtime released [4];
    bit [3:0] seen;
    longint start;
    feeding = 0;
    drain();
    for (int channel = 0; channel < 4; channel++) begin
      phase[channel] = 600 + 40 * channel;
      config_write(12'h120 + 12'(4 * channel), 32'(phase[channel]));
    end
    cycles(100);

    for (int channel = 0; channel < 4; channel++) begin
      channel_reset(channel, channel_minimum(channel));
      released[channel] = $realtime;
      refreshes[channel] = refresh_epoch[channel];
    end
    seen = 0;
    start = core_cycle;
    while (seen != 4'hF && core_cycle - start < 2000) begin
      @(posedge core_clk);
      for (int channel = 0; channel < 4; channel++)
        if (!seen[channel] && refresh_epoch[channel] != refreshes[channel]) begin
          realtime taken;
          seen[channel] = 1;
          taken = $realtime - released[channel];
          if (taken < (phase[channel] - 2) * channel_period[channel])
            fail($sformatf("ch%0d refreshed %0.3f ns after its reset, REF_PHASE is %0d", channel, taken, phase[channel]));
        end
    end
    if (seen != 4'hF)
      fail($sformatf("channels %b not refreshed within 2000 cycles of their resets", ~seen));
    wait_up(4'hF);
  endtask

  // DFI write data at the least write latencies, the next one, a mid one and the largest. One
  // MemWr to each channel, then six in a row to each channel over its bank groups, and every
  // line read back. The responder checks each half against WRLAT and against the MemWr.
  task automatic write_latencies();
    bit [7:0] latencies [5];
    latencies = '{8'd1, 8'd0, 8'd2, 8'd128, 8'd255};
    config_write(12'h108, {TIMING2_RESET[31:16], 8'd26, 8'd26});
    foreach (latencies[i]) begin
      bit [45:0] lines [$];
      config_write(12'h10C, {TIMING3_RESET[31:16], latencies[i], TIMING3_RESET[7:0]});
      cycles(500);
      note($sformatf("WRLAT %0d", latencies[i]));

      for (int channel = 0; channel < 4; channel++)
        lines.push_back(address_of(0, channel, {16'(200 + i), 2'd1, 6'(channel), 3'd2}));
      foreach (lines[k])
        void'(issue(OP_WRITE, lines[k]));
      drain();

      for (int channel = 0; channel < 4; channel++)
        for (int k = 0; k < 6; k++) begin
          lines.push_back(address_of(0, channel, {16'(220 + i), 2'd0, 6'(k), 3'(k)}));
          void'(issue(OP_WRITE, lines[lines.size() - 1]));
        end
      drain();

      foreach (lines[k])
        void'(issue(OP_READ, lines[k]));
      drain();
    end
    config_write(12'h10C, TIMING3_RESET);
    config_write(12'h108, TIMING2_RESET);
    cycles(500);
  endtask

  // Two requests to two rows of one bank in consecutive cycles, with tRCD at or above tRAS. The
  // older one's ACT must be followed by its column command before the younger one's PRE closes
  // the row. The drain limit is short because a channel that trades ACT and PRE never finishes.
  task automatic long_trcd_pair(int first_op, int second_op);
    void'(issue(first_op, address_of(0, 3, {16'h580, 2'd2, 6'd0, 3'd5})));
    void'(issue(second_op, address_of(0, 3, {16'h360, 2'd2, 6'd0, 3'd5})));
    drain(3000);
  endtask

  task automatic long_trcd();
    int rcd [6];
    int ras [6];
    rcd = '{33, 40, 64, 32, 24, 130};
    ras = '{32, 32, 32, 32, 8, 5};
    foreach (rcd[i]) begin
      config_write(12'h100, {TIMING0_RESET[31:24], 8'(ras[i]), TIMING0_RESET[15:8], 8'(rcd[i])});
      cycles(500);
      note($sformatf("tRCD %0d, tRAS %0d", rcd[i], ras[i]));
      long_trcd_pair(OP_READ, OP_READ);
      long_trcd_pair(OP_READ, OP_WRITE);
      long_trcd_pair(OP_WRITE, OP_READ);
      long_trcd_pair(OP_WRITE, OP_WRITE);
    end
    config_write(12'h100, TIMING0_RESET);
    cycles(500);
  endtask

  // Row hits to bank 3 of bank group 5 of channel 3, one MemRd offered a cycle, with two MemRd to
  // two rows of bank 2 of the same group in the stream and refresh off. The stream takes a RD
  // every tCCD_L, so the first of the two sees its RD held by tCCD_L just as tRCD lets the
  // second one's PRE go. Both must be answered while the stream goes on.
  bit hit_streaming = 0;

  task automatic long_trcd_stream();
    int rcd [4];
    int ras [4];
    rcd = '{33, 32, 36, 40};
    ras = '{32, 32, 35, 32};
    config_write(12'h110, REFRESH_RESET & ~32'h0001_0000);
    foreach (rcd[i]) begin
      stimulus_c pair [2];
      longint started;
      bit answered;
      config_write(12'h100, {TIMING0_RESET[31:24], 8'(ras[i]), TIMING0_RESET[15:8], 8'(rcd[i])});
      cycles(500);
      note($sformatf("tRCD %0d, tRAS %0d beside a row-hit stream", rcd[i], ras[i]));
      hit_streaming = 1;
      fork
        while (hit_streaming) begin
          while (request_stimulus.size() < 4)
            void'(issue(OP_READ, address_of(0, 3, {16'h100, 2'd3, 6'(random_below(64)), 3'd5})));
          @(posedge core_clk);
        end
      join_none
      cycles(300);
      pair[0] = issue(OP_READ, address_of(0, 3, {16'h580, 2'd2, 6'd0, 3'd5}));
      pair[1] = issue(OP_READ, address_of(0, 3, {16'h360, 2'd2, 6'd0, 3'd5}));
      foreach (pair[k])
        wait_accepted(pair[k], 400, "MemRd beside the row-hit stream");
      started = core_cycle;
      do begin
        @(posedge core_clk);
        answered = 1;
        foreach (pair[k])
          if (pair[k].accepted && read_by_tag.exists(pair[k].record.tag) && read_by_tag[pair[k].record.tag] == pair[k].record)
            answered = 0;
      end while (!answered && core_cycle - started < 2000);
      if (!answered)
        fail($sformatf("tRCD %0d, tRAS %0d: two MemRd to bank 2 still without DRS %0d cycles into a row-hit stream to bank 3",
                       rcd[i], ras[i], core_cycle - started));
      hit_streaming = 0;
      drain();
    end
    config_write(12'h100, TIMING0_RESET);
    config_write(12'h110, REFRESH_RESET);
    cycles(500);
  endtask

`include "tb_tests_boundary.svh"

  // watchdog
  always @(posedge core_clk)
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, core_cycle));
      report_outstanding();
      $display("BENCH FAIL: watchdog");
      $finish;
    end

  initial begin
    int unsigned name_hash;
    name_hash = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + test_name[i];
    random_seed(seed ^ name_hash);
    note($sformatf("tracker depth %0d", TRACKER_SLOTS));
    if (TRACKER_SLOTS < 16 || TRACKER_SLOTS > 48)
      fail($sformatf("bench: tracker depth %0d is outside 16 to 48", TRACKER_SLOTS));
    // About twice each run's length, so a hang ends soon
    case (test_name)
      "errors":        watchdog_cycles = 20000;
      "backpressure":  watchdog_cycles = 100000;
      "config":        watchdog_cycles = 60000;
      "remap":         watchdog_cycles = 25000;
      "writes":        watchdog_cycles = 25000;
      "reset_channel": watchdog_cycles = 25000;
      "reset_core":    watchdog_cycles = 100000;
      "boundary_reset": watchdog_cycles = 100000;
      "boundary_drift": watchdog_cycles = 60000;
      default:         watchdog_cycles = 40000;
    endcase
    power_on();
    case (test_name)
      "workload", "writes", "mixed", "remap", "spec", "errors", "backpressure", "reset_channel", "reset_core",
      "reset_all", "config", "order", "boundary_reset", "boundary_hold", "boundary_drift", "boundary_gates":
        powered = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // One process for each run. Verilator inlines every task that a process calls, and a single
  // process holding every run took the C++ compiler 11 to 15 minutes at -O1.
`define BENCH_RUN(NAME) \
  initial begin \
    wait (powered); \
    if (test_name == `"NAME`") begin \
      run_``NAME(); \
      finish_run(); \
    end \
  end

  `BENCH_RUN(workload)
  `BENCH_RUN(writes)
  `BENCH_RUN(mixed)
  `BENCH_RUN(remap)
  `BENCH_RUN(spec)
  `BENCH_RUN(errors)
  `BENCH_RUN(backpressure)
  `BENCH_RUN(reset_channel)
  `BENCH_RUN(reset_core)
  `BENCH_RUN(reset_all)
  `BENCH_RUN(config)
  `BENCH_RUN(order)
  `BENCH_RUN(boundary_reset)
  `BENCH_RUN(boundary_hold)
  `BENCH_RUN(boundary_drift)
  `BENCH_RUN(boundary_gates)

`undef BENCH_RUN

endmodule
