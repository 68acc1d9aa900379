Run t6: the top on the routed partition's outline
=================================================

Run t6 took the frozen top (RTL of 9504371) from the floorplan on the
outline of run p5's partition, 154.44 x 146.88 um, with the column
placement of run t5 and the own clock trees of run t4. The partition's
views came from p5's clock tree database, and the top's DFI budgets count
from 414 ps, the mean ``ch_clk`` arrival on that database (418.6 ps once
the partition was routed). The die is 646.11 x 325.35 um.

Placement and clock tree
------------------------

Placement ended at -367.5 ps (TNS -10,218 ps) in the stage's own report,
with ideal top clocks against the partitions' clock latency, at 64% of the
core outside the macros. The tree stage took 48.5 minutes. The first run
of the stage on this placement, with the tool's trees below the gates and
hold repair at SS, gave -383.5 ps after 9,018 hold buffers, as bad as t3.
The run kept uses the own trees and repairs hold at SS and FF:

.. code-block:: text

   cts: trunks of 41 buffers, 1117 tree buffers on 530 nets
   cts: core_clk round 3, latest subtree 588.8 ps, spread 110.4 ps, 479 pads of 20.4 ps
   cts: cfg_clk round 3, latest subtree 603.9 ps, spread 27.2 ps, 19 pads of 20.4 ps
   [INFO RSZ-0046] Found 12750 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11891 hold buffers.
   worst slack max -461.35
   worst slack min -132.30
   tns max -51304.29

