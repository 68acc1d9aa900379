Run t13e: the repair stage on estimated parasitics
==================================================

Run t13e repeats t13's repair stage on the same routed database
(``10_route.odb`` of run t13, commit 3bc42f7's RTL and scripts) with one
change: the stage repairs on parasitics estimated from placement
(``eco_parasitics`` set to ``placement`` in ``flow/eco.tcl``; the clock
wires on ``cts_wire_layer``), as the placement and tree stages do, instead of
on the extraction of the routed database. A net that the repair creates is
then estimated like every other net, where on the extraction it had no wire
(run record of t13). The stage and the final layout were run by hand with
the flow's scripts, the detailed route on eight threads where t13 used
twelve; make was not used, because the experiment's build folder had the
partition's views rewritten and would have rebuilt the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - t13 (extraction)
     - t13e (placement estimate)
   * - before repair, as the stage reads it
     - setup -319.6 ps, hold -109.5 ps, 770 slew pins
     - setup -309.1 ps, hold -101.9 ps, 23 slew pins
   * - after repair, before the route
     - setup -219.6 ps, hold +5.0 ps, 278 slew pins
     - setup -272.7 ps, hold +5.0 ps, 0 slew pins
   * - cells added, nets routed again
     - 5,416 and 11,900
     - 3,484 and 7,879
   * - route, violations after each pass
     - 0 at the end (one DRT-1231 retry)
     - 21,852, 1,847, 1,196, 79, 24, 23, 19, 19 (one DRT-1231 retry)
   * - final layout, SS, the flow's extraction
     - setup -555.4 ps (TNS -65,112 ps), hold -27.0 ps
     - setup -354.8 ps (TNS -69,683 ps), hold -16.3 ps

On the estimate the worst endpoint loses 200 ps less to the route, and hold
at SS is better, but the total negative slack is no better and 19 routing
violations are left after eight passes. The estimate also sees 23 slew pins
where the extraction sees 770, so the stage repairs little slew; signoff's
slew, FF and TT figures were not run on t13e. The worst endpoint is again in the port's DRS data register
(``u_port.g_section[1].drs_data_q[53]``), whose path from a read buffer
crosses the band through long nets: a ``BUFx16f`` driving 47.0 fF takes
161.7 ps and the ``OR2x6`` after it 147.3 ps. The estimate is not the
answer on its own: the next round should keep the extraction for the nets
that it does not touch and estimate only the nets that it creates.

Not run: signoff, own checks and flat timing on t13e's final layout.
