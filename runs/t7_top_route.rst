Run t7: the top with the power-up fix and p7's partition
========================================================

Run t7 took the top from synthesis to GDS on the RTL with the configuration
load held off by ``cfg_reset`` (commit 29916a8) and on p7's routed partition.
The top's constraints take p7's mean ``ch_clk`` latency (424 ps, was 414),
and the detailed route may run eight passes (five in t6). Hold repair on the
global routes at SS alone was tried and stopped after 27 minutes without a
finished first pass, so the stage ran again as in t6, with hold repaired at
the tree only.

.. list-table::
   :header-rows: 1

   * - Figure
     - t6
     - t7
   * - placement, func SS (ideal clocks)
     - -442.1 ps
     - -378.8 ps
   * - after the tree (estimate)
     - -461.4 ps setup, -132.3 ps hold, 11,891 hold buffers
     - -430.5 ps setup, -185.5 ps hold, 12,989 hold buffers
   * - trunk arrival at the nine core_clk gates
     - 234.2 to 282.5 ps
     - 236.0 to 250.1 ps
   * - global routes
     - 0 overflow; -543.0 ps setup, -157.5 ps hold after repair
     - 0 overflow; -463.3 ps setup (TNS -103,605 ps), -184.6 ps hold after repair
   * - detailed route
     - 48,522, 16,590, 15,678, 5,234, 3,421 (five passes)
     - 53,187, 21,056, 20,346, 9,386, 7,658, 6,802, 6,361, 6,023 (eight passes, 117 minutes on twelve threads)
   * - routed, flow's extraction at SS
     - -518.4 ps setup, -147.9 ps hold
     - -474.8 ps setup (TNS -137,516 ps), -197.5 ps hold

Setup came out 44 ps better than t6's, and hold 50 ps worse. The tree
stage added 1,100 more hold buffers than t6's and still left -185.5 ps, and
the global routes are not repaired for hold. The detailed route converged
more slowly than t6's: eight passes left 6,023 violations where five had
left 3,421, and the passes ran slower beside the session's other runs.
Most of the violations lie in two windows, around (200 to 300, 150 to
250) um, where t6's DRC misses also were: 3,673 end-of-line spacing, 1,712
shorts and 519 metal spacing, mostly on M2 to M4. That area needs less
logic or a placement blockage before the next run, not more passes.

The own checks on the routed top (``make checks-trachyte_mc``) pass the
channels (7.99 um), the gated share (99.8%), SLVT (3.3%) and ``cfg_clk``
skew (32.3 ps), and miss ``core_clk`` insertion (760.9 ps against 350),
``cfg_clk`` insertion (653.6 ps against 420), ``core_clk`` skew (517.9 ps,
with the divider's registers at 243.0 ps) and the trunk spread (49.6 ps
against 30).

Flat timing of the routed levels (``make flat-timing``, p7 and t7, func SS)
gives -478.8 ps of setup (TNS -309,619 ps) and -197.5 ps of hold, with
447.9 ps of ``core_clk`` skew between the top's and the partitions' flops
and 142.0 ps between the 13 ``core_clk`` gates. Each partition's three
``ch_clk`` gates lie within 6.0 ps. At FF, setup is met (+1.9 ps) and hold
misses by 149.0 ps (TNS -159,547 ps), with 299.2 ps of top-to-partition
skew. In shift, setup misses by 244.7 ps at SS and hold is met there
(+5.3 ps); at FF setup is met (+169.6 ps) and hold misses by 90.2 ps.

The top's scan shift simulation of this netlist (``make sim-scan-trachyte_mc``,
Icarus, 82 minutes on one core) passes all ten chains: the top's own
``core_clk`` chain (12,709 flops) and ``cfg_clk`` chain (612), and the
partitions' eight chains through the top.

.. code-block:: text

   scan: chain 1, clock 0 / 2, 612 flops: 65 bits out (28 ones, 15 rises, 15 falls), 0 wrong: pass
   scan: chain 0, clock 0 / 1, 12709 flops: 65 bits out (36 ones, 14 rises, 14 falls), 0 wrong: pass
   SCAN PASS

The top's whole sign-off was not run on t7 within the session. A part of
it ran on the final layout, with p7's whole run as the partition's:

.. code-block:: text

   signoff run signoff/trachyte_mc.toml --only lock,size,structure,equiv,gatesim,crossings,levels -j 4

   PASS  lock         2 of 2 items passed
   OPEN  size         1 of 2 items passed
           fail cells: 49714 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  equiv        6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row trachyte_mc:gatesim: remove the row
   OPEN  levels       0 of 1 items passed
           fail mc_channel: build/signoff/mc_channel/report.json says FAIL

Every gate-level run passes, on the synthesized and the final netlist, from
three random starts and from all ones, so the top's gatesim row is removed.
The crossing of ``cfg_load`` with its new ``cfg_reset`` term passes as
listed. ``levels`` reads p7's whole run, which printed FAIL only for the
stale gatesim row of the partition.

The top's layout checks, timing and electrical checks therefore stand on
run t6's whole run (``t6_top_route.rst``).

Whole sign-off run
------------------

A whole run on t7's layout followed (``signoff run signoff/trachyte_mc.toml
-j 6 --record``, main at commit beb4f47, p7's whole run as the partition's),
beside run t8 and its own analyses. These checks had reported when the
session's results were written:

.. list-table::
   :header-rows: 1

   * - Check
     - t7
   * - lock, design, structure, equiv, bench, coverage, gatesim, rtl, placement, crossings, power, parasitics, corners, grid, macros
     - pass
   * - size
     - open: 49,714 cells against 48,000
   * - mutants
     - open: 23 of 30 (76.7%) against 85%
   * - electrical
     - open: 899 slew pins at SS (worst 555.7 ps), 145 at TT, 91 at FF; 2,184 ports meet a partition pin with no buffer at the top
   * - slack
     - open: setup -474.8 ps at SS on 1,310 endpoints (``u_ch0/req_ready`` to a gate's enable), -134.1 ps at TT on 71; hold -197.5 ps at SS on 565 endpoints, -165.2 ps at TT, -149.0 ps at FF on 1,598 (``u_cfg_divider.cfg_phase_q`` into a scan input at the worst); partition scan outputs to the top's ports -98.9 ps setup and -83.8 ps hold
   * - ir
     - open: 7.29% on VDD (45.9 mV at a remap SRAM) and 8.41% on VSS (53.0 mV on the rail under the remap SRAMs)
   * - lvs
     - open: 158 shorts, among them VDD to VSS, at the routing violations in column 1's gap
   * - constrained, sdc
     - pass

The drop on VSS sits on the rail at y = 166.86 um that the SRAM grid's halo
left without vias, which run t8's grid reaches. The 2,184 bare ports are the
DFI ports, channel clocks and channel resets, which run straight from the
south edge into the partition pins above them. The partition buffers each
of them on its own side, but signoff judges the top's netlist, where the
partition is a black box.

The drc, routing, clocks, exceptions and levels checks had not reported
when the session's results were written: the DRC had read about a third
of its 429 windows after four hours of the run. The verdict of this run
is therefore not recorded, and the top's layout checks stand on run t6's
whole run and on the lvs check above.
