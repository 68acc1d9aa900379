Run p9: the partition with every crossing register timed
========================================================

Run p9 is run p8's flow on commit 91f400e, whose read-data and completion
crossings load their output registers in every cycle instead of behind a
clock gate whose enable synthesis left tied high (run p8, Sign-off). The
scripts are those of commit 5ead75d, the same stages as p8's last pass:
no core-side fence, own trees with SLVT buffers and the core gate split in
two, a hold margin of 5 ps at the tree. It ran beside a CI run and a whole
sign-off run of p8, so its stage times are longer than p8's.

.. list-table::
   :header-rows: 1

   * - Figure
     - p8
     - p9
   * - cells synthesized, clock gates from synthesis
     - 50,643, 186
     - 50,611, 184
   * - core
     - 135.27 x 128.52 um
     - 135.22 x 128.52 um
   * - placed, func and shift, SS, ideal clocks
     - +19.7 ps and +436.5 ps, 52%
     - +27.2 ps and +478.9 ps, 52%
   * - ``core_clk`` and ``ch_clk`` pin to flops after the tree (estimate)
     - 293.6 to 312.8 ps, 311.7 to 333.9 ps
     - 297.3 to 318.8 ps, 320.9 to 343.5 ps
   * - after the tree (estimate)
     - +12.1 ps setup, +5.0 ps hold, 56%
     - +10.4 ps setup, +5.0 ps hold, 57%
   * - hold buffers at the tree, on the global routes, on the routed database
     - 2,384, 46, 80
     - 2,527, 74, 51
   * - global routes
     - 2 extra iterations, -25.3 ps before repair
     - 1 extra iteration, -38.5 ps before repair, +4.3 ps setup and +2.5 ps
       hold after it
   * - detailed route, eight threads
     - 0 violations after seven passes
     - 23,487, 3,473, 2,234, 56, 3, 3, then 0 after seven passes
   * - routed, flow's extraction at SS
     - -20.8 ps setup (TNS -82.9 ps), +1.6 ps hold
     - -12.9 ps setup (TNS -55.3 ps), +0.3 ps hold
   * - repair stage on the routed database
     - 82 cells, 163 nets routed again, hold +5.0 ps
     - 86 slew fixes and 51 hold buffers (57 cells), 112 nets routed
       again to 0 violations, hold +5.0 ps, setup -12.4 ps (final report)

Own checks
----------

.. code-block:: text

   checks/level_targets.tcl on the routed p9 (flow's SPEF)
   pass  SLVT 1027 of 62916 cells (1.6%, limit 28%)
   FAIL  utilization 57.3% (9950 um2 of cells on 17378 um2 of core outside macros), target 62.0%
   pass  12716 of 14194 flops behind a regional gate (89.6%, limit 85%)
   pass  core_clk insertion delay 322.0 ps at u_wd_fifo.storage[6][219]$_DFFE_PP_/CLK (limit 595 ps, 5651 flops)
   pass  core_clk skew 33.8 ps, u_rd_fifo.rd_data_q[226]$_DFF_P_/CLK at 288.1 ps to u_wd_fifo.storage[6][219]$_DFFE_PP_/CLK (limit 80 ps)
   pass  ch_clk insertion delay 347.9 ps at u_rd_fifo.storage[1][257]$_DFFE_PP_/CLK (limit 595 ps, 8543 flops)
   pass  ch_clk skew 35.7 ps, u_dfi_port.dfi_wrdata[118]$_DFFE_PP_/CLK at 312.2 ps to u_rd_fifo.storage[1][257]$_DFFE_PP_/CLK (limit 80 ps)
   pass  ch_clk trunk spread 3.0 ps over 3 gates (limit 30 ps)
   pass  core_clk trunk spread 0.5 ps over 2 gates (limit 30 ps)

The ``core_clk`` registers of the two crossings now have a clock arrival,
so the skew is measured, and every clock target of the partition passes.
The utilization stays a miss from below, as in p8.

Sign-off
--------

The whole run on p9 (``signoff run signoff/mc_channel.toml -j 12 --record``,
commit 5ead75d, 59 minutes) ended in SIGNOFF FAIL with 24 checks passing,
clocks, electrical, IR drop, power, mutants, gatesim (24 of 24), routing,
DRC and LVS among them. Its slack check leaves one miss, at SS only, on
seven endpoints in the picker, and hold passes at every corner:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1415 s
           fail setup/func/SS: -0.012404 ns (at least 0), u_picker.cmd_bg[2]$_SDFF_PP0_/QN to u_picker.cmd_row[0]$_SDFF_PP0_/D; 7 of 29289 endpoints miss, by 0.04889 ns in all
   PASS  electrical   13 of 13 items passed, 1410 s
   FAIL  crossings    6 of 7 items passed, 991 s
           fail synchroniser/u_cfg.ack: u_cpl_fifo.rd_ptr_bin[3], u_rd_fifo.rd_ptr_bin[4]: matches no crossing that an earlier entry has not taken

The crossings failure is in our configuration: synthesis used to merge the
top bit of the read-data and completion pointers' Gray and binary copies,
and the configuration named that bit by its binary name. With 91f400e the
two copies stay apart, so the names matched nothing. Without them (commit
62e0e11) the check alone passes on the same database:

.. code-block:: text

   signoff run signoff/mc_channel.toml --only lock,crossings -j 2
   PASS  crossings    7 of 7 items passed, 120 s

The setup miss is the picker's command row, the path that p7 missed by
139.1 ps, now 12.4 ps short at SS. Setup repair on the routed database is
the next step, since the repair stage repairs hold and slew only. The
pictures of the partition in ``runs/`` (placed, by unit, clock trunks and
routed) are p9's.
