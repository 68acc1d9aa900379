Run t15: the top with P1's range compare registered, gates on the pin registers left out, and the repair stage on routed clock nets
===================================================================================================================================

Run t15 takes the top from synthesis to the final layout on the RTL of run
t14 (the write buffer's availability registers) with P1's range compare
registered beside the port head, and with three flow changes: synthesis
leaves the CXL port's pin registers, P1's registers and the remap update
register without gates of their own, the virtual PHY clocks take the
latency of each corner, and the repair stage on the routed database reads
the extraction over placement estimates and first balances the regional
clock trees on the routed clock nets. It reads p10's views, as t13 and t14
do; the partition was not rebuilt.

Tries that were stopped
-----------------------

Each try ran from synthesis and was stopped where the paths showed its
cause; the paths are from STA sessions on the stage's database with the
flow's parasitics (``report_checks``).

.. list-table::
   :header-rows: 1

   * - Try
     - Stopped at
     - What the paths showed
   * - the whole HDM decode registered beside the head, from the address
       that the head loads (the skid entry or the pins, selected first)
     - placement
     - -367.7 ps at ``u_pipe.channel[1]``, from ``m2s_req_addr[38]`` (400 ps
       input delay) through a 165 ps wire, the skid select, the compare and
       the channel select: the decode does not fit behind the CXL input
       budget
   * - only the range compare registered, behind the skid select, against
       the ranges in the west
     - placement
     - -101.9 ps at ``u_pipe.above_q[3]``: 158 ps of wire from the pins to
       the skid select and 126 ps more to the compare, which the
       configuration registers pulled west
   * - the pins compared before the skid select, against range copies on
       ``core_clk``
     - after the tree
     - setup -219.3 ps, hold -103.8 ps after 7,248 hold buffers (-151.2 ps
       before them) on the copies' own register path from the ``cfg_clk``
       ranges (``u_pipe.copy_limit``); the worst setup endpoints were the
       enables of gates from synthesis on the port's pin registers and P1's
       registers: -224.1 ps at the gate of ``u_port.g_section[1].drs_data_q``
       (``s2m_drs_ready`` through an ``AND2x6`` driving 162.9 fF, an enable
       setup of 160.2 ps, and the gate's clock at 444.8 ps against about
       600 ps at its registers), then the gates of ``u_port.head_q``,
       ``u_port.skid_q``, ``u_port.g_section[3].write_data_q``,
       ``u_pipe.a_*`` and the remap update register
   * - the same with synthesis leaving those registers ungated, but with
       module patterns that matched no module (read_slang names a module
       after its instance), so the netlist kept all 390 gates
     - placement
     - found from the netlist's gate count before the tree; synthesis now
       stops on a pattern that matches no register

The run
-------

The run recorded here is the last row: the pins, the skid entry and the
head each compared against range copies on ``cfg_clk`` beside the port, and
the pin registers, P1's registers and the remap update register with their
enable muxes (374 gates from synthesis in place of 390, 56,656 synthesized
cells in place of 52,118 in t14).

.. list-table::
   :header-rows: 1

   * - Figure
     - t14
     - t15
   * - synthesized cells, gates from synthesis
     - 52,118, 390 gates
     - 53,724, 384 gates
   * - placed, func, SS, ideal clocks (all groups; the DFI input budget
       with the virtual PHY clocks at 350 ps where t14 had 340 ps)
     - -69.5 ps (TNS -3,132.8 ps)
     - -79.5 ps (TNS -10,164.3 ps), the pins' compare at -78.3 ps
   * - after the tree (estimate, SS)
     - -306.0 ps setup, -82.3 ps hold, 14,014 hold buffers
     - -112.3 ps setup (TNS -4,650 ps), -63.9 ps hold, 16,756 hold buffers
   * - regional gates' trunk arrivals and leaves after the tree
       (``cts_latency.txt``)
     - trunk 346.8 to 364.6 ps, leaves 561.0 to 721.6 ps
     - trunk 311.5 to 328.5 ps, leaves 498.2 to 628.3 ps
   * - global routes, before and after repair
     - -254.0 ps after repair (TNS -14,962 ps), -120.6 ps hold
     - -265.4 ps before repair, -160.5 ps after it (TNS -13,314 ps),
       -58.4 ps hold, no overflow

After the tree the worst endpoints are no longer the pipe's advance and the
gates on the pin registers. Most hold buffers at the tree go to ``cfg_clk``
registers (the worst before repair is ``u_config.load_q[1]`` at -138.0 ps),
which the tree stage times at SS and FF in one session, where the divided
clock takes the slow corner's latency up to its divider at FF as well; the
range copies added 212 such registers.

On the global routes the worst endpoints are the port's DRS data register
in section 3, from column 0's read buffer (-160.5 ps at
``u_port.g_section[3].drs_data_q[47]``): the launch clock arrives at 628.5
ps and the capture clock at 512.1 ps, and the data take 1,009 ps to cross
from the west column to the east section through the arbiter's grant, the
select and three long nets (140.8, 165.4 and 113.6 ps).

