Release 1.0
===========

Release 1.0 is the partition of run p10 and the top of run t13, on commit
3bc42f7 (RTL of 91f400e, flow scripts of 3bc42f7, bench of 945c2a7). It is
not signed off: the partition passes its release run, and the top does not.
Its hand-off views (``make views``) are built from p10's and t13's final
databases and read back, nine views a level. t13 replaces t12 as the top of
the release because it comes from the committed scripts with the repair
stage on the routed database, and its layout passes routing, DRC and LVS;
its setup is worse than t12's (below). CI (``.ci/run``) passed on a clean
clone of 3cfa3af, whose flow, RTL and bench equal 3bc42f7's.

Partition
---------

``signoff run signoff/mc_channel.toml --release -j 4`` with p10's final
layout (RTL of 91f400e, flow scripts of cbfc8a0) ran twice: on main at
5a7728f, and again on 3cfa3af, whose bench drives the resets as described
below. Both took about 90 minutes and ended the same way:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1718 s
   PASS  clocks       16 of 16 items passed, 4327 s
   PASS  drc          3 of 3 items passed, 4608 s
   PASS  mutants      2 of 2 items passed, 5036 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mc_channel: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults

The lines above are from the first run; the second passed gate-level
simulation in 24 of 24 items. Its figures: setup +0.6 ps and hold +3.8 ps at
SS, 50,611 cells synthesized, a die of 17,117 um2, 15.0 mW at SS. The
release bars add the record check to p10's whole run, and it passes on all
17 figures.

Top, run t13
------------

``signoff run signoff/trachyte_mc.toml --release -j 8`` on commit 3bc42f7
reads t13's final layout, written after the repair stage on the routed
database and its route of the changed nets (see the run record of t13).
The partition's release run of 3cfa3af was copied into the same build
folder, as ``make signoff`` would write it. It took about 135 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL trachyte_mc (not signed off): 23 passed; failed: routing,
   drc, lvs, slack, clocks, electrical, record; not applicable: frozen,
   antenna, rebuilt, faults

