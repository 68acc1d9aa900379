Release 1.0
===========

Release 1.0 is the partition of run p10 and the top of run t12. It is not
signed off: the partition passes its release run, and the top does not.
CI (``.ci/run``) passed on a clean clone of 3cfa3af in 3,196 s, beside
both release runs.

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

Top
---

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
