Run p8: the partition at depth 16 with the registered boundary
==============================================================

Run p8 takes the partition of ``TRACKER_DEPTH`` 16 with the registered
boundary (RTL of commit f50887b with the define of 4fd2561) from synthesis
to GDS and its views. It is sized for 62% and builds its trees with the
flow's own builder. Two ideas were judged on the way and one was taken out
again: a fence for the core side along the north edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - p7 (depth 32)
     - p8
   * - cells synthesized, flops
     - 65,162 (c46dda7)
     - 50,643, 14,166
   * - die
     - 154.44 x 146.88 um
     - 139.59 x 132.84 um
   * - placed, func and shift, SS, ideal clocks
     - +22.9 ps, 53%
     - +19.7 ps and +436.5 ps, 52%
   * - ``core_clk`` pin to flops after the tree (estimate)
     - 333 to 363 ps (routed)
     - 293.6 to 312.8 ps, gates at 100.5 and 101.2 ps
   * - ``ch_clk`` pin to flops after the tree (estimate)
     - 401.9 to 509.2 ps (routed)
     - 311.7 to 333.9 ps
   * - hold buffers
     - 14,665 at the tree, 3,235 on the global routes
     - 2,384 at the tree, 46 on the global routes, 80 on the routed
       database
   * - after the tree (estimate)
     - +4.4 ps setup, -21.5 ps hold, 60%
     - +12.1 ps setup, +5.0 ps hold, 56%
   * - global routes
     - 8 extra iterations, -74.1 ps after repair
     - 2 extra iterations, no overflow, -25.3 ps before repair and +5.2 ps
       setup, +3.3 ps hold after it
   * - detailed route, eight threads
     - 0 violations after ten passes (67.9 min)
     - 22,961, 3,128, 2,184, 31, 4, 4, then 0 after seven passes
       (35.9 min)
   * - routed, flow's extraction at SS
     - -139.1 ps setup (TNS -13,958 ps), -2.2 ps hold
     - -20.8 ps setup (TNS -82.9 ps), +1.6 ps hold
   * - repair stage on the routed database
     - p7e: hold +4.8 ps, setup -196.8 ps
     - 80 hold buffers and one slew fix, 163 nets routed again to 0
       violations, hold +5.0 ps, setup unchanged at -20.8 ps (20 min)

Trees
-----

The first tree, on a placement with the core-side fence below, came from the
tool's tree builder with LVT buffers, as in p7. On that same placement the
flow's own builder with SLVT ``BUFx8`` and ``BUFx12f`` and gate copies within
20 um did better on every count, and the hold margin of 15 ps turned out to
be the cause of most hold buffers:

.. list-table::
   :header-rows: 1

   * - Tree on the fenced placement
     - ``core_clk`` flops
     - ``ch_clk`` flops
     - hold buffers
   * - tool's builder, LVT, 15 ps hold margin
     - 289.2 to 334.3 ps
     - 389.0 to 429.5 ps
     - 5,707
   * - own builder, SLVT, 15 ps
     - 230.1 to 257.5 ps
     - 298.8 to 327.9 ps
     - 4,459
   * - own builder, SLVT, 5 ps
     - same
     - same
     - 1,330

Of the 4,459, 2,600 sat on scan links and 1,753 of those linked two
registers on the same leaf net, where only the margin failed the link. The
later stages repair with 5 ps, and on the routed database p8 needed only 80
more. The core gate is split in two parts along its leaves. On p8 the two
parts drive 2,607 and 2,334 registers, but since each word of the write-data
crossing spreads over the whole core side, the parts overlap and stand 9 um
apart, so the split halves the load of each gate more than the distance.

The core-side fence
-------------------

The ``core_clk`` registers and gates, 5,431 cells found by tracing the clock
through its gates, went into a fence 21.06 um tall along the north edge at
70% density. Global routing then overflowed along the fence's lower edge on
the vertical layers. A probe of five iterations on the tree database gave:

.. code-block:: text

   M3              642034        418798           65.23%             0 / 17 / 39724
   M5              474229        182494           38.48%             0 / 10 / 18539
   Total          2029582        933598           46.00%             4 / 29 / 58365

Every 10 um bin at y 100 to 120 um held 150 to 320 overflowing tiles across
the whole width, and the stage was stopped at its 30th extra iteration. Each
word of the core-to-channel crossings left the fence towards its read
multiplexer below. With the multiplexers in the fence as well (12,654 cells,
28.89 um tall), the legaliser stopped on 830 cells (``DPL-0036``), the port
buffers at the north pins among them, because a fence admits no cell outside
its group. Without the fence the same netlist routed globally with two extra
iterations and 695,194 units of demand against 933,598.

