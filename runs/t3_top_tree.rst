Run t3: the top's first clock tree
==================================

Run t3 placed the top on the frozen RTL (the placement ran on 2df18bc, whose
top differs from 9504371 only in the handshake fix of be419e7; the clock
tree ran on 9504371) and built its clock tree with ``flow/cts.tcl``. The
partition was not routed yet, so the top read views of the partition's
clock tree database of run p4 (``FLOW_VIEW_SOURCE=8_cts``), whose arcs
carry the partition's own clock latency. The top's DFI budgets count from
virtual clocks 428.9 ps late, the partition's mean ``ch_clk`` arrival.

Placement
---------

The partitions now sit 8.00 um apart (the earlier floorplan rounded two
origins up to 8.02 um), and the die is 604.4 x 304.6 um. Placed timing
reads -396.9 ps in func, on paths from the partitions' ready pins into the
port band. Those are not real misses: the partition views carry 300 to
430 ps of clock latency while the top's own clocks are still ideal.

Clock tree
----------

The trunks reach the nine ``core_clk`` gates from the pin at the north
centre through repeaters every 80 um, and every partition's ``core_clk``
pin and the three ``cfg_clk`` divider registers are trunk ends of their own.
The first balance padded each regional gate in front of its clock pin,
which spread the gates' arrivals from 248 to 431 ps. Padded after the gate,
the same tree gave 239.0 to 256.9 ps.

.. code-block:: text

   gate                         clock        trunk_ps   leaves_min   leaves_max
   u_gate_port2.gate            core_clk        243.8        573.0        690.8
   u_gate_column3.gate          core_clk        248.5        561.0        721.7
   u_gate_config.gate           cfg_clk         418.5        670.7        709.3

``make checks-trachyte_mc CHECKS_STAGE=8_cts``:

.. code-block:: text

   FAIL  core_clk insertion delay 723.8 ps at g_column[3].u_read_buffer.out_data_q[254]$_DFFE_PP_/CLK (limit 350 ps, 12713 flops)
   FAIL  core_clk skew 487.5 ps, u_cfg_divider.cfg_phase_q$_DFF_P_/CLK at 236.3 ps to g_column[3].u_read_buffer.out_data_q[254]$_DFFE_PP_/CLK (limit 80 ps)
   FAIL  cfg_clk insertion delay 711.6 ps at u_config.refresh_q[12]$_SDFFE_PP0P_/CLK (limit 420 ps, 614 flops)
   pass  cfg_clk skew 37.6 ps
   FAIL  core_clk trunk spread 62.7 ps over 9 gates (limit 30 ps)
   pass  12898 of 13327 flops behind a regional gate (96.8%, limit 85%)
   pass  SLVT 3875 of 81281 cells (4.8%, limit 28%)

The trees below the top's gates are the cause. A column's 602 DRS
registers and its 72 gates from synthesis hang on one gate, and the tree
builder stacks three trees there: below the regional gate, below each gate
from synthesis, and below the leaf buffer of the registers. That is 300 to
470 ps after the trunk, against the plan's 130 ps. The balance then pads
every subtree to the latest one. The trunk spread grew from 18 ps to
62.7 ps during timing repair and legalisation, which moved the pads that
sit at the gates.

Repair added 11,370 hold buffers and left hold at -64.2 ps. Setup ends at
-379.1 ps (TNS -11,971 ps), mostly on the enables of the gates from
synthesis: their clock arrives the depth of their own subtree before the
registers that launch the enable.

.. list-table::
   :header-rows: 1

   * - Figure
     - placement
     - clock tree
   * - cells
     - 65,542
     - 81,281
   * - setup WNS func (ps)
     - -396.9 (ideal top clocks)
     - -379.1
   * - hold WNS (ps)
     - -244.5 (no repair)
     - -64.2
   * - utilization of the core outside the macros
     - 67%
     - 67%

Global routing of the top was started anyway to see its congestion. It went
into the router's extra iterations to remove overflow and was still at the
14th of 100 after 75 minutes, when it was stopped; it gave no final
congestion report.

Next: shallower trees under the top's gates (fewer, stronger gates from
synthesis on the wide registers, or their registers on the regional tree),
which is where the 350 ps target and the enable timing are both lost. Not
done: routing of the top, which waits for timing that is nearly met, and
the top's views of the routed partition.
