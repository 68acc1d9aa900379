Run p12: the partition with its scan_en paths bounded
=====================================================

Run p12 lays out ``mc_channel`` again on commit e3f08cd. Its partition RTL,
constraints and flow are those of main at a4cfa13 (the later commits change
top-only RTL, the bench and documents), so ``make`` on main rebuilds this
partition. Against run p11 the flow now bounds the paths from ``scan_en`` to
5 ns in placement and every repair stage (``set_max_delay 5000 -from
scan_en``, hold still cut), where p11's flow took their setup out and left a
buffer chain of about 8 ns on ``scan_en``, which the shift constraints that
time ``scan_en`` as an input missed by 330.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - p11
     - p12
   * - cells synthesized
     - 61,256
     - 61,256
   * - placed, func and shift, SS, ideal clocks
     - +11.8 ps, +384.5 ps
     - +21.9 ps, +478.1 ps
   * - after the tree, setup and hold
     - +11.8 ps, +4.5 ps (2,196 hold buffers)
     - -1.1 ps, +5.0 ps (2,080 hold buffers)
   * - global routes, before and after repair
     - +0.3 ps, +2.0 ps after repair
     - -47.3 and +5.6 ps setup, -8.5 and +1.3 ps hold (346 hold buffers),
       no overflow
   * - detailed route, eight threads
     - 0 violations after seven passes, 61 minutes
     - 31,229, 4,421, 3,353, 145, 1, then 0 violations, 65 minutes
   * - routed, then the repair stage (flow's extraction at SS)
     - -25.4 ps, -8.9 ps; then +7.9 ps, +5.0 ps
     - -14.9 ps, -1.5 ps; then +7.3 ps, +5.0 ps (132 hold buffers, 23 slew
       pins mended by 3 buffers); route of the changed nets restarted twice
       on DRT-1231, then 582, 62, 23, 0 violations
   * - final, flow's extraction at SS
     - +5.0 ps, +5.4 ps
     - +6.1 ps, +5.7 ps
   * - cells routed, utilization
     - 76,156, 62.3%
     - 76,176, 62.4%

The repair stage's route stopped twice on a pin without an access point, on
nets that the stage had not changed, and each time went on with those nets'
wires removed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core_port.wd_in_data\[125\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_tracker.g_row\[3\].g_col\[13\].g_pair.first$_SDFFE_PP1P_/SI does not have access point

The whole flow took 191 minutes beside other runs: 20 at the tree, 65
in detailed routing and 84 in the repair stage (two restarts).

Own checks
----------

.. code-block:: text

   checks/level_targets.tcl on the routed p12 (flow's SPEF)
   pass  SLVT 1018 of 76176 cells (1.3%, limit 28%)
   pass  utilization 62.4% (12444 um2 of cells on 19958 um2 of core outside macros), target 62.0%
   pass  16986 of 18468 flops behind a regional gate (92.0%, limit 85%)
   pass  core_clk insertion delay 322.3 ps at u_core_port.wd_in_data[167]$_DFFE_PP_/CLK (limit 595 ps, 5657 flops)
   pass  core_clk skew 40.2 ps, u_token_fifo.wr_ptr_gray[0]$_SDFFE_PP0P_/CLK at 282.2 ps to u_core_port.wd_in_data[167]$_DFFE_PP_/CLK (limit 80 ps)
   pass  ch_clk insertion delay 354.0 ps at u_rd_fifo.storage[30][172]$_DFFE_PP_/CLK (limit 595 ps, 12811 flops)
   pass  ch_clk skew 43.5 ps, u_rd_fifo.storage[29][22]$_DFFE_PP_/CLK at 310.5 ps to u_rd_fifo.storage[30][172]$_DFFE_PP_/CLK (limit 80 ps)
   pass  ch_clk trunk spread 9.2 ps over 3 gates (limit 30 ps)
   pass  core_clk trunk spread 1.4 ps over 2 gates (limit 30 ps)
   mc_channel targets: all passed

The scan shift simulation of the routed netlist (``make
sim-scan-mc_channel``) passes on both chains (5,561 and 12,723 flops), and
the hand-off views of the partition (``make build/views/mc_channel/MANIFEST.txt``)
are written and read back.

Sign-off
--------

The whole run (``signoff run signoff/mc_channel.toml -j 8 --record``, 56
minutes beside the top's flow) was made on commit a4cfa13, whose
``signoff/pending`` still held the row ``mc_channel:slack`` for p11's shift
setup miss:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 658 s
         fail pending/*: nothing fails under the pending row mc_channel:slack: remove the row
   SIGNOFF FAIL mc_channel (not signed off): 25 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every other check passed (lock, design, size, structure, crossings,
placement, lvs, equiv, electrical, parasitics, corners, grid, coverage,
power, bench, routing, exceptions, clocks, constrained, sdc, drc, ir,
gatesim, mutants, rtl). The row is removed in commit cf30930. Worst slacks
from the run's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF
     - Hold SS, TT, FF
   * - func
     - +6.1, +183.8, +252.5 ps
     - +5.0, +3.9, +3.9 ps
   * - shift
     - +174.1, +401.8, +523.4 ps
     - +5.0, +3.9, +3.9 ps

With the row removed, the whole run was repeated on commit b487333
(``signoff run signoff/mc_channel.toml -j 4 --record``, 108 minutes beside
the top's flow):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2050 s
   SIGNOFF PASS mc_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
