Run p14: the partition with the command kinds in flops
======================================================

Run p14 lays out ``mc_channel`` on the partition RTL of a6d3dff, which is
that of main: the picker's second stage reads whether the command register
holds a column command or an ACT from flops loaded with it, and the core is
sized with a floorplan growth of 1.14 (122.04 x 134.46 um). Placement, the
tree, the global routes and the detailed route ran on a6d3dff. The repair
stage on the routed database stopped twice on a crash and was made to work
by commit 4e75f36. The final layout of the record is p14b, the repair stage
of 69a9199 on p14's routed database, with a hold margin on the input ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - p13
     - p14
   * - core
     - 122.85 x 135.27 um
     - 122.04 x 134.46 um
   * - placed, func and shift, SS, ideal clocks
     - +21.6 ps, +436.4 ps
     - +21.6 ps, +407.7 ps (82 SLVT cells)
   * - after the tree, setup and hold
     - +11.1 ps, +5.0 ps (2,096 hold buffers)
     - +10.8 ps, +5.0 ps (1,791 hold buffers)
   * - global routes, before and after repair
     - -42.9 and -8.3 ps
     - -47.3 and -4.8 ps setup, -8.0 ps hold (119 hold buffers), no
       overflow
   * - detailed route, eight threads
     - 0 violations after the eighth pass, 27 minutes
     - 26,571, 4,676, 3,580, 377, 82, 26, 7, 2, 2, 0 violations, 31 minutes
   * - routed (flow's extraction, SS and FF)
     - -35.1 ps
     - -24.0 ps setup, -9.7 ps hold
   * - repair stage, in its view
     - +5.4 ps
     - +6.4 ps setup (23 cells resized), +5.0 ps hold
   * - final, flow's extraction
     - -32.0 ps, +5.3 ps
     - +0.6 ps, +7.0 ps (p14); +0.2 ps, +7.0 ps (p14b)
   * - cells, utilization
     - 66,952, 61.8%
     - 67,577, 62.6% (p14); 68,398, 63.0% (p14b)

The repair stage's crash
------------------------

On the extraction alone, and again with placement estimates under it, the
setup repair stopped in its first cell swap:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -24.023 | -2682.1 | -99.7 | 21 | u_picker.cmd_row\[4\]$_SDFF_PP0_/D
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

An OpenROAD session that read the same database and swapped inverters from a script, after
each of the stage's steps up to ``repair_design``, did not crash, so the
callback comes up inside ``repair_timing`` with nets that the global router
has not loaded. With ``global_route -start_incremental`` ahead of the
repair, a trial session repaired to +6.4 ps without a crash. The stage now
does that where ``eco_incremental`` is set (the partition) and ends with
``global_route -end_incremental`` in place of its own global route of the
changed nets. p14's repair then resized 23 cells, added 54 hold buffers and
routed 161 nets again (22 violations after the first pass, 0 after the
third). The top keeps its own global route of the changed nets.

Unlike p13's, this repair lasted: +6.4 ps in the repair's view became
+0.6 ps final, where p13's +5.4 ps became -32.0 ps. The setup misses of p14
were 21 endpoints within 24 ps, spread over the picker's command registers,
and the column and ACT flops of a6d3dff had shortened the stage that p13's
repair could not.

Hold at the input ports
-----------------------

p14's whole signoff run (on 1c5903f, whose partition files are those of
main at the time) passed setup at every corner (+0.6 ps at SS) and
electrical, but missed hold on input paths:

.. code-block:: text

   OPEN  slack        32 of 36 items passed, 302 s
           fail hold/func/SS: -0.007238 ns (at least 0), req_slot[0] to u_core_port.req_in_data[33]$_DFFE_PP_/D; 131 of 29322 endpoints miss, by 0.3706 ns in all
           fail hold/func/TT: -0.000855 ns (at least 0), req_slot[0] to u_core_port.req_in_data[33]$_DFFE_PP_/D; 8 of 29322 endpoints miss, by 0.003808 ns in all

The flow read that path at +10.4 ps. Both sessions count the input delay
from a register near the mean ``core_clk`` arrival, but signoff picks it on
its own extraction: ``u_wd_fifo.storage[4][101]`` with an early arrival of
249.2 ps, against ``u_wd_fifo.storage[11][127]`` at 266.8 ps in the flow.
Lowering every hold margin to cover 18 ps would have touched 12,764
endpoints (the count below 20 ps on p14's final database). Only 372 of them
start at a port, so the repair stage now lowers the minimum input delays of
the partition's core and DFI inputs by 25 ps for its hold repair alone
(``eco_port_hold_margin``). Run p14b is that repair stage on p14's routed
database: 625 hold buffers, 875 cells added in all, 1,803 nets routed again
(2,501 violations after the first pass, 0 after the seventh), final +0.2 ps
setup and +7.0 ps hold in the flow's view.

Signoff and own checks
----------------------

The whole signoff run on p14b's database (``signoff run
signoff/mc_channel.toml -j 8 --record``, commit a478d14) ends in SIGNOFF
PASS with 26 checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 588 s
   PASS  electrical   13 of 13 items passed, 585 s
   PASS  mutants      2 of 2 items passed, 1530 s
   SIGNOFF PASS mc_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift setup
   * - SS
     - +0.2 ps
     - +7.0 ps
     - +113.1 ps
   * - TT
     - +177.2 ps
     - +7.4 ps
     - +363.9 ps
   * - FF
     - +254.4 ps
     - +4.9 ps
     - +498.9 ps

The mutants check catches 26 of 30 over all modules and 19 of 20 in control
logic, with the three steps that ``order`` gained for the survivors 23, 94
and 103 of this draw (``doc/testbench.rst``, partition mutants). The run
before those steps and before the pending rows were removed, on 69a9199,
measured the same slack and caught 25 of 30. The own target checks pass
(``make checks-mc_channel``: utilization 63.0% against 62%, ``core_clk``
insertion 312.1 ps and skew 54.3 ps, ``ch_clk`` 352.7 ps and 34.5 ps), and
scan shift passes on both chains (``make sim-scan-mc_channel``).

The setup slack at SS is a fraction of a picosecond. The worst paths are
still the picker's second stage, so a partition with any more logic there
will need another look at that stage.
