`timescale 1ns/1ps

// Traffic queues between the test sequences and the host driver.
package bench_stimulus_pkg;
  import bench_model_pkg::*;
  import bench_partition_pkg::*;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALLS = 2;
  localparam int SINK_NEVER = 3;

  class stimulus_c;
    int           op;
    bit [45:0]    address;
    bit [15:0]    tag;
    logic [511:0] data;
    int           lag;
    int           gap_after;
    bit [63:0]    update_word;
    longint       not_before;
    bit           accepted;
    longint       accepted_cycle;
    request_c     record;

    function new();
      op = 0;
      address = 0;
      tag = 0;
      data = 0;
      lag = 0;
      gap_after = 0;
      update_word = 0;
      not_before = 0;
      accepted = 0;
      accepted_cycle = 0;
      record = null;
    endfunction
  endclass

  stimulus_c request_stimulus [$];
  stimulus_c beat_stimulus [$];
  stimulus_c update_stimulus [$];

  bit  request_hold = 0;
  bit  idle_noise = 1;
  int  drs_mode = SINK_ALWAYS;
  int  drs_stall_period = 1;
  int  drs_stall_length = 0;
  int  ndr_mode = SINK_ALWAYS;
  int  ndr_stall_period = 1;
  int  ndr_stall_length = 0;
  int  beat_lag_limit = 0;
  bit  beats_withheld = 0;

  longint unsigned drs_bytes = 0;
  longint first_drs_cycle = -1;
  longint unsigned request_accepted_count = 0;
  longint unsigned beat_accepted_count = 0;

  // tags
  bit          tag_busy [int];
  int unsigned tag_counter = 1;

  function automatic bit [15:0] tag_take();
    bit [15:0] tag;
    do begin
      tag = 16'(tag_counter * 40503);
      tag_counter++;
    end while (tag_busy.exists(tag));
    tag_busy[tag] = 1;
    return tag;
  endfunction

  function automatic void tag_release(bit [15:0] tag);
    if (tag_busy.exists(tag))
      tag_busy.delete(tag);
  endfunction

  function automatic void stimulus_accepted(stimulus_c item);
    partition_request_seen(item.record);
    if (item.op == OP_SPEC || item.op == OP_RESERVED)
      tag_release(item.tag);
  endfunction

  function automatic bit beat_release(stimulus_c item);
    if (beats_withheld)
      return 0;
    if (item.lag < 0)
      return 1;
    return item.accepted && core_cycle >= item.accepted_cycle + item.lag;
  endfunction

  function automatic void stimulus_reset();
    request_stimulus.delete();
    beat_stimulus.delete();
    update_stimulus.delete();
    tag_busy.delete();
  endfunction

  function automatic stimulus_c issue(int op, bit [45:0] address, int lag = 0, int gap_after = 0);
    stimulus_c item;
    item = new();
    item.op = op;
    item.address = address;
    item.tag = tag_take();
    item.lag = lag;
    item.gap_after = gap_after;
    if (op == OP_WRITE) begin
      item.data = random_line();
      beat_stimulus.push_back(item);
    end
    request_stimulus.push_back(item);
    return item;
  endfunction

  function automatic stimulus_c issue_update(bit [1:0] channel, bit [20:0] page, bit valid, bit [2:0] way, bit [20:0] spare,
                                             longint not_before = 0);
    stimulus_c item;
    item = new();
    item.update_word = {16'(random32()), way, valid, channel, page, spare};
    item.not_before = not_before;
    update_stimulus.push_back(item);
    return item;
  endfunction

  // AXI4-Lite operations
  class axil_op_c;
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        address_lag;
    bit        done;
    bit        aborted;
    bit [31:0] read_data;
    realtime   asked_at;
    longint    done_cycle;

    function new();
      write = 0;
      address = 0;
      data = 0;
      strobe = 0;
      address_lag = 0;
      done = 0;
      aborted = 0;
      read_data = 0;
      asked_at = 0;
      done_cycle = 0;
    endfunction
  endclass

  axil_op_c axil_queue [$];
  int axil_response_stall = 0;
  int axil_address_lag = 0;

  function automatic int unsigned queued();
    return request_stimulus.size() + beat_stimulus.size() + update_stimulus.size();
  endfunction

endpackage
