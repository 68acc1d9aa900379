Run t13: the top on the partitions' new grid
============================================

Run t13 takes the top through the flow of commit 6659497, whose only change
from t12's scripts is the partitions' placement on a 0.432 um grid (commit
00bbf8b). It reads the same synthesis and p10's views. Its first detailed
route was stopped in its second pass to leave the cores to t12's repair
stage and the release runs. Started again from the global routes while the
top's release run was in its last, single-threaded checks, it routed to 23
violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - t12
     - t13
   * - channels between partitions
     - 8.004 um
     - 7.668 um
   * - placed, func, SS, ideal clocks
     - -69.6 ps
     - -68.3 ps (TNS -3,183.8 ps)
   * - trunk at the top's 23 ``core_clk`` gate parts (estimate)
     - 312.1 to 326.2 ps
     - 325.7 to 345.6 ps
   * - trunk at the partitions' ``core_clk`` pins (estimate)
     - 270.1 to 289.2 ps
     - 288.4 to 301.0 ps
   * - hold endpoints before repair, hold buffers at the tree
     - 9,962, 17,826
     - 10,180, 12,754
   * - after the tree (estimate, SS)
     - -316.0 ps setup, -50.3 ps hold
     - -319.4 ps setup, -108.5 ps hold
   * - global route, after repair
     - -301.5 ps setup, -40.5 ps hold, no overflow
     - -303.0 ps setup, -91.1 ps hold, no overflow after 10 extra iterations
   * - detailed route, violations after each pass
     - 46,949, 10,562, 8,661, 1,022, 328, 223, 182, 139
     - 47,475, 11,172, 8,692, 821, 282, 102, 39, 23 (57 minutes on twelve threads)

The tree stage's hold repair stopped earlier than t12's (RSZ-0064, unable to
repair all hold checks within margin) and left -108.5 ps at
``u_axil.r_data_q[27]``, a ``cfg_clk`` register, with 5,072 fewer buffers.
The top repairs hold again on the routed database, so this is not judged
here. The floorplan check passes every item on t13's placement, among them
the new pin-side items for the scan ports (see the flow document, Floorplan
check).

The 23 are 9 end-of-line keep-outs, 8 shorts, 3 end-of-line spacings and
three cut and metal spacings, in the port band (8 near x = 360 to 400 um and
8 near x = 200 to 240 um, y = 240 to 280 um) and in the band above the
partitions.

The repair stage on the routed database then read, at SS and FF on the
extracted routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - before repair
     - after repair (before the route of the changed nets)
   * - setup
     - -319.6 ps (TNS -70,929 ps)
     - -219.6 ps (TNS -7,457 ps), by resizing and swapping only
   * - hold
     - -109.5 ps
     - +5.0 ps, with 5,059 hold buffers
   * - slew and capacitance pins
     - 770 and 1
     - 278 and 0, with 357 buffers on 501 nets

It added 5,416 cells and had 11,900 nets to route again; that route counted
5,266 violations at 10% of its first pass, where it was stopped so that
the session could end with no run going. The
tree stage's earlier stop in hold repair (above) left more to this stage:
5,059 hold buffers against t12's 810.

Not run: the rest of the repair stage's route, the final layout and every
routed check.
