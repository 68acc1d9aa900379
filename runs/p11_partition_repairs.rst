Run p11: the partition on the repaired RTL
==========================================

Run p11 lays out ``mc_channel`` again on the RTL with the repairs of run b5:
the read-data crossing is 32 deep, the DFI port presents write data at WR
plus WRLAT for every WRLAT, a PRE waits for tRCD, and the channel state
crosses as Gray-coded register bits. The flow scripts are those of p10, and
the shift constraints now hold SE of the scan flops at 1 instead of
``scan_en``. The run used commit 125b17d, whose partition RTL equals that of
dbe9039 but for a comment in ``mc_refresh.v``.

The crossing adds 16 words of 263 bits, so the synthesized netlist grew from
50,611 to 61,256 cells (9,413 um2, 57% of it in flops), and the core, sized
as before for 62% after a growth of 1.15, went from 129.71 x 123.39 um to
145.15 x 137.97 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - p10
     - p11
   * - cells synthesized
     - 50,611
     - 61,256
   * - placed, func and shift, SS, ideal clocks
     - +17.7 ps, +448.4 ps
     - +11.8 ps, +384.5 ps
   * - after the tree, setup and hold
     - +10.9 ps, +5.0 ps
     - +11.8 ps, +4.5 ps (2,196 hold buffers)
   * - global routes, after repair
     - +4.5 ps, +1.5 ps
     - +0.3 ps, +2.0 ps (157 hold buffers), no overflow
   * - detailed route, eight threads
     - 0 violations after seven passes, 59 minutes
     - 22,171, 3,696, 2,764, 92, 2, 1, then 0 after seven passes, 61 minutes
   * - routed, flow's extraction at SS
     - -28.6 ps setup, +1.0 ps hold
     - -25.4 ps setup, -8.9 ps hold
   * - repair stage on the routed database
     - +0.6 ps setup, +5.3 ps hold
     - +7.9 ps setup, +5.0 ps hold (177 hold buffers, 5 buffers on 3 nets),
       route 557, 24, then 0 violations after one DRT-1231 restart
   * - final, flow's extraction at SS
     - +0.6 ps, +5.3 ps
     - +5.0 ps, +5.4 ps
   * - cells routed, utilization
     - 62,330, 61.8%
     - 76,156, 62.3%

The repair stage's route stopped once on a pin without an access point and
was run again with those nets' wires removed, as the stage does:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rd_fifo.storage\[0\]\[233\]$_DFFE_PP_/D does not have access point

The whole flow took 142 minutes, 61 of them in detailed routing and 46 in
the repair stage.

Own checks
----------

.. code-block:: text

   checks/level_targets.tcl on the routed p11 (flow's SPEF)
   pass  SLVT 996 of 76156 cells (1.3%, limit 28%)
   pass  utilization 62.3% (12443 um2 of cells on 19958 um2 of core outside macros), target 62.0%
   pass  16986 of 18468 flops behind a regional gate (92.0%, limit 85%)
   pass  core_clk insertion delay 307.2 ps at u_cpl_fifo.rd_ptr_bin[0]$_SDFFE_PP0P_/CLK (limit 595 ps, 5657 flops)
   pass  core_clk skew 38.0 ps, u_wd_fifo.storage[2][28]$_DFFE_PP_/CLK at 269.2 ps to u_cpl_fifo.rd_ptr_bin[0]$_SDFFE_PP0P_/CLK (limit 80 ps)
   pass  ch_clk insertion delay 355.9 ps at u_rd_fifo.storage[30][76]$_DFFE_PP_/CLK (limit 595 ps, 12811 flops)
   pass  ch_clk skew 45.3 ps, u_wd_fifo.rd_data_q[67]$_DFFE_PP_/CLK at 310.6 ps to u_rd_fifo.storage[30][76]$_DFFE_PP_/CLK (limit 80 ps)
   pass  ch_clk trunk spread 4.9 ps over 3 gates (limit 30 ps)
   pass  core_clk trunk spread 0.0 ps over 2 gates (limit 30 ps)
   mc_channel targets: all passed

The scan shift simulation of the routed netlist (``make sim-scan-mc_channel``)
passes on both chains (5,561 and 12,723 flops). With ``scan_en`` moved by
0.1 ns between two clock edges during the shift, in a copy of the bench on
p11's database after the tree, the chains still passed and the run ended in
SCAN FAIL on the new check that ``scan_en`` stays 1 while the chains shift.

Sign-off
--------

The whole run (``signoff run signoff/mc_channel.toml -j 8 --record``, 60
minutes beside other runs) was made on commit dbe9039, whose shift
constraints still held a false path from ``scan_en``. It passed 25 checks
and failed one:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  crossings    9 of 9 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  constrained  17 of 19 items passed
         fail crossings/shift: core_clk to ch_clk: no bound on the paths to _61373_/SE, _61373__clone1/SE and 1316 more; ...
         fail inputs: 1 inputs are cut in every mode (give an asynchronous one a set_max_delay): scan_en
   SIGNOFF FAIL mc_channel (not signed off): 25 passed; failed: constrained

Its worst slacks, from the timing reports of the run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +5.0 ps (``u_tracker.queue_count[2]``)
     - +13.4 ps
   * - func, TT
     - +262.2 ps
     - +9.4 ps
   * - func, FF
     - +314.9 ps
     - +5.0 ps (SI of ``u_dfi_port.return_line[4][0]``)
   * - shift, SS to FF
     - +188.5 ps (a bounded configuration path)
     - +5.0 ps at FF

The shift hold figures now cover every scan flop. The crossing waivers for the
Gray-coded channel state passed. The constrained check is answered by the
shift constraints of commit 5af39c4, which time ``scan_en`` as an input. On
p11 they give a shift setup miss, read with sta on the final netlist and
SPEF at SS:

.. code-block:: text

   _83178__clone6/SE (ICGx5_ASAP7_75t_L) 10153.19 10483.53 -330.34 (VIOLATED)

because the flow took ``scan_en``'s setup out of placement and repair and
left a buffer chain of about 8 ns on it. The flow now bounds those paths to
5 ns, so the partition has to be laid out again before it can pass.

Not run on p11: flat timing with the top (the top has not been laid out on
this RTL) and the hand-off views (``make views``).

A run of the partition on commit e3f08cd, whose flow bounds the paths from
``scan_en`` to 5 ns, was taken to its tree (-1.1 ps setup, +5.0 ps hold
after the tree). Under the current shift constraints its ``scan_en`` paths
then meet shift setup by 2,083.6 ps at SS (placement parasitics), against the
330.3 ps miss of p11's routed netlist. It was not routed.