By check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, crossings, placement, gatesim, equiv, grid, rtl, mutants, parasitics, corners, macros, exceptions, constrained, sdc, power, ir, levels, goals
     - pass (gatesim 24 of 24; levels on the partition's passing run; goals: die 168,255 um2 against 170,000 um2; ir 1.22% on VDD and 1.15% on VSS)
   * - routing, drc, lvs
     - every measured item passes (0 router violations, 0 DRC markers on the deck's 342 windows, no short or open); each fails only on its pending row, under which nothing fails any more, and the release bars count a pending row as open. The rows are removed.
   * - slack
     - setup -555.4 ps at SS (555 of 36,689 endpoints), -282.2 ps at TT (44), -126.4 ps at FF (3), all at ``u_port.g_section[1].drs_data_q[52]``; hold -27.0 ps at SS (13 endpoints, ``u_pipe.a_tag[0]`` into column 1's ``line_tag``), -9.4 ps at TT (10), -25.1 ps at FF (20, ``g_return[1].rd_data_q[90]`` into a read-buffer SRAM); shift the same for hold
   * - clocks
     - port skew 101.6 ps at SS on 443 of 1,796 port registers, 71.2 ps at TT on 227, 52.8 ps at FF on 27 (limit 50 ps)
   * - electrical
     - 352 slew pins at SS (worst 619.6 ps at ``place9367/A``), 112 at TT, 101 at FF; no capacitance pin
   * - record
     - 16 of 17 figures agree with ``runs/signoff.csv``; ``timed_endpoints`` reads 76,886 against 73,214 (see below)

A run with ``--only bench,size,placement,routing,power,slack,exceptions
--record -j 4`` beside it wrote 14 of t13's figures to ``runs/signoff.csv``,
before the release run's record check read the file; ``timed_endpoints`` is
not among them; a further ``--only constrained --record`` run wrote it
(76,886), so ``runs/signoff.csv`` now holds all 17 of t13's figures and the
pending row of the record check is removed.

Against t12's release run (below): routing violations 139 to 0, LVS shorts
19 to 0, failing DRC rules 5 to 0, capacitance pins 3 to 0, slew pins at SS
849 to 352, hold at SS -17.5 ps on 114 endpoints to -27.0 ps on 13, hold at
FF -22.0 ps on 240 to -25.1 ps on 20, recovery -8.4 ps to passing; setup at
SS -303.4 ps on 637 endpoints to -555.4 ps on 555, and port skew at SS
72.8 ps to 101.6 ps. The setup loss comes from the repair stage's route of
the nets that it changed, and the port skew from t13's routed clock (run
record of t13).

The first cut, top of run t12
-----------------------------


``signoff run signoff/trachyte_mc.toml --release -j 8`` on main at 5a7728f
reads t12's final layout, written from the routed database without the
repair stage (see the run record of t12). It took 188 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL trachyte_mc (not signed off): 21 passed; failed: gatesim,
   routing, drc, lvs, slack, clocks, electrical, levels, record; not
   applicable: frozen, antenna, rebuilt, faults

By check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, equiv, mutants, grid, crossings, placement, rtl, power, parasitics, corners
     - pass
   * - gatesim
     - 0 of 24 (see below; passes with the bench of 945c2a7)
   * - lvs
     - 19 shorts, at the routing violations
   * - drc
     - 5 of 8 rules fail, 15 markers near (232, 266), (215, 157) and (410, 161) um
   * - electrical
     - 849 slew pins at SS (worst 565.6 ps), 111 at TT, 59 at FF; 3 capacitance pins (99.6 fF against 92.2 fF)
   * - slack
     - setup -303.4 ps at SS (637 endpoints), -13.3 ps at TT; hold -17.5 ps at SS, -14.2 ps at TT, -22.0 ps at FF (240 endpoints); recovery -8.4 ps on ``core_rst_n``
   * - clocks
     - port skew 72.8 ps at SS on 65 of 1,796 port registers, 51.8 ps at TT (limit 50 ps)
   * - macros, exceptions, constrained, sdc, ir
     - pass (ir: 1.24% on VDD and 1.42% on VSS over the 52 M9 pin shapes of each rail)
   * - routing
     - 26 of 29 items fail, on the 139 violations of the detailed route
   * - goals
     - pass (die 168,250 um2 against 170,000 um2)
   * - levels
     - fails: the run found no partition run in its own build folder (see below)
   * - record
     - 8 of 17 figures differ from ``runs/signoff.csv``, which holds an earlier whole run's

Against the top's last whole run (t8, frozen RTL and p7's partition), setup
at SS went from -546.0 ps on 1,448 endpoints to -303.4 ps on 637, hold at
SS from -156.9 ps to -17.5 ps, slew pins at SS from 1,007 to 849, shorts
from 219 to 19, failing DRC rules from 16 to 5 and port skew at SS from
144.9 ps to 72.8 ps.

The levels check wants the partition's own passing run of the same GDS
under ``build/signoff``, which ``make signoff`` writes before the top's run.
This run's build folder had none. With the partition's release run of
3cfa3af copied there, ``--only levels`` passes its item for ``mc_channel``
and fails only on the pending row left for it, which is removed.

Gate-level simulation at the top
--------------------------------

The top's release run (main at 5a7728f) failed its gate-level simulation,
0 of 24 items, on t12's synthesized and final netlists. Every run passed
from the all-ones power-up state and from seed1, and failed from seed2 and
seed3 in the first core_clk cycle:

.. code-block:: text

   [1000] %Error: mc_core_port.v:194: Assertion failed in trachyte_tb.dut.u_u_ch1.u_core_port: 'assert' failed.

The check says that no input word is taken while the core port's gate is
closed, out of reset. The bench set ``core_rst_n`` and the channel resets
to 0 at time 0. From a power-up value of 0 that is no falling edge, so the
partitions' reset synchronisers (``always @(posedge clk or negedge
rst_n_in)``) kept their random power-up state until the first clock edge,
and the check read that state as out of reset while the port's registers
held random words. The partition's own gate-level simulation runs its
netlist, which has no such check, and the top's run t8 came before the
check was written.

The bench now drives its resets high at time 0 and low 1 ps later, before
the first clock edge. ``signoff run signoff/trachyte_mc.toml --only
lock,design,gatesim`` with that bench on the same netlists:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 693 s

The design and the check are unchanged.
