Run t25: the top on p14e, with the repair stage routing every SRAM net again
===========================================================================

Run t25 is the top on main's RTL and partition p14e
(``p14e_partition_rebuild.rst``), on the flow of 7a46add. Its floorplan,
grid and the stages up to the detailed route are t24's
(``t24_top_p14d.rst``); it differs in the repair stage on the routed
database, where every net on a buffer or remap SRAM pin loses its wires
before the stage's route, a stop on a pin without an access point
(DRT-1231) takes the wires off every net of the stopped macro, and after
one such retry every signal net is routed again (``flow/eco.tcl``,
``eco_reroute_masters`` and ``eco_access_retries`` in
``flow/settings_trachyte_mc.tcl``).

Why the repair stage's route stopped
------------------------------------

In t23, in t24 (three times) and in a run of commit d4f272a, the repair
stage's detailed route stopped with DRT-1231 on a pin of column 0's upper
buffer SRAMs (``rd_out[51]``, ``rd_out[56]``, ``rd_out[155]``,
``wd_in[123]``, ``wd_in[141]``, ``wd_in[208]``). The router's source raises
it where it sets up the pins of one part of the die (a worker's box): a pin
that the part holds must have at least one access point inside the box.
On a net that already has wires, the router finds the pin from a wire end
that touches it, and keeps only those of the pin's access points that lie
in the box. The stage's route runs in a new session, which computes the
access points again, while the first route's wires stay. A pin whose new
access points lie elsewhere than the wire end that touches it can then be
held by a box that holds the wire end but none of the points, and the
route stops. The boxes are built from the global router's gcells, 0.57 um
squares from the die's origin (read from t25's global-route database).
Each SRAM pin is a 36 by 24 nm rectangle on M4 at the pin edge. A gcell
line in x runs through the pins of column 0's upper SRAMs (x = 94.616 to
94.652 um, line at 94.620 um, 4 nm inside the pin's outer edge), so a wire
end on the outer 4 nm lies in another box than the rest of the pin. Two
other pin edges meet a line too: column 3's lower SRAMs (477.636 to
477.672 um, line at 477.660 um, 12 nm inside) and column 2's upper SRAMs
(393.834 to 393.870 um, line on the pin's inner edge); no stop was seen on
them. Lines in y cross some pins of every SRAM, but a horizontal wire ends
at the pin's own height, on the same side of such a line as the access
point. The M7 straps over column 0's upper pin edge
(``t24_top_p14d.rst``) do not enter this test.

After t25 the floorplan moves each SRAM pair by the smallest step that
keeps 0.1 um between its pins and the gcell lines (column 0 by -0.133 um,
1 by +0.093, 2 by -0.101 and 3 by +0.125 um; the remap pairs were clear),
and stops if a line still runs through an SRAM's pins; a floorplan of the
current files placed every SRAM pin 0.101 um or more from a line, and the
same script with the step left out stopped on column 0's upper read SRAM
(94.616 to 94.652 um). ``make checks-trachyte_mc CHECKS_STAGE=9_groute``
on t25's database fails the new item: 6 of 24 SRAMs have a line through
their pins (columns 0 and 2 upper, column 3 lower). t25 itself was laid
out before that change.

Routing every SRAM net again takes the first route's wire ends off every
SRAM pin, so the stage's route reaches those pins only through the access
points of its own session. 7,511 nets touch an SRAM pin.

How the run was made
--------------------

As t24: the partition's views were first written from its tree database,
one corner a session (``FLOW_VIEW_SOURCE=8_cts``), and the top was made to
the tree with ``make -o build/mc_channel/mc_channel.lef -o
build/mc_channel/mc_channel_ss.lib -o build/mc_channel/mc_channel_tt.lib -o
build/mc_channel/mc_channel_ff.lib -o build/trachyte_mc/digest/floorplan
cts-trachyte_mc``. Once the partition was final, ``make
abstract-mc_channel`` wrote its final views, and the same command with
``flow-trachyte_mc`` ran the stages from the placed timing report on. Four
threads, twelve for the detailed route and the repair stage.

Placement, tree and global route
--------------------------------

Up to the tree every figure is t24's: placed with ideal clocks -162.2 ps on
the tree views and -105.3 ps on the final views (TNS -71,933 ps), shift
+148.8 ps, hold +16.4 ps, 76,462 cells; 86 trunk buffers and 1,541 tree
buffers on 565 nets, core_clk's latest subtree 661.7 ps and cfg_clk's
675.2 ps; after the tree's repair setup -65.4 ps (TNS -9,013.6 ps), hold
-88.1 ps, 15,253 hold buffers.

The global route stage (41 minutes) had no overflow. Before its repair it
read -155.6 ps, as t24; after it -99.8 ps (TNS -3,071.2 ps) and hold
-82.7 ps, against t24's -101.8 ps, -3,046.8 ps and -83.1 ps, on the same
endpoints (``u_drs_arbiter.relay_data_q[1][134]``, then partition 3's
write data ``u_ch3/wd_data[253]`` at -51.9 ps). The stage's setup repair
does not repeat to the last picosecond on the same inputs and thread count.

Detailed route
--------------

The detailed route (twelve threads, ``route_end_iter`` 7, 88 minutes, the
first part beside the partition's signoff run and own checks) ended its
eight passes with 46,189, 9,749, 8,198, 420, 56, 25, 19 and 15 violations
(t24: 46,428, 10,415, 8,017, 427, 76, 10, 5 and 5). None of the 15 lies at
the partitions' north edges or the buffer SRAMs' pin corners. Ten are on
M2 and M4 among signal nets at four spots of logic (x = 204.7 to 206.7 um
and y = 272.0 to 275.3 um above column 1's write pair, five of them
shorts; and x = 139.5 um, y = 236.9 um between columns 0 and 1, one
end-of-line spacing with its keep-outs); one is a short on M2 at x = 366.7
um, y = 161.1 um below column 2's read pair, and two are metal spacings on
M3 against a grid via stack: VDD at x = 339.9 um, y = 162.8 um, the top end
of a core M5 strap 2.4 um below column 2's lower read SRAM (t24's five lay
at such a strap end below remap way 3), and VSS at x = 215.5 um, y = 284.0
um.

Repair stage on the routed database
-----------------------------------

On the routed extraction with the changed nets estimated (hybrid), the
stage read -149.2 ps of setup (TNS -4,566.1 ps), -90.5 ps of hold and 917
slew violations before its repair (t24: -142.9 ps, -91.0 ps, 892). The
routed balance of the regional core_clk trees took setup to -132.6 ps. The
repair reached +5.0 ps of setup and +5.0 ps of hold in its own view, with
746 hold buffers and 4,922 cells added in all, and 122 slew violations
left. 19,255 nets lost their wires to be routed again, 8,986 of them only
because they touch an SRAM pin (t24: 10,164 nets). The global route of
those nets ended its ten extra iterations with 5 gcells over capacity (M2
and M6), at the pin corner of column 1's upper read SRAM. The stage's
detailed route ended its first pass with 53,300 violations (t24: 30,020)
and its second with 2,203, and in its third pass it stopped on a pin
without an access point once more: ``g_column[3].u_write_buffer.used_q[20]$_SDFF_PP0_/SE``,
the scan enable of a standard-cell flop, not an SRAM pin. Routing the SRAM
nets again therefore does not cover every such stop: a standard cell's
access points also come out elsewhere in the stage's session, where the
repair placed new cells beside it. The stage took that net's wires off and
started its route a second time (its one retry at the top). That start
ended its first two passes with 53,287 and 2,225 violations and stopped in
its third pass too, on ``u_drs_arbiter.relay_data_q[0][494]$_DFFE_PP_/SI``,
the scan input of another flop, about 100 minutes after the stage's route
first began. At 14:02 the stage took the wires off all 92,309 signal nets
and began to route them again on its global routes, as the first detailed
route did. That route ended its first three passes with 46,787, 8,471
and 6,671 violations without a stop (15:05; the first detailed route's
were 46,189, 9,749 and 8,198), and then went on. A route of every net takes
about 90 minutes, and the session ends before it can finish, so t25 has no
final layout.

Since then the top's stage routes every signal net again from the start
(``eco_access_retries`` -1, commit 85a2392): three stops in t24 and two in
t25, each after one to three passes, cost more than one route of every
net.
