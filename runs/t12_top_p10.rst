Run t12: the top on the signed-off partition of run p10
=======================================================

Run t12 takes the top of the RTL of 91f400e through the flow on the views
of run p10's routed partition (``make abstract-mc_channel``, one session a
corner), with the scripts of commit 0e87f28. Its floorplan and placement are
those of run t11 on the final views: partition scan ports under each
partition's corner, a root buffer and tap on each channel clock, the whole
band between the partitions and the lowest SRAM row capped at 30% for
global placement, and clock nets above the leaves on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - t12
   * - top cells synthesized
     - 51,752
   * - die
     - 564.46 x 298.08 um (168,254 um2, goal 170,000 um2)
   * - placed, func and shift, SS, ideal clocks
     - -69.6 ps (TNS -3,076.8 ps) and +219.2 ps, 67%, 68,609 cells
   * - trunk at the top's 24 gate parts (estimate, SS)
     - 312.1 to 326.2 ps (spread 14.1 ps)
   * - trunk at the partitions' ``core_clk`` pins
     - 270.1 to 289.2 ps (their gates 42 ps later)
   * - top ``core_clk`` flops after the tree
     - 540.8 to 631.8 ps; ``cfg_clk`` flops 575.8 to 601.0 ps
   * - hold endpoints before repair, hold buffers at the tree
     - 9,962, 17,826 (at the default allowance the repair stopped at 16,169)
   * - after the tree (estimate, SS)
     - -316.0 ps setup (TNS -21,940 ps), -50.3 ps hold, 68%

A first tree stage on this placement stopped in its hold repair
(RSZ-0060, 16,169 buffers). A second, t12b, put the SRAM clock pins three
stages ahead of their region's flops instead of one: it gave 11,098 hold
endpoints instead of 9,962 and a latest subtree of 714.0 ps instead of
621.1 ps, and was stopped. The run went on from a third tree stage with one
stage of lead and hold repair allowed 40% of the cells.

After the tree the worst setup paths end at the enables of gates from
synthesis in the port band. The worst starts at ``s2m_drs_ready`` (its
400 ps input delay counts from the mean register arrival, 625 ps), passes
an OR and an AND and reaches 16 copies of one gate over a net of 415 ps,
against an enable setup of 190 ps at the gate's clock, which arrives about
150 ps before the registers behind it.

Own checks after the tree
-------------------------

``checks/level_targets.tcl`` on ``8_cts.odb`` (placement parasitics, clock
wires estimated on M5 as the check does for every level):

.. code-block:: text

   FAIL  channel u_ch0 to u_ch1 8.00 um (limit 8 um)
   pass  24 regional gates found (24)
   pass  14189 of 14241 flops behind a regional gate (99.6%, limit 85%)
   FAIL  core_clk insertion delay 697.1 ps at g_column[3].u_read_buffer.line_tag[39][7]$_DFFE_PP_/CLK (limit 350 ps, 13625 flops)
   FAIL  core_clk skew 121.1 ps, u_pipe.s2_slot[0]$_DFFE_PP_/CLK at 576.0 ps to g_column[3].u_read_buffer.line_tag[39][7]$_DFFE_PP_/CLK (limit 80 ps)
   FAIL  cfg_clk insertion delay 630.9 ps at u_config.timing_q[1][10]$_SDFFCE_PN0P_/CLK (limit 420 ps, 615 flops)
   pass  cfg_clk skew 27.8 ps (limit 80 ps)
   FAIL  core_clk trunk spread 48.4 ps over 23 gates (limit 30 ps)

The channels measure 8.004 um: the floorplan rounded each partition's
location down to the site grid, and ``place_macro`` then rounded it up to
the 0.048 um track pitch. Commit 00bbf8b rounds to a grid that holds both,
which gives 7.668 um; t12 keeps its floorplan.

Global route
------------

The global route ended without overflow after 9 extra iterations. Before
repair the routes read -421.7 ps of setup (TNS -53,914 ps) and -76.0 ps of
hold at SS.
After repair (20% of the failing endpoints, 40 iterations) and the
incremental routes of the moved cells, the routes read -301.5 ps of setup
(TNS -13,147 ps) and -40.5 ps of hold.