Own checks
----------

.. code-block:: text

   make checks-mc_channel (routed p8, flow's SPEF)
   pass  SLVT 1078 of 62111 cells (1.7%, limit 28%)
   FAIL  utilization 56.6% (9833 um2 of cells on 17385 um2 of core outside macros), target 62.0%
   pass  12716 of 14194 flops behind a regional gate (89.6%, limit 85%)
   pass  core_clk insertion delay 321.8 ps at u_req_fifo.storage[0][38]$_DFFE_PP_/CLK (limit 595 ps, 5651 flops)
   FAIL  core_clk skew inf ps, u_cpl_fifo.rd_data_q[0]$_DFFE_PP_/CLK at -inf ps to u_req_fifo.storage[0][38]$_DFFE_PP_/CLK (limit 80 ps)
   pass  ch_clk insertion delay 342.3 ps at u_rd_fifo.storage[4][216]$_DFFE_PP_/CLK (limit 595 ps, 8543 flops)
   pass  ch_clk skew 42.7 ps, u_dfi_port.read_data[6]$_DFFE_PP_/CLK at 299.6 ps to u_rd_fifo.storage[4][216]$_DFFE_PP_/CLK (limit 80 ps)
   pass  ch_clk trunk spread 6.2 ps over 3 gates (limit 30 ps)
   pass  core_clk trunk spread 0.8 ps over 2 gates (limit 30 ps)

The ``core_clk`` skew fails because OpenSTA sees no clock at the output
registers of the read-data and completion crossings. Since the partition
takes every transfer, those crossings are instantiated with ``rd_ready``
tied to 1, and their output register loads in every cycle. Synthesis keeps
the hierarchy when it adds clock gates, so it gave those registers a gate
whose enable the timer later finds constant at 1 (``_52190_/ENA``), and an
ICG with ENA held at 1 passes no rising edge in OpenSTA. The flow's own
timing therefore never saw the 269 registers behind those gates, the
``rd_data`` and ``cpl_slot`` outputs among them. The fix is a crossing FIFO
that knows its reader is always ready, so that no enable is inferred, and a
new run. The utilization is a miss from below: p8 took 2,430 hold buffers
where p7 took 17,900, and the core was sized with p7's growth of 1.25.

Not run on p8: flat timing with a top, which has not been taken past
placement on this partition (run t10).

Sign-off
--------

The whole run on p8 (``signoff run signoff/mc_channel.toml -j 10 --record``,
scripts and RTL of commit d9ae05f, 51 minutes beside the next run's flow)
ended in SIGNOFF FAIL, with 23 checks passing, mutants, gatesim (24 of 24),
lvs, drc, routing, grid, ir and crossings among them. Both failures say that
a pending row is stale, and the rows went:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 940 s
           fail pending/*: nothing fails under the pending row mc_channel:electrical: remove the row
   FAIL  clocks       16 of 17 items passed, 2837 s
           fail pending/*: nothing fails under the pending row mc_channel:clocks: remove the row
   OPEN  slack        29 of 36 items passed, 944 s
           fail setup/func/SS: -1.5692 ns (at least 0), u_rd_fifo.rd_valid_q$_DFF_P_/QN to u_rd_fifo.rd_data_q[168]$_DFFE_PP_/D; 226 of 29137 endpoints miss
           fail hold/func/FF: -0.005007 ns (at least 0), u_rd_fifo.rd_data_q[14]$_DFFE_PP_/QN to u_core_port.lines_owed[3]$_SDFF_PP0_/SI; 1 of 29061 endpoints miss

So the clock checks (port skew, leaf slew and the rest) and the electrical
checks pass, where p7 missed them with a port skew of 58.3 ps, a leaf slew
of 114.3 ps and 166 slew pins. The slack misses all sit on the 269
registers that the flow could not time (see the own checks above): the
signoff timer finds the rising edge behind the gate and the unrepaired read
path from ``rd_valid_q`` through the read address to the 263-bit output
register. Commit 91f400e removes the gate, and run p9 takes the same flow
from synthesis with it.

The scan shift simulation (``make sim-scan-mc_channel`` on p8's routed
netlist) passes both chains:

.. code-block:: text

   scan: chain 0, clock 0 / 1, 5557 flops: 65 bits out (36 ones, 14 rises, 14 falls), 0 wrong: pass
   scan: chain 1, clock 1 / 1, 8457 flops: 65 bits out (37 ones, 15 rises, 15 falls), 0 wrong: pass
   SCAN PASS
