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
     - -69.5 ps (TNS -3,647.1 ps), from the stage's ``place_timing.txt``; an earlier version of this record gave -68.3 ps (TNS -3,183.8 ps), which that report does not hold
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

It added 5,416 cells and had 11,900 nets to route again. The tree stage's
earlier stop in hold repair (above) left more to this stage: 5,059 hold
buffers against t12's 810.

The repair stage, run again from the same routed database on the same
scripts (commit 3bc42f7), routed the changed nets to 0 violations: one net
without pin access lost its wires (DRT-1231) and the route was started
again, and the stage took 57 minutes on twelve threads. The final layout
followed (``flow/final.tcl``, fill, extraction and its own timing report).

The repair stage's route costs setup
------------------------------------

The final layout reads, on its own extraction at SS:

.. code-block:: text

   worst slack max -555.40
   worst slack min -27.04
   tns max -65112.35

The stage's own figure before its route was -219.6 ps, so routing the
changed nets took up to 336 ps from the worst endpoint. Its path, from
column 1's ``u_read_buffer.out_valid_q`` to the port's
``g_section[1].drs_data_q[52]``, runs through three stages that the route
made slow:

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time   Description
        1  38.3  180.2  217.1 1476.0 v _73243_/Y (AO33x2_ASAP7_75t_SL)
        1  25.2   45.5  216.3 1692.3 v place9286/Y (BUFx10_ASAP7_75t_SL)
        1  46.5  203.2  101.4 1793.8 v wire40668/Y (BUFx2_ASAP7_75t_SL)
        1   2.6   38.4  233.1 2026.9 v _73244_/Y (OR2x2_ASAP7_75t_SL)

``wire40668`` is one of the 357 buffers that the stage's slew repair put on
501 nets. The stage repairs on the extracted parasitics of the routed
database, in which a net that it creates has no wire until the next
extraction, so it sized that buffer for a net without a wire; routed, the
net is 46.5 fF. The same holds for the 5,059 hold buffers, each of which
splits a routed net into two nets that the stage sees without wires. The
next step for this stage is to judge its changes on parasitics that include
the new nets: global routes of the changed nets with their parasitics
estimated from them, or a second, sizing-only round on the extraction of
its own route. A sizing-only round on the final layout was tried by hand
and stopped with a crash of the resizer (signal 11 in
``GlobalRouter::addDirtyNet``, from a cell swap in a session with no
global routes), so it is not judged.

The clock nets are not the cause: their 4,787 nets have the same wire
length in the routed database before the stage and in the final layout,
and the own checks read the same arrivals in both (``core_clk`` at
789.2 ps before the stage and 792.1 ps after it at column 1's read
buffer).

Own checks on the final layout
------------------------------

``make checks-trachyte_mc`` (4 of its items fail):

.. code-block:: text

   pass  channel u_ch0 to u_ch1 7.67 um (limit 8 um)
   pass  14189 of 14241 flops behind a regional gate (99.6%, limit 85%)
   FAIL  core_clk insertion delay 792.1 ps at g_column[1].u_read_buffer.line_tag[59][6]$_DFFE_PP_/CLK (limit 350 ps, 13625 flops)
   FAIL  core_clk skew 230.2 ps, u_port.head_q[17]$_DFFE_PP_/CLK at 562.0 ps to g_column[1].u_read_buffer.line_tag[59][6]$_DFFE_PP_/CLK (limit 80 ps)
   FAIL  cfg_clk insertion delay 651.9 ps at u_cfg_reset_sync.stage1_q$_DFF_PN1_/CLK (limit 420 ps, 615 flops)
   pass  cfg_clk skew 31.2 ps
   FAIL  core_clk trunk spread 111.2 ps over 23 gates (limit 30 ps)

t13's routed trunk is later and wider than t12's (696.6 ps, 136.3 ps and
47.2 ps): ``u_gate_column1.gate_part1`` sees the edge at 416.2 ps against
339.1 ps estimated after the tree, and ``u_gate_port1.gate`` at 310.8 ps.

``make flat-timing`` (both netlists and their SPEF):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - core_clk skew, top to partition
     - Trunk spread, 31 gates
   * - func SS
     - -555.4 ps (TNS -123,882 ps)
     - -27.0 ps
     - 239.6 ps
     - 111.2 ps
   * - func FF
     - -126.4 ps (the same ``drs_data_q[52]``)
     - -76.8 ps (TNS -76,427 ps)
     - 199.1 ps
     - 65.2 ps
   * - shift SS
     - -127.2 ps
     - +1.7 ps
     - 239.6 ps
     - 111.2 ps
   * - shift FF
     - +239.1 ps
     - -5.0 ps
     - 199.1 ps
     - 65.2 ps

Hold at FF fails on the DFI outputs (``dfi0_wrdata[86]`` at 273.3 ps
against 350 ps), as in t12 (-76.8 ps there too). The top's SDC gives each
virtual PHY clock a fixed source latency of 340 ps, the partition's mean
``ch_clk`` latency at SS, while at FF the partition's registers see their
clock at 197.6 ps, so the budget itself does not follow the corner. The
partition's timing views give the output 609.0 ps (SS) and 357.2 ps (FF)
after its ``ch_clk`` pin at the smallest load, where the flat hold path
reaches the partition's pin about 220 ps (FF) and 372 ps (SS) after it;
the top's timing on the views therefore sees these outputs well after the
flat netlist does and reports no hold miss there. The difference between
the views' arcs and the flat paths is not explained here and is open.

Sign-off
--------

The release run on t13's final layout (commit 3bc42f7) is recorded in
``release_1.0.rst``: 23 checks pass, and routing, DRC and LVS pass every
measured item (0 router violations, 0 DRC markers, no short). Slack, clocks
(port skew 101.6 ps at SS) and electrical (352 slew pins at SS) fail, and
record fails on ``timed_endpoints`` alone.

``signoff run signoff/trachyte_mc.toml --only
bench,size,placement,routing,power,slack,exceptions --record -j 4`` wrote 14
figures of t13 to ``runs/signoff.csv`` (die 168,255 um2, setup -555.4 ps,
hold -27.0 ps, 234.8 mW, 1,822,086 um of wire). ``timed_endpoints`` comes
from another check: ``--only constrained --record`` wrote it (76,886; the
constrained check passed 19 of 19 items there).

Scan shift on t13's final netlists (``make sim-scan-trachyte_mc``) passes
all ten chains, and ``make views`` builds and reads back the nine views of
each level from p10's and t13's final databases.

Not run on t13: a second repair round on its final layout (the hand-tried
sizing round crashed, above).