The pictures ``trachyte_mc_units.png`` and ``trachyte_mc_clock.png`` are from
t12's tree database. Most of the buffer columns' logic (blue) sits north of
the upper SRAM row, in and under the port band, rather than between each
column's SRAM pairs, and the band capped at 30% between the partitions and
the lower SRAM row holds little. This is why a column's registers spread
over 150 to 400 um, and why its gates had to be split.

Detailed route
--------------

A first detailed route (twelve threads) was stopped at the end of its
session after two passes. The route was started again from t12's global
routes with the same scripts on ten threads, beside the other runs of the
session, and ended after its eight passes in 7,156 s:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 46,949
     - 10,562
     - 8,661
     - 1,022
     - 328
     - 223
     - 182
     - 139

Run t9 left 494 after the same eight passes. Of t12's 139, 111 lie in one
40 um square (x = 200 to 240 um, y = 240 to 280 um), in the port band just
above the write pair of column 1, which holds about 5,000 cells against 4,060
in the square west of it. Its largest group of named cells is column 1's
read buffer line logic (679 cells), and most of the rest are buffers. By kind the 139 are 60 end-of-line keep-outs, 36
shorts, 16 end-of-line spacings, 13 metal spacings and 14 cut spacings, on
M2 to M6.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 139.
   [INFO ANT-0002] Found 0 net violations.

Final layout
------------

The final stage (fill, netlist, extraction) was run on the routed database
without the repair stage, because the repair stage's own route of the
changed nets had not ended when the top's whole sign-off run had to start
to finish within the session. Its figures at SS, on the flow's extraction:

.. code-block:: text

   worst slack max -303.39
   worst slack min -17.47
   tns max -25155.63

The repair stage ran beside it on a copy of the routed database (see
below); its result is not in the final layout that sign-off read.

Own checks on the final layout
------------------------------

``make checks-trachyte_mc`` on t12's final layout (extracted, propagated
clocks, SS):

.. code-block:: text

   pass  SLVT 3303 of 91632 cells (3.6%, limit 28%)
   FAIL  channel u_ch0 to u_ch1 8.00 um (limit 8 um)
   pass  14189 of 14241 flops behind a regional gate (99.6%, limit 85%)
   FAIL  core_clk insertion delay 696.6 ps at g_column[3].u_read_buffer.out_data_q[254]$_DFFE_PP_/CLK (limit 350 ps, 13625 flops)
   FAIL  core_clk skew 136.3 ps, u_port.head_q[12]$_DFFE_PP_/CLK at 560.3 ps to g_column[3].u_read_buffer.out_data_q[254]$_DFFE_PP_/CLK (limit 80 ps)
   FAIL  cfg_clk insertion delay 619.5 ps at u_config.timing_q[2][10]$_SDFFCE_PN0P_/CLK (limit 420 ps, 615 flops)
   pass  cfg_clk skew 39.3 ps (limit 80 ps)
   FAIL  core_clk trunk spread 47.2 ps over 23 gates (limit 30 ps)
   trachyte_mc targets: 7 failed