Route and the repair stage
--------------------------

The detailed route (twelve threads, 58 minutes) ended its eight passes at
51 violations (47,848, 10,650, 8,036, 631, 203, 117, 52, 51). The repair
stage then read the routed top at -204.2 ps of setup, -80.8 ps of hold,
TNS -44,872 ps and 800 slew pins (extraction over estimates; t13's routed
top read -319.6 ps and -109.5 ps). Its first try stopped on EST-0104 before
any repair: the routed clock balance had removed pads by editing the
database, which left the estimator with nets that it had not updated; pads
now leave through ``remove_buffers``.

The routed clock balance (``eco_clock_balance.txt``) found the 23 regional
gates' means from 590.1 ps (``u_gate_port3.gate``) to 689.4 ps
(``u_gate_port1.gate``), and moved them towards 645.2 ps by 15 pads added
and 11 removed (pads of 22.1 ps on the extraction): setup -204.2 to -171.5
ps, TNS -44,872 to -27,533 ps, hold -80.8 to -79.8 ps. The repair then took
setup to -130.9 ps (TNS -4,218 ps, worst at the pins' compare
``u_pipe.above_q[2]``), hold to +5.0 ps and slew pins to 163, with 374 slew
buffers, 75 setup buffers, 13 clones, 331 resized cells and 261 hold
buffers; 2,253 cells were added and 5,350 nets routed again.

The route of the changed nets stopped once on a pin without an access point
(DRT-1231, ``g_column[3].u_read_buffer.out_data_q[199]``'s SE, in its third
pass), lost that net's wires and was started again; it ended at 0
violations (36,672, 2,083, then after the restart 36,690, 2,097, 1,180, 51,
8, 8, 0). The stage took 77 minutes on twelve threads.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Figure (SS, the flow's extraction, ``flow/final.tcl``)
     - t13
     - t13h
     - t15
   * - setup
     - -555.4 ps (signoff; the flow read the same endpoint)
     - -412.0 ps
     - -262.1 ps
   * - TNS
     - -65,112 ps
     - -84,550 ps
     - -43,887 ps
   * - hold
     - -27.0 ps (signoff)
     - -1.7 ps
     - +6.4 ps
   * - placed cells
     - 91,984
     - not counted
     - 94,653

The repair stage's own route cost 131 ps again (-130.9 ps before it, -262.1
ps after it). The worst endpoints are once more the port's DRS data register
in section 3, launched from column 0's read buffer: the launch clock arrives
at 645.6 ps and the capture clock at 539.1 ps, because the leaves below the
port section's gate spread over about 100 ps although the gates' means were
balanced, and the data take 1,067 ps across the die, through the arbiter's
grant fanned out to the select (a ``BUFx4f`` driving 44.7 fF for 177.2 ps),
the select itself (202.1 ps on its slew) and two long nets (140.1 and 128.4
ps). These are the two causes left at the top: skew below a regional gate,
which the routed balance does not reach, and a DRS crossing that has no
register between the columns and the port band.

``signoff run signoff/trachyte_mc.toml --only slack,clocks,electrical -j 8``
on the final layout (its slack and electrical checks took 33 minutes):
slack OPEN, 36 of 42 items pass: setup -262.1 ps at SS on 599 of 37,102
endpoints, -74.6 ps at TT on 21, +28.6 ps at FF; hold +3.9 ps at SS and
-14.0 ps at FF on 5 endpoints (``u_port.g_section[2].write_data_q[17]`` into
column 1's write-buffer SRAM); recovery -23.6 ps at SS from ``core_rst_n``
to the ``cfg_clk`` reset synchroniser. Electrical OPEN, 7 of 13: 284 pins over
the 320 ps slew limit at SS (worst 474.9 ps at ``_75233_/B1``), 41 at TT, 40
at FF. The clocks check had not finished when this record was written.

Not run on t15: a whole signoff run, the views and scan shift.
