Run t13h: the repair stage on the extraction over placement estimates
=====================================================================

Run t13h repeats t13's repair stage on the same routed database
(``10_route.odb`` of run t13) with the stage's new default,
``eco_parasitics`` ``hybrid`` (``flow/eco.tcl``): every net is estimated
from placement and then given its extracted parasitics, so that a net that
the repair creates or changes is estimated again while every other net keeps
its extraction, and setup repair may buffer and clone. A probe session
(``estimate_parasitics -placement``, then ``read_spef`` at SS and FF) read
-309.1 ps after the estimate and -319.6 ps after the SPEF, the extraction's
own figure, and still 242 unannotated drivers after 367 slew buffers, as
before them: the SPEF replaces the estimate and the new nets are estimated.
The stage and the final layout were run by hand with the scripts of commit
6c57d1f, the stage on six threads (t13: twelve), because run t15 shared the
machine; the routed clock balance of ``flow/clock_rebalance.tcl`` was not in
this run (it came later, and was probed on the same database, see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - t13 (extraction)
     - t13e (placement estimate)
     - t13h (extraction over estimates)
   * - before repair, as the stage reads it
     - -319.6 ps setup, -109.5 ps hold, 770 slew pins
     - -309.1 ps, -101.9 ps, 23 slew pins
     - -319.6 ps, -109.5 ps, 770 slew pins
   * - after repair, before the route
     - -219.6 ps setup (TNS -7,457 ps), hold +5.0 ps, 278 slew pins
     - -272.7 ps, hold +5.0 ps, 0 slew pins
     - -284.0 ps (TNS -28,674 ps), hold -13.2 ps, 139 slew pins
   * - cells added, nets routed again
     - 5,416 and 11,900
     - 3,484 and 7,879
     - 5,158 and 11,121
   * - route, violations after each pass
     - 0 at the end (one DRT-1231 retry)
     - 19 at the end (one retry)
     - 43,785, 2,808, 1,898, 145, 16, 9, 9, 2 (one retry; 2 left)
   * - final layout, SS, the flow's extraction (``flow/final.tcl``)
     - -555.4 ps (TNS -65,112 ps), hold -27.0 ps (signoff)
     - -354.8 ps (TNS -69,683 ps), hold -16.3 ps
     - -412.0 ps (TNS -84,550 ps), hold -1.7 ps

The stage now sees what its new nets cost before they are routed (-284.0
ps where the extraction alone read -219.6 ps), and the route then loses
128 ps more, where t13's lost 336 ps. The worst endpoint is again the port's
DRS data register (``u_port.g_section[1].drs_data_q[81]``), launched from
column 1's read buffer, whose clock arrives at 769.7 ps, and captured at
540.3 ps: 229 ps of the 412 ps are clock skew between the two regions, which
the tree stage had balanced to within about 25 ps on its estimates. The rest
is the crossing itself, 1,145 ps from ``out_valid_q`` through the arbiter's
grant, the 512-bit select and a ``BUFx16f`` driving 46.9 fF (270.1 ps) into
section 1.

Probe of the routed clock balance on the same database (no repair, the
extraction over estimates): the 23 regional ``core_clk`` gates' mean leaf
arrivals spread from 592.4 ps (``u_gate_port1.gate``) to 770.5 ps
(``u_gate_column1.gate_part1``); moved by whole pads of 21.8 ps towards
681.5 ps, 4 pads removed after column 1's gate part and 1 to 4 pads added
after each other gate, they spread from 647.2 to 691.2 ps, and setup read
-222.8 ps in place of -319.6 ps (TNS -29,851 ps in place of -70,929 ps), hold
-92.1 ps in place of -109.5 ps. That step is in the repair stage from commit
a3b4cb0 on (``eco_clock_balance``).

Not run: signoff, own checks, flat timing, FF and TT on t13h's final layout.
