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
