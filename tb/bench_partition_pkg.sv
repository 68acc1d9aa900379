`timescale 1ns/1ps

// Channel clock offsets, PHY read latency and the counts of the partition boundary probes.
package bench_partition_pkg;
  import bench_model_pkg::*;

  localparam int LINK_REQUEST = 0;
  localparam int LINK_TRANSLATION = 1;
  localparam int LINK_WRITE_DATA = 2;

  // channel clocks
  // The generator adds this half period to an exact edge time and waits for the difference,
  // so an offset far below the 1 ps grid still walks the phase at the right rate.
  real clock_half [4] = '{0.5, 0.5, 0.5, 0.5};

  function automatic void set_channel_ratio(int channel, real ratio);
    clock_half[channel] = 0.5 * core_period * ratio;
    channel_period[channel] = 2.0 * clock_half[channel];
  endfunction

  // PHY read latency in channel cycles, and what each channel adds to it
  int read_latency = 18;
  int read_latency_extra [4] = '{0, 0, 0, 0};

  // Set by the probe bench. The boundary runs need it, and the other runs only report
  // the probe counts when it is there.
  bit probes_attached = 0;

  // requests as the host accepts them, for the translation bound
  request_c accepted_log [$];

  function automatic void partition_request_seen(request_c record);
    if (probes_attached && record != null)
      accepted_log.push_back(record);
  endfunction

  // translation bound
  int unsigned bound_checked = 0;
  int unsigned bound_skipped = 0;
  real         bound_worst = 0;
  real         bound_best = 1.0e9;

  // crossing probes, per channel and link
  int unsigned pushes [4][3];
  int unsigned closed_drops [4][3];
  int unsigned down_cycles [4][3];
  int unsigned settled_checks [4][3];
  int unsigned drained_checks [4][3];
  int unsigned most_held [4][3];

  // regional clock gates, filled by the gate probes while a watch is on: the longest run of
  // free-running cycles without a gated edge
  localparam int GATE_COUNT = 26;
  bit          gate_watch = 0;
  int unsigned gate_closed_most [string];

  function automatic string link_name(int link);
    case (link)
      LINK_REQUEST:     return "request";
      LINK_TRANSLATION: return "translation";
      default:          return "write-data";
    endcase
  endfunction

  task automatic partition_report();
    note($sformatf("translation bound: %0d uncontended requests checked (%0.3f to %0.3f ns), %0d others not counted",
                   bound_checked, bound_checked != 0 ? bound_best : 0.0, bound_worst, bound_skipped));
    for (int channel = 0; channel < 4; channel++)
      for (int link = 0; link < 3; link++)
        note($sformatf("ch%0d %s link: %0d writes, at most %0d held, %0d dropped at a closed crossing, %0d cycles with ch_up low, %0d settled and %0d drained idle checks",
                       channel, link_name(link), pushes[channel][link], most_held[channel][link], closed_drops[channel][link],
                       down_cycles[channel][link], settled_checks[channel][link], drained_checks[channel][link]));
  endtask

  // Called at the end of every run, ahead of the verdict.
  task automatic partition_verdict(string test);
    if (!probes_attached) begin
      if (test.substr(0, 8) == "boundary_")
        fail($sformatf("run %s needs the partition probes of the boundary bench", test));
      return;
    end
    partition_report();

    // Only these runs send requests through a quiet pipeline. The others keep the port busy, and
    // report their count.
    if (bound_checked == 0 && (test.substr(0, 8) == "boundary_" || test == "spec" || test == "order" || test == "remap" ||
                               test == "backpressure"))
      fail("translation bound: no uncontended request in this run");
  endtask

endpackage
