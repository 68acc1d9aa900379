Run t23: the top on main's RTL and partition p14c
==================================================

Run t23 lays out main's top RTL (that of a6af09c, with the read-return and
decode-set repairs) on the final views of partition p14c
(``p14c_partition_rebuild.rst``), from synthesis, with the flow of commit
f2fc7c1 and the constraints of main. The flow ran on four threads, twelve
for the detailed route and the repair stage. The die is 533.79 x 309.15 um
(165,021 um2).

Placement
---------

The first placement on these views, with the register groups of 6fc7784
and a second global placement that was timing driven like the first, read
-367.7 ps with ideal clocks (TNS -500,894 ps, 83,857 cells), where t21 had
read -95.6 ps on p14b's views. Its worst paths ran through the remap
lookup (``u_remap.way_q`` to ``u_remap.s5_page``) and from the DRS
arbiter's select register into the relay's data, with the cells of one
path placed from x = 23 to 286 um and back, and 11,890 buffers from the
placement's slew repair (5,840 slew violations):

.. code-block:: text

   Startpoint: u_drs_arbiter.data_select_q[0]$_SDFFE_PP0N_
   Endpoint: u_drs_arbiter.relay_data_q[0][223]$_DFFE_PP_
   cell                                          x (um)   y (um)
   _79383_/Y (INVx8_ASAP7_75t_SL)                 391.3    278.9
   wire43919/Y (BUFx16f_ASAP7_75t_SL)             167.1    159.8
   place30534/Y (BUFx12f_ASAP7_75t_SL)              2.8    192.5
   wire42258/Y (BUFx16f_ASAP7_75t_SL)             189.1    235.4
   wire39849/Y (BUFx16f_ASAP7_75t_SL)              67.7    284.3
   _81559_/Y (AO222x2_ASAP7_75t_SL)                23.0    197.6
   _81560_/Y (AO21x2_ASAP7_75t_SL)                204.9    298.9
                                 -343.2   slack (VIOLATED)

A placement on views written from p14c's tree database (an early start,
``FLOW_VIEW_SOURCE=8_cts``) had read -297.7 ps, also at the remap lookup.
So on p14b's final views, p14c's tree views and p14c's final views (the
two final sets a few picoseconds apart at their pins), the same flow gave
-95.6, -297.7 and -367.7 ps. Two trials placed again from
the same floorplan and views:

.. list-table::
   :header-rows: 1

   * - Placement
     - Placed, func SS, ideal clocks
     - TNS (ps)
     - Cells
   * - both global placements timing driven (6fc7784)
     - -367.7 ps (remap lookup)
     - -500,894
     - 83,857
   * - first timing driven, second (after the gather) by wire length
     - -96.4 ps (DFI read inputs; core_clk -70.4 ps at ``u_ch3/wd_data``)
     - -73,037
     - 76,482
   * - both by wire length
     - -576.9 ps (``u_port.skid_q``)
     - -201,460
     - 70,694

The second keeps the first placement's timing reweight and the resizer's
changes of its timing-driven pass, and places only around the gathered
registers again by wire length. Commit f2fc7c1 makes that the flow, and a
second run of the stage on that commit gave the same placement to the digit
(``place_timing.txt`` byte for byte). Shift reads +142.1 ps placed.

Tree and global routes
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - t22 (p14b's views)
     - t23
   * - tree
     - 84 trunk buffers, 1,533 tree buffers on 581 nets; core_clk pads
       1,769, 714 and 590; cfg_clk 98, 40 and 43 up to 635.6 ps
     - 85 trunk buffers, 1,557 tree buffers on 584 nets; core_clk pads
       1,707, 715 and 624 up to 628.1 ps; cfg_clk 125, 43 and 31 up to
       636.3 ps
   * - after the tree's repair (SS and FF)
     - setup -61.4 ps, hold -63.6 ps, 15,397 hold buffers
     - setup -35.2 ps (TNS -961.6 ps), hold -83.4 ps, 14,851 hold buffers
   * - global routes
     - no overflow; -92.4 ps before repair, -25.8 ps after, hold -54.6 ps
     - no overflow; -151.8 ps before repair, -53.8 ps after (TNS -2,021.4
       ps), hold -86.7 ps

On t23's global routes after repair the worst core_clk endpoints are
``u_ch0/xlt_valid`` (-53.8 ps), ``u_ch3/req_addr[24]`` (-35.3 ps), the
relay's data (``u_drs_arbiter.relay_data_q[1][106]``, -30.9 ps),
``u_port.req_ready_q`` (-24.2 ps) and the port's skid register (-19.2 ps).
The worst hold endpoints are at FF: ``cfg_ack_seen[0]`` (core_clk, clocked
at 348.4 ps) into ``u_config.wait_q[0]`` (cfg_clk, 514.4 ps), -86.7 ps, and
P1's decode-set registers from the range copies (``u_pipe.decode_dpa[4]``,
-67.8 ps). The global-route stage repairs no hold at the top
(``route_hold_repair``); the repair stage on the routed database does.

Detailed route
--------------

The detailed route (twelve threads, ``route_end_iter`` 7, 112 minutes,
the first 50 of them beside a CI run and the partition's own checks) ended
its passes with 46,350, 11,167, 9,100, 1,022, 427, 353, 331 and 328
violations (t22: 513 after the last pass). Of the 328, 211 are metal
spacing, 67 LEF rules and 50 shorts. 192 name ``VSS``: spacing on M5 along
the partitions' north edges (y = 140 to 160 um), where the partitions' pin
wires meet the top's grid. 109 name the read data of column 2's lower
read-buffer SRAM at its pin corner (x = 373.9 to 374.0 um, y = 165 to
168 um, M5 and M6), the same corner as in t22, and 89 and 68 the
partitions' read-data and write-data pins. The repair stage on the routed
database routes its changed nets with the same bound on passes and works
on these violations again.

Repair stage on the routed database
-----------------------------------

On the routed extraction with the changed nets estimated (hybrid), the
stage read -96.5 ps of setup (TNS -4,451.6 ps), -79.5 ps of hold and 913
slew violations before its repair. The routed balance of the regional
core_clk trees (pads of 21.7 ps) took setup to -82.9 ps. The repair then
reached +5.0 ps of setup and +5.0 ps of hold in its own view, with 833 hold
buffers and 4,420 cells added in all, and 152 slew violations left; 9,614
nets lost their wires to be routed again. Its first detailed route ended
its first pass with 30,057 violations and then stopped on a pin without an
access point (DRT-1231, ``g_column[0].u_write_buffer.u_upper.u_macro/wd_in[208]``);
the stage took that net's wires off and started the route again, which
ended its first pass with 30,073 violations. That route was still running
when the session ended, 92 minutes into the stage, so t23 has no final
layout: its routed database after the stage, the final figures and the
whole signoff run are still to come.

How the run was made
--------------------

f2fc7c1 changes ``flow/gplace.tcl``, which is in the partition's placement
digest too, so from that commit on the top's stages were made with ``make
-o`` on the partition's final files (``mc_channel.lef``, the three views,
``11_final.gds``, ``11_final.odb`` and ``11_final.spef``) and, for the
sign-off simulations, ``11_final.v``, to keep p14c's signed-off layout.
The partition takes neither branch of the changed code. The top's
placement stages of f2fc7c1 were taken from the trial run of the same
script (only its comments differ), with ``-o`` on the top's floorplan and
global placement digests.
