Tree latency reports of runs p10, t12 and t13
============================================

The tree stage writes ``build/LEVEL/cts_latency.txt`` after it has balanced
the trunks and subtrees (flow document, Clock trunks). The figures are in ps
at SS, from placement parasitics with the clock wires estimated on
``cts_wire_layer``, so they are estimates. ``trunk_ps`` is the arrival at
the gate's clock pin from the clock's source pin, and ``leaves_min`` and
``leaves_max`` bound the arrivals at the registers and SRAM clock pins below
the gate. A partition clock pin at the top is listed with its arrival and
no leaves.

Partition, run p10
------------------

``build/mc_channel/cts_latency.txt`` of run p10, from the tree database that
the run went on from (gates beside the ``core_clk`` pin). The report is
complete.

.. code-block:: text

   gate                         clock        trunk_ps   leaves_min   leaves_max
   u_core_gate.gate             core_clk         42.3        271.5        293.8
   u_core_gate.gate_part1       core_clk         42.4        268.3        297.2
   u_tracker_gate.gate          ch_clk          118.5        312.4        335.6
   u_scheduler_gate.gate        ch_clk          110.0        314.1        333.5
   u_dfi_gate.gate              ch_clk          105.4        313.6        333.6

Top, run t12
------------

``build/trachyte_mc/cts_latency.txt`` of run t12, from the tree stage that
the run went on from, on p10's partition. Of its 33 lines, those of
``u_gate_column1`` (two parts) and of ``ch1_clk`` to ``ch3_clk`` (52.0 ps
each, like ``ch0_clk``) are left out.

.. code-block:: text

   gate                         clock        trunk_ps   leaves_min   leaves_max
   u_gate_port0.gate            core_clk        318.5        609.1        624.3
   u_gate_port0.gate_part1      core_clk        312.5        611.4        622.6
   u_gate_port1.gate            core_clk        324.2        606.6        624.8
   u_gate_port1.gate_part1      core_clk        320.2        606.6        621.4
   u_gate_port2.gate            core_clk        314.9        608.6        623.4
   u_gate_port2.gate_part1      core_clk        325.3        606.7        623.0
   u_gate_port2.gate_part2      core_clk        322.1        606.0        622.4
   u_gate_port2.gate_part3      core_clk        315.4        605.3        629.4
   u_gate_port3.gate            core_clk        319.2        609.5        625.0
   u_gate_remap.gate            core_clk        324.1        606.0        627.4
   u_gate_remap.gate_part1      core_clk        312.4        610.9        610.9
   u_gate_remap.gate_part2      core_clk        312.1        540.8        631.3
   u_gate_column0.gate          core_clk        313.2        574.0        623.2
   u_gate_column0.gate_part1    core_clk        326.2        603.1        630.0
   u_gate_column2.gate          core_clk        322.9        606.3        624.7
   u_gate_column2.gate_part1    core_clk        320.7        605.3        631.8
   u_gate_column2.gate_part2    core_clk        315.5        555.2        626.7
   u_gate_column3.gate          core_clk        324.6        606.8        626.4
   u_gate_column3.gate_part1    core_clk        316.2        605.3        624.8
   u_gate_column3.gate_part2    core_clk        320.1        605.8        625.5
   u_gate_column3.gate_part3    core_clk        325.9        578.1        624.8
   u_gate_config.gate           cfg_clk         407.6        575.8        601.0
   u_ch0/core_clk               core_clk        289.2            -            -
   u_ch1/core_clk               core_clk        272.2            -            -
   u_ch2/core_clk               core_clk        270.1            -            -
   u_ch3/core_clk               core_clk        270.3            -            -
   u_ch0/ch_clk                 ch0_clk          52.0            -            -

The top's 23 ``core_clk`` gate parts see the edge at 312.1 to 326.2 ps and
the partitions' pins at 270.1 to 289.2 ps, which with the partition's 42 ps
from pin to gate puts every ``core_clk`` gate of both levels at 312.1 to
331.2 ps. The leaves of the top land at 540.8 to 631.8 ps, against the
320 ps of the design plan.

Top, run t13 (released)
-----------------------

``build/trachyte_mc/cts_latency.txt`` of run t13, the top of release 1.0,
on the same partition with the committed floorplan. Of its 33 lines, those
of ``ch1_clk`` to ``ch3_clk`` (52.0 ps each, like ``ch0_clk``) are left out.

.. code-block:: text

   gate                         clock        trunk_ps   leaves_min   leaves_max
   u_gate_port0.gate            core_clk        332.2        619.3        634.8
   u_gate_port0.gate_part1      core_clk        325.7        622.5        637.5
   u_gate_port1.gate            core_clk        334.7        619.2        639.9
   u_gate_port1.gate_part1      core_clk        337.4        616.8        637.4
   u_gate_port2.gate            core_clk        339.5        625.0        634.9
   u_gate_port2.gate_part1      core_clk        332.3        619.4        637.3
   u_gate_port2.gate_part2      core_clk        338.7        616.0        635.3
   u_gate_port2.gate_part3      core_clk        336.9        618.6        638.8
   u_gate_port3.gate            core_clk        339.7        619.9        631.4
   u_gate_remap.gate            core_clk        328.2        617.9        638.7
   u_gate_remap.gate_part1      core_clk        345.3        625.0        625.0
   u_gate_remap.gate_part2      core_clk        337.1        525.3        676.6
   u_gate_column0.gate          core_clk        328.3        592.5        637.8
   u_gate_column0.gate_part1    core_clk        339.1        617.5        642.7
   u_gate_column1.gate          core_clk        335.1        586.1        638.3
   u_gate_column1.gate_part1    core_clk        333.2        562.3        639.8
   u_gate_column2.gate          core_clk        345.4        617.0        638.2
   u_gate_column2.gate_part1    core_clk        336.3        617.8        638.4
   u_gate_column2.gate_part2    core_clk        345.6        564.7        637.7
   u_gate_column3.gate          core_clk        334.9        619.3        639.2
   u_gate_column3.gate_part1    core_clk        345.5        626.4        637.7
   u_gate_column3.gate_part2    core_clk        341.5        620.6        634.7
   u_gate_column3.gate_part3    core_clk        331.8        584.8        636.1
   u_gate_config.gate           cfg_clk         443.7        605.8        626.0
   u_ch0/core_clk               core_clk        295.9            -            -
   u_ch1/core_clk               core_clk        296.5            -            -
   u_ch2/core_clk               core_clk        288.4            -            -
   u_ch3/core_clk               core_clk        301.0            -            -
   u_ch0/ch_clk                 ch0_clk          52.0            -            -

The top's 23 ``core_clk`` gate parts see the edge at 325.7 to 345.6 ps and
the partitions' pins at 288.4 to 301.0 ps (330.4 to 343.0 ps at their gates with the
partition's 42 ps). The leaves of the top land at 525.3 to 676.6 ps. Routed,
the gate parts see the edge at 305.0 to 416.2 ps and the top's
``core_clk`` registers at 562.0 to 792.1 ps (own checks on the final
layout, run record of t13).
