Release 1.0
===========

Release 1.0 is the partition of run p10 and the top of run t12. It is not
signed off: the partition passes its release run, and the top does not.

Partition
---------

``signoff run signoff/mc_channel.toml --release -j 4`` on main at commit
5a7728f, with p10's final layout (RTL of 91f400e, flow scripts of cbfc8a0),
took 88 minutes and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1718 s
   PASS  clocks       16 of 16 items passed, 4327 s
   PASS  drc          3 of 3 items passed, 4608 s
   PASS  mutants      2 of 2 items passed, 5036 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mc_channel: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults

Its figures: setup +0.6 ps and hold +3.8 ps at SS, 50,611 cells
synthesized, a die of 17,117 um2, 15.0 mW at SS. The release bars add the
record check to p10's whole run, which now passes on every one of its 17
figures.

Top
---

The top's release run is on t12's final layout, which was taken from the
routed database without the repair stage (see the run record of t12). Its
verdict is given below once the run has ended.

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
