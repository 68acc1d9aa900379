State before release 1.0
========================

This is the state of the design as the README gave it at commit 6659497,
before the README was cut down for release 1.0. Later runs have records
of their own.

The RTL was frozen at commit 9504371. Four changes followed, each with the
report that asked for it (``doc/plan.rst``, Changes after the freeze):
``TRACKER_DEPTH`` 16 (run d1), a registered partition boundary, reviewed
before its RTL was written (run b3, review rows B-1 to B-9), ``cfg_phase``
from a toggle on the ``cfg_clk`` leaves (review row DR-18), and crossing FIFOs
whose reader takes every word loading without an enable (commit 91f400e). On
the RTL of 91f400e all twelve bench runs pass at depth 16, and both
four-state reset simulations pass.

The channel partition ``mc_channel`` is signed off: run p10
(``runs/p10_partition_sized.rst``, RTL of 91f400e, flow scripts of commit
cbfc8a0, sign-off configuration of 950fd38) ends its whole ``signoff run`` in
SIGNOFF PASS, with 26 checks passing. Setup at SS passes by 0.6 ps and hold
by 3.8 ps. Of our own checks on it, the scan shift simulation and every
clock target pass; the utilization is 61.8% against 62% (miss, from below).

The top is not signed off. On p10's views it is floorplanned inside the
area goal (168,254 um2, run t12) and placed, and its tree stage was judged in
three variants (run t11, ``runs/t11_top_tree.rst``): every ``core_clk`` flop of
both levels lands at about 550 to 630 ps, aligned across the levels but far
over the top's 350 ps, and some 10,000 endpoints need hold repair at the
tree. Run t12 (``runs/t12_top_p10.rst``) reached the detailed route, with
-301.5 ps of setup on its global routes after repair and 10,562 routing
violations after two of eight passes when it was stopped at the end of the
session, so it has no
routed database. The top's routed figures below still come from runs t8
and t9 on the frozen RTL and p7's partition. Each miss stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Specification (``doc/interface.rst``), plan, review table
     - written; the partition boundary and its resets are specified in the interface specification and were reviewed before the RTL (``doc/design_review.rst``, B-1 to B-9)
   * - Protocol models (``make model``)
     - both pass; two picker faults found and fixed
   * - Crossing FIFO proof (``make formal``)
     - passes (abc pdr), with the property that the write side's count of entries in use is never below the true count, which the registered ready relies on; that property fails on a copy without the Gray-to-binary conversion (run b3)
   * - RTL, both levels, full size
     - frozen at 9504371, four changes since (above); bench 19 of 19 items at depth 16 on 91f400e, and at depth 32 on the bench of 4fd2561 (run d1); the partition boundary bench passes its sixteen runs, among them each reset in every cycle of the ready loop, a channel held in reset under traffic, write streams with the channel clocks 200 ppm fast and slow, and every regional gate closing while idle, with the translation bound met on every uncontended request (8.985 to 9.997 ns)
   * - Workload throughput
     - 61.00 bytes a cycle at depth 16 with the registered boundary (bench of 91f400e), against the goal of 60; 61.66 at depth 32
   * - Mutants
     - partition: pass in the whole runs of p8, p9 and p10; top: 26 of 30 (86.7% against 85%) and 17 of 20 in control logic on the draw of 91f400e (run b4); survivors 7, 13 and 28 only hold a clock gate open and fail the boundary bench's gate checks on copies of the RTL, and 21 drops a redundant term
   * - Coverage
     - passes in p10's whole run; in CI
   * - Four-state reset simulation (``make sim-four-state``)
     - passes at both levels on commit 97b179f
   * - Scan shift simulation (``make sim-scan-LEVEL``)
     - the routed partition of run p10 passes both chains (5,557 and 8,457 flops); the routed top of run t7 passed all ten chains on the frozen RTL
   * - Own target checks (``make checks-LEVEL``, ``make flat-timing``)
     - routed partition of p10: SLVT, gated share (89.6%), insertion (core_clk 300.4 ps, ch_clk 351.4 ps), skew (core_clk 42.1 ps, ch_clk 45.8 ps) and trunk spreads pass; utilization 61.8% misses by 0.2 points. Flat timing now measures shift too (it read an infinite skew there before); on p7 and t9 at SS it reads 527.0 ps of skew in both modes (miss). The top's checks were last run on t9
   * - Partition flow
     - run p10: 134.03 x 127.71 um, own clock trees with SLVT buffers, the core gates beside the ``core_clk`` pin (40 ps after it), 2,124 hold buffers (p7: 17,900), 0 routing violations after seven passes, and the repair stage on the routed database taking setup from -28.6 ps to +0.6 ps
   * - Top flow
     - runs t11 and t12 on p10's views: die 564.46 x 298.08 um, 68,609 cells placed, each channel clock buffered at its port, the partitions' scan ports under their corners, the trunk and split gates of the tree stage judged in t11; routed runs t8 and t9 on the frozen RTL (``runs/t9_top_channels.rst``)
   * - GDS, whole sign-off run
     - partition: p10, SIGNOFF PASS (26 checks); top: t8 on the frozen RTL (SIGNOFF OPEN, ``runs/t8_top_grid_scan.rst``)
