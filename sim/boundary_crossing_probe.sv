`timescale 1ns/1ps

// One core-to-channel crossing of a partition, seen at the top's pins and inside the partition.
module boundary_crossing_probe #(
  parameter int CHANNEL = 0,
  parameter int LINK = 0,
  parameter int DEPTH = 8,
  parameter int PTR_BITS = 4
) (
  input logic                core_clk,

  // top
  input logic                top_reset,
  input logic                flush,
  input logic                ch_up_seen,
  input logic                pin_valid,
  input logic                ready_seen,

  // partition core side
  input logic                ch_up,
  input logic                gate_enable,
  input logic                pending,
  input logic                ready,
  input logic [PTR_BITS-1:0] used,
  input logic                open,
  input logic                room,
  input logic [PTR_BITS-1:0] write_pointer,
  input logic [PTR_BITS-1:0] read_pointer
);
  import bench_model_pkg::*;
  import bench_partition_pkg::*;

  localparam int IDLE_CYCLES = 16;

  longint cycle = 0;
  longint last_transfer = -1000;
  longint read_moved = -1000;
  longint up_since = -1;
  longint flush_at = -1000;
  longint reset_at = -1000;
  int     gated_edges = 0;
  logic [PTR_BITS-1:0] read_before = 0;
  longint drop_at [$];

  function automatic string where();
    return $sformatf("ch%0d %s crossing", CHANNEL, link_name(LINK));
  endfunction

  // Values are taken at the core edge, before it acts: the input register's word is written by
  // the gated edge of this same edge, and a pointer move shows in used two gated edges later.
  always @(posedge core_clk) begin
    int occupancy;
    int counted;
    int free;
    int in_flight;
    cycle++;
    occupancy = int'(PTR_BITS'(write_pointer - read_pointer));
    counted = int'(used);
    if (flush)
      flush_at = cycle;
    if (top_reset)
      reset_at = cycle;

    // a valid is the top's offer ANDed with its copy of ready, and nothing goes to a channel that
    // the top sees down
    if (pin_valid && !ready_seen)
      fail($sformatf("%s: valid on the pins while the top's copy of ready is 0", where()));
    if (!top_reset && !ch_up_seen) begin
      down_cycles[CHANNEL][LINK]++;
      if (pin_valid)
        fail($sformatf("%s: valid on the pins while the top's copy of ch_up is 0", where()));
    end

    // The word in the input register goes into the FIFO at this edge. A write side that refuses it
    // while open is full, and one that a reset is closing has already left its open state.
    if (pending) begin
      if (!gate_enable)
        fail($sformatf("%s: a transfer meets a closed core-side gate", where()));
      else if (room) begin
        pushes[CHANNEL][LINK]++;
        if (occupancy >= DEPTH)
          fail($sformatf("%s written while full (%0d of %0d entries)", where(), occupancy, DEPTH));
      end
      else if (open)
        fail($sformatf("%s: a transfer reaches a full FIFO (%0d entries, %0d counted)", where(), occupancy, counted));
      else begin
        closed_drops[CHANNEL][LINK]++;
        drop_at.push_back(cycle);
      end
    end

    // A transfer dropped at a closed crossing belongs to a request that the top must flush.
    while (drop_at.size() != 0 && cycle >= drop_at[0] + 16) begin
      if (flush_at < drop_at[0] - 4 && reset_at < drop_at[0] - 4)
        fail($sformatf("%s: a transfer dropped at a closed crossing %0d cycles ago, and neither a flush nor a core reset followed",
                       where(), cycle - drop_at[0]));
      void'(drop_at.pop_front());
    end

    // idle checks
    if (pin_valid || pending)
      last_transfer = cycle;
    if (read_pointer != read_before) begin
      read_moved = cycle;
      gated_edges = 0;
    end
    else if (gate_enable)
      gated_edges++;
    read_before = read_pointer;
    if (!ch_up || !open || top_reset)
      up_since = -1;
    else if (up_since < 0)
      up_since = cycle;

    if (up_since >= 0 && cycle - up_since >= 4) begin
      if (counted < occupancy)
        fail($sformatf("%s: %0d entries counted against %0d held", where(), counted, occupancy));
      if (!ready && !gate_enable)
        fail($sformatf("%s: ready is 0 while the core-side gate is closed", where()));
      if (occupancy > most_held[CHANNEL][LINK])
        most_held[CHANNEL][LINK] = occupancy;
    end

    if (up_since >= 0 && cycle - up_since >= IDLE_CYCLES && cycle - last_transfer >= IDLE_CYCLES) begin
      if (occupancy == 0) begin
        drained_checks[CHANNEL][LINK]++;
        if (!ready || !ready_seen)
          fail($sformatf("%s drained and idle, but ready is %b and the top's copy %b", where(), ready, ready_seen));
      end

      // settled: the synchroniser has had two gated edges since the read pointer last moved
      if (gated_edges >= 3 && cycle - read_moved >= 4) begin
        settled_checks[CHANNEL][LINK]++;
        free = DEPTH - counted - int'(pending);
        in_flight = int'(pin_valid) + int'(pending);
        if (free + occupancy + in_flight != DEPTH)
          fail($sformatf("%s idle: %0d free as counted, %0d held and %0d in flight against a depth of %0d",
                         where(), free, occupancy, in_flight, DEPTH));
      end
    end
  end

endmodule
