Run t14: the top with the write buffer's availability registers
================================================================

Run t14 takes the top from synthesis to the global routes on commit 9a19c62,
whose RTL differs from t13's only in the write buffer: its two availability
bits come from registers loaded with the next head and tail (the design
plan, Request pipeline), so that P1's pop decision no longer starts with the
pointer compare. It reads p10's views, as t13 does; the partition was not
rebuilt (its synthesis digest covers only the files that it elaborates).
The flow scripts are t13's. The run stops at the global routes, where the
change is judged; it was not routed.

The top's bench passes 19 of 19 items on this RTL (``signoff run
signoff/trachyte_mc.toml --only design,bench``, 128 s), with the workload
at 61.00 and 63.94 bytes a cycle as before, and ``make formal`` passes the
new proof and its cover run.

.. list-table::
   :header-rows: 1

   * - Figure
     - t13
     - t14
   * - synthesized cells
     - 51,752
     - 52,118
   * - placed, func, SS, ideal clocks (``core_clk`` group)
     - -59.3 ps
     - -15.7 ps
   * - placed, func, SS, ideal clocks (all groups; DFI input budget)
     - -69.5 ps (TNS -3,647.1 ps)
     - -69.5 ps (TNS -3,132.8 ps)
   * - after the tree (estimate, SS)
     - -319.4 ps setup, -108.5 ps hold, 12,754 hold buffers
     - -306.0 ps setup, -82.3 ps hold, 14,014 hold buffers
   * - the gate of the port's head register (``u_port.head_free`` on its
       enable), after the tree
     - -347.0 ps (``_76592_``)
     - -228.0 ps (``_77316__clone1``)
   * - global routes, after repair
     - -303.0 ps setup (TNS -28,237 ps), -91.1 ps hold
     - -254.0 ps setup (TNS -14,962 ps), -120.6 ps hold, no overflow

The worst endpoints after the tree are now the enables of the gates on the
port's DRS data register (``s2m_drs_ready`` into ``drs_load``, through an
``AND2x6`` driving 158 fF before the global-route repair) and, on the global
routes, the gate of the P1 register's request fields (``advance & enter``,
``_75242_``) and the port's head-register gate at -232.0 ps. The pipe's
advance still crosses the die in P1's cycle: from the HDM decode of the
head register and each channel's pool to the P1 and P2 register gates and
the port's head gate. Those cones are the next cause at the top.

Hold at the global routes is worse than t13's (-120.6 ps against -91.1 ps)
before the repair stage on the routed database, which repairs hold in
either run.

Not run: detailed route, the repair stage, the final layout and every
routed check.
