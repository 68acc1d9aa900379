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