The three channel items fail on t12's floorplan (8.004 um, shown rounded),
which commit 00bbf8b corrects. Against the routed top of t9 (frozen RTL,
p7's partition):

.. list-table::
   :header-rows: 1

   * - Routed figure
     - t9
     - t12
   * - ``core_clk`` insertion, top flops
     - 751.5 ps
     - 696.6 ps
   * - ``core_clk`` skew within the top
     - 557.1 ps
     - 136.3 ps
   * - ``cfg_clk`` insertion
     - 666.2 ps
     - 619.5 ps
   * - trunk spread at the top's gates
     - 61.4 ps over 9 gates
     - 47.2 ps over 23 gate parts (301.5 to 348.7 ps)
   * - detailed route violations after eight passes
     - 494
     - 139

Flat timing
-----------

``make flat-timing`` on t12's and p10's final netlists and SPEF
(``checks/flat_timing.tcl``, one sta session a mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup WNS (TNS)
     - hold WNS (TNS)
     - ``core_clk`` skew, top against partition flops
     - trunk spread over the 31 ``core_clk`` gates of both levels
   * - func, SS
     - -303.4 ps (-59,127 ps)
     - -17.5 ps (-774 ps)
     - 186.5 ps (top 560.3 to 696.6 ps, partitions 510.1 to 588.0 ps)
     - 56.7 ps
   * - func, FF
     - +83.1 ps
     - -76.8 ps (-67,559 ps)
     - 124.6 ps
     - 38.0 ps
   * - shift, SS
     - -204.1 ps (-5,214 ps)
     - +1.0 ps
     - 186.5 ps
     - 56.7 ps
   * - shift, FF
     - +225.0 ps
     - -3.4 ps (-92.6 ps)
     - 124.6 ps
     - 38.0 ps

Every item of each session fails where the table shows a miss (limits 0 ps,
100 ps of skew, 30 ps of spread); the channel clocks' spreads (13.7 ps at
SS) pass. Hold at FF is the repair stage's work, which the final layout
lacks.

Hand-off views
--------------

``make views`` built and read back both levels' views from p10's and
t12's final databases (``build/views/LEVEL/MANIFEST.txt``). The top's
timing models were written one corner per session. Its views:

.. code-block:: text

   trachyte_mc.gds               338475946  build/trachyte_mc/11_final.gds, streamed by flow/gds.py from 11_final.def and build/mc_channel/11_final.gds
   trachyte_mc.lef                  588810  11_final.odb, write_abstract_lef in flow/views.tcl
   trachyte_mc_ss.lib              2879882  11_final.odb and 11_final.spef, write_timing_model in flow/views.tcl
   trachyte_mc.v                  62893934  build/trachyte_mc/11_final.v, written from 11_final.odb
   trachyte_mc.spef              220721535  build/trachyte_mc/11_final.spef, extracted from 11_final.odb

Scan shift
----------

``make sim-scan-trachyte_mc`` on t12's final netlist with p10's (Icarus,
the kit's cell models): all ten chains shift 65 bits out with none wrong.

.. code-block:: text

   scan: chain 0, clock 0 / 1, 13622 flops: 65 bits out (29 ones, 14 rises, 14 falls), 0 wrong: pass
   scan: chain 1, clock 0 / 2, 613 flops: 65 bits out (37 ones, 15 rises, 15 falls), 0 wrong: pass
   scan: chain 3, clock 1 / 1, 8457 flops: 65 bits out (30 ones, 17 rises, 17 falls), 0 wrong: pass
   SCAN PASS

Repair stage on the routed database
-----------------------------------

``flow/eco.tcl`` (on at the top since t12's scripts) ran on t12's routed
database beside the final stage. Its figures, at SS and FF on the routed
wires extracted in a session of their own:

.. list-table::
   :header-rows: 1

   * - Figure
     - before repair
     - after repair (before the route of the changed nets)
   * - setup
     - -303.4 ps (TNS -24,421 ps)
     - -134.2 ps, by resizing and swapping only
   * - hold
     - -38.0 ps on 697 endpoints
     - +5.0 ps, with 810 hold buffers
   * - slew and capacitance pins
     - 849 and 3
     - 352 and 0, with 405 buffers on 574 nets

It added 1,215 cells and had 3,779 nets to route again. Its first route
of those nets stopped on two pins without an access point (DRT-1231, at
``g_column[1].u_read_buffer.line_tag[9][15]`` and
``g_return[1].cpl_valid_q``), whose nets then lost their wires as the stage
provides. The second route counted 27,531 violations at 80% of its first
pass after 21 minutes, and was stopped there to leave the memory (14 GB) to
the top's whole sign-off run. So the repair's figures above are before
routing, and no repaired top exists yet.

Not run
-------

The route of the repair stage's changed nets (stopped), so no repaired top
exists, and the top's whole run with ``--record``, so ``runs/signoff.csv``
still holds the top's figures of an earlier run.