The balance of ``core_clk`` did not converge here (110.4 ps of spread after
three rounds, against 18.3 ps on t3's placement in run t4), and we have not
looked at why. Setup repair after the tree stopped at -444 ps after 60
iterations on the enable of a gate from synthesis, ``_76796_/ENA``.

Global routing
--------------

With the layer adjustments of t5 the router ended without overflow after 10
extra iterations in 11 minutes:

.. code-block:: text

   M2             2493417        510911           20.49%             0 /  0 /  0
   M4             2946383        582651           19.78%             0 /  0 /  0
   M6             4095994        888587           21.69%             0 /  0 /  0
   M7             5432471        116279            2.14%             0 /  0 /  0

On the global routes, before repair, setup is -514.8 ps (TNS -92,766 ps)
and hold -161.0 ps. Repair inserted 616 buffers for slew and capacitance,
ran 40 iterations of setup repair on the worst fifth of the failing
endpoints, and then repaired hold at SS and FF.

Setup repair ran its 40 iterations (571 cells resized, 486 of them to
another threshold flavor, 44 buffers) and legalisation moved cells by up to
22.8 um. Hold repair at SS and FF on the global routes then stood at its
first iteration (-161.0 ps, TNS -51,405 ps) after 60 minutes, where at the
tree it had taken about 20. We stopped it and ran the stage again with hold
repair left out at the top (``route_hold_repair 0``), so the top's hold is
repaired at the tree only. That stage ended at -543.0 ps setup (TNS
-54,281 ps) and -157.5 ps hold, with no overflow, and detailed routing
started from it on eight threads.

Detailed routing
----------------

On eight threads the first pass was still short of its end after 40
minutes, and the session had to end with a routed database, so the stage
was started again on twelve threads and bounded at ``route_end_iter 4``
(five passes). It took 71.6 minutes in all:

.. code-block:: text

   48522 16590 15678 5234 3421

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0    152      0     85      0     10      0      9      0
   EOL                105      0     91      0     96      0     35      0      3      0      4
   Metal Spacing       87      0    156      0     45      0     29      0      5      0      4
   Short              320     29    282     10    198      8     71      1     20      1      7
   eolKeepOut         459      0    322      0    541      0    186      0     21      0     12

The top is therefore routed with 3,421 violations left (1,795,469 um of
wire), most of them on M2 to M4 around pins, which more passes would have
worked on. Its DRC in sign-off fails on them.

Final, checks and flat timing
-----------------------------

Fill and OpenRCX took 6 minutes, and the routed timing at SS reads -518.4 ps
setup (TNS -80,703 ps) and -147.9 ps hold. The first stream failed on the
SRAM cells, which the kit has no layout of and which the stage took for
missing cells; they now stay empty with a note, and the stream has 187 cells.

``make checks-trachyte_mc`` on the routed top:

.. code-block:: text

   FAIL  core_clk insertion delay 689.6 ps at g_column[0].u_read_buffer.out_data_q[417]$_DFFE_PP_/CLK (limit 350 ps, 12713 flops)
   FAIL  core_clk skew 423.9 ps (limit 80 ps)
   FAIL  cfg_clk insertion delay 642.4 ps at u_config.timing_q[2][29]$_SDFFCE_PN0P_/CLK (limit 420 ps, 614 flops)
   pass  cfg_clk skew 28.2 ps (limit 80 ps)
   FAIL  core_clk trunk spread 48.4 ps over 9 gates (limit 30 ps)
   pass  13301 of 13327 flops behind a regional gate (99.8%, limit 85%)
   pass  SLVT 2993 of 83734 cells (3.6%, limit 28%)
   pass  channel u_ch0 to u_ch1 7.99 um (limit 8 um)

``make flat-timing`` on both routed netlists with their SPEF (p5's partition
four times), func at SS. At FF func reads -67.1 ps setup, -139.1 ps hold
and 285.3 ps of top-to-partition skew; shift reads -525.2 ps setup at SS
(not traced yet; shift's own period is 10 ns) and -112.2 ps hold at FF.

.. code-block:: text

   FAIL  setup WNS -524.0 ps, TNS -184926.8 ps
   FAIL  hold WNS -147.9 ps, TNS -39546.5 ps
   FAIL  core_clk skew between top and partition flops 429.6 ps (limit 100, 12713 top and 21576 partition flops)
   FAIL  core_clk trunk spread 144.5 ps over 13 gates (limit 30, u_gate_remap.gate 234.2 to u_ch0/u_core_gate.gate 378.7)

Sign-off
--------

The top's run was split in two to fit the session. The RTL checks ran while
the top was routed (``--only lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   SIGNOFF PARTIAL trachyte_mc (not signed off): 4 passed; open: mutants

The layout checks started on the routed top at 19:37 with ten jobs. By the
session's end these had finished, and the rest (routing,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels and record) had not, so the top has no
verdict of a whole run yet:

.. code-block:: text

   FAIL  size         1 of 2 items passed
           fail cells: 49664 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  gatesim      5 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL at 5322.977 ns: ch1: bank 0 not refreshed for 5312 cycles
   PASS  rtl          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  grid         7 of 7 items passed

The next session ran the whole check list once more on the same layout, in
one run (``signoff run signoff/trachyte_mc.toml -j 6 --record``, checkout at
commit c1c0d9c, p5's partition views, 3 h 44 min beside the other runs). It
ended in SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL trachyte_mc (not signed off): 18 passed; failed: routing, ir,
   drc, lvs, slack, clocks, electrical, levels; open: mutants, gatesim, size

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -518.4 ps at SS (1,155 endpoints), -190.9 ps at TT, -14.0 ps at
       FF; hold -147.9 ps at SS (936 endpoints), -139.1 ps at FF (1,558)
     - setup: the enables of synthesis's clock gates in the remap block, fed
       by ``u_ch3/xlt_ready`` across the die; hold: 371 of the SS misses are
       scan paths (``SI``) whose chain hops between regions or leaves the
       divider's early tap, and the worst functional ones are the port
       registers of ``m2s_wd_data`` (-34.7 ps)
   * - electrical
     - 807 pins over the 320 ps slew limit at SS (worst 629.3 ps), 74 at
       TT, 45 at FF; 2,219 ports meet logic with no buffer
     - t6 was placed before the flow buffered every port
   * - clocks
     - port skew 317.4 ps at SS (``u_cfg_divider.cfg_phase_q`` at 248.3 ps
       against a mean of 565.7 ps); clock slew 75.0 ps at TT on the core
       reset synchroniser
     - the ``cfg_phase`` register sits on the divider's early tap
   * - ir
     - drop 7.3% on VDD (45.8 mV at a remap SRAM) and 9.3% on VSS, against
       2%, with the supplies on the 13 M9 pin shapes of each rail
     - the top's grid is too sparse between its pins
   * - routing, drc, lvs
     - 35 of 38 routing rules fail, DRC fails 12 rules around (246, 200) and
       (260, 160) um, LVS finds 191 shorts
     - the 3,421 violations left by the bounded detailed route
   * - levels
     - no run of the partition judged this GDS
     - p5's GDS was streamed again after its whole run
   * - mutants (all)
     - 23 of 30 caught on the RTL of c1c0d9c
     - survivors argued or covered since (``doc/testbench.rst``)
   * - gatesim, size
     - as listed in the pending rows of that commit
     - gatesim is fixed in the RTL since (power-up starts)

Passed: lock, design, structure, equiv, bench, coverage, crossings, rtl,
grid, parasitics, corners, placement, power, exceptions, constrained, sdc,
macros and goals. The top's figures are in ``runs/signoff.csv``.
