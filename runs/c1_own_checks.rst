Run c1: first runs of the own checks
====================================

We ran the level check and the flat timing on the placed databases of runs
p3 and t2 (``7_place.odb``, commit e11cedb of the RTL), and the level check
of the partition on two clock tree databases: ``8_tree.odb``, written by the
clock tree stage before trunk balancing and timing repair, and ``8_cts.odb``
after both. No final
database, netlist or SPEF existed yet, so every timing figure below rests on
parasitics estimated from placement, and the SRAM paths on their
typical-only views.

Level targets
-------------

.. code-block:: text

   make checks-mc_channel CHECKS_STAGE=7_place CHECKS_FROM=<build folder of the flow>
   pass  SLVT 3232 of 71871 cells (4.5%, limit 28%)
   FAIL  utilization 60.4% (11255 um2 of cells on 18624 um2 of core outside macros), target 62.0%
   pass  14473 of 15694 flops behind a regional gate (92.2%, limit 85%)
   FAIL  insertion delay and trunk arrivals need a clock tree (ideal clocks)

   make checks-trachyte_mc CHECKS_STAGE=7_place CHECKS_FROM=<build folder of the flow>
   pass  SLVT 1651 of 57769 cells (2.9%, limit 28%)
   FAIL  channel u_ch0 to u_ch1 8.02 um (limit 8 um)
   FAIL  channel u_ch1 to u_ch2 8.02 um (limit 8 um)
   pass  channel u_ch2 to u_ch3 7.97 um (limit 8 um)
   pass  11160 of 11185 flops behind a regional gate (99.8%, limit 85%)

The clock items fail on a placed database by design, because ideal clocks
give no insertion delay. The two channels of 8.02 um are a real miss of
20 nm. The floorplan places the partitions 8 um apart, and each origin
lands on the placement grid, which moves two of the three gaps up. The top
floorplan can round each origin towards its western neighbour instead.

.. list-table:: Partition level targets (SS, late arrivals, placement-estimated parasitics)
   :header-rows: 1

   * - Item
     - Limit
     - ``7_place``
     - ``8_tree``
     - ``8_cts``
   * - cells
     -
     - 71,871
     - 73,660
     - 83,681
   * - SLVT share
     - 28%
     - 4.5%
     - 4.6%
     - 0.8%
   * - utilization
     - 62%
     - 60.4% (miss)
     - 62.4%
     - 66.0%
   * - flops behind a regional gate
     - 85%
     - 92.2%
     - 92.2%
     - 92.2%
   * - ``core_clk`` insertion delay
     - 595 ps
     - ideal
     - 361.4 ps
     - 364.0 ps
   * - ``ch_clk`` insertion delay
     - 595 ps
     - ideal
     - 438.7 ps
     - 506.5 ps
   * - ``ch_clk`` trunk spread (tracker, scheduler and DFI gates)
     - 30 ps
     - ideal
     - 33.7 ps (miss)
     - 9.0 ps

On ``8_tree`` the tracker gate's clock arrives at 109.7 ps and the scheduler
and DFI gates at 143.4 and 140.2 ps. The flow balances the trunk ends after
that database, and on ``8_cts`` the three gates arrive at 169.5, 170.9 and
178.5 ps. Every partition item passes there. Utilization rose from 60.4% to
66.0% with the cells that the tree and the hold repair added. The check asks
only for at least 62%, so this passes, but the core is now fuller than the
plan sized it for, and routing will show whether that costs anything. The
``8_tree`` column is from the first of several databases of that name,
which the clock tree stage rewrote as it was being tuned. A later one gave a
spread of 43.1 ps.

Flat timing at placement
------------------------

.. code-block:: text

   make flat-timing CHECKS_STAGE=7_place CHECKS_FROM=<build folder of the flow>

.. list-table:: Flat timing, placement, ideal clocks
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``
     - SS
     - -611.5
     - -754,887
     - -8.6
     - -2,924
   * - ``func``
     - FF
     - 25.9
     - 0
     - -18.3
     - -21,471
   * - ``shift``
     - SS
     - 165.4
     - 0
     - 33.2
     - 0
   * - ``shift``
     - FF
     - 320.8
     - 0
     - 11.3
     - 0

The top alone, timed against the partition's Liberty view, misses by
132.0 ps (run t2). Flat, the worst path is 480 ps worse and lies where the
view cannot see it. It starts inside ``u_ch3``, leaves on ``req_ready[3]``,
passes the top's issue logic, comes back on ``xlt_valid[3]`` and ends at the
translation FIFO's ready register:

.. code-block:: text

   Startpoint: u_ch3/u_xlt_fifo.wr_flush_req$_DFFE_PP_ (clocked by core_clk)
   Endpoint: u_ch3/u_xlt_fifo.wr_ready_q$_DFF_P_ (clocked by core_clk)
      395.33 ^ u_ch3/place7859/Y (BUFx3_ASAP7_75t_SL)
      521.72 ^ u_ch3/_063756_/Y (AND3x1_ASAP7_75t_L)
      789.75 ^ place17764/Y (BUFx2_ASAP7_75t_R)
      950.52 ^ _63929_/Y (OA21x2_ASAP7_75t_L)
     1341.17 ^ u_ch3/_064059_/Y (OA21x2_ASAP7_75t_L)
     1558.37 v u_ch3/u_xlt_fifo.wr_ready_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -611.49   slack (VIOLATED)

Each side of the boundary was given 450 ps for a path between a register and
a pin. A path that goes out and comes back in the same cycle has no budget at
either level, so the two hierarchical runs pass it and only the flat run
sees it. The top's translation valid must stop depending on the partition's
request ready in the same cycle (a registered ready or a skid buffer).
The next endpoints, ``u_ch3/u_core_port.halves_owed[7]`` (-582.1 ps) and
``u_ch3/u_xlt_fifo.wr_ptr_gray[3]`` (-570.3 ps), are also core-side
registers of ``u_ch3``. Their paths were not traced.

The second group is the configuration fields into partition 3, which miss
the 1000 ps bound by 144.4 ps end to end
(``u_config.timing_q[1][23]`` to ``u_ch3/u_cfg.write_after_read_s[3]``).
Each level bounds its own half of that path by one period, while flat
timing bounds the whole path by one period. The scan input of chain 9
(``u_ch3/u_dfi_port.dfi_wrdata[64]/SI``, -112.8 ps) is the long west-edge
scan route already named in run t2. Hold is before any hold repair.

Exceptions across the hierarchy
-------------------------------

The top SDC names partition pins with ``-to`` (configuration fields), which
OpenSTA rejects as endpoints in a flat netlist. Those are applied with
``-through``. The partition's exceptions are applied to each copy. To show
that they take effect, the worst ``core_clk`` to ``ch0_clk`` paths were
listed. They are in the ``path delay`` group with the 1000 ps bound
(``u_ch0/u_wd_fifo.rd_data_q[40]``, 653.7 ps of slack), and no hold path
from ``ch0_clk`` to ``core_clk`` is found. With an empty partition SDC the
worst figures did not change, because at placement none of the crossing
paths is near its limit.

Bad inputs
----------

Each item was seen to fail on a bad input from ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Case
     - Database or SDC
     - Good
     - Bad
   * - ``slvt_swap.tcl``, a third of the cells swapped to SLVT
     - partition ``7_place``
     - 4.5%, pass
     - 38.6%, FAIL
   * - ``bypass_gate.tcl``, the core-side gate's loads moved to its input
     - partition ``7_place``
     - 92.2%, pass
     - 60.7%, FAIL
   * - ``wide_channel.tcl``, ``u_ch3`` moved 4 um east
     - top ``7_place``
     - 7.97 um, pass
     - 11.97 um, FAIL
   * - ``late_gate.tcl``, twelve buffers before the tracker gate
     - partition ``8_tree``
     - 438.7 ps and 33.7 ps
     - 724.4 ps and 273.8 ps, both FAIL
   * - ``flat_uncertainty.sdc``, 600 ps setup and 500 ps hold uncertainty
     - flat ``func`` SS
     - -611.5 and -8.6 ps
     - -1181.5 and -498.6 ps, both FAIL
   * - ``partition_clock_groups.sdc``, an exception the flat run cannot carry
     - flat ``func`` SS
     - runs
     - stops: ``invalid command name "set_clock_groups"``

A missing database (``cannot read build/checks/cases/wide.odb``) also stops
the level check with status 1.

Not checked
-----------

- The final databases, netlists and SPEF (``10_final``) did not exist. No
  figure here comes from extracted parasitics.
- Skew across the hierarchy and the trunk spread over all 26 gates need a
  clock tree at both levels. Neither was measured, because the top had no
  tree.
- The TT corner was not run. The specification asks for SS and FF.
- No ``set_max_transition -clock_path`` is set in the SDCs, so no clock-path
  slew was measured.

Flat timing on the clock trees (run t3)
---------------------------------------

``make flat-timing CHECKS_STAGE=8_cts`` on the clock tree databases of runs
p4 and t3 (frozen RTL; parasitics estimated from placement, since neither
level is routed) gave, in func:

.. code-block:: text

   func SS: figure setup_wns_ps -399.3 setup_tns_ps -147350.9 hold_wns_ps -102.4 hold_tns_ps -29726.6
   func SS: FAIL  core_clk skew between top and partition flops 395.8 ps (limit 100, 12713 top and 21576 partition flops)
   func SS: FAIL  core_clk trunk spread 150.2 ps over 13 gates (limit 30, u_gate_port2.gate 199.6 to u_ch0/u_core_gate.gate 349.7)
   func FF: figure setup_wns_ps -159.1 setup_tns_ps -159.1 hold_wns_ps -141.4 hold_tns_ps -230923.9
   func FF: FAIL  core_clk skew between top and partition flops 252.1 ps (limit 100, 12713 top and 21576 partition flops)

The same-cycle path from a partition's ``req_ready`` into its
``xlt_valid``, the worst path of the placed run above, no longer appears
among the worst paths after commit be419e7. The worst setup path now runs
from ``u_ch3/u_xlt_fifo.wr_cleared`` to the enable of a top clock gate from
synthesis, whose clock arrives about 300 ps before the top's registers. The
skew figure spans the three divider registers on their early tap (236.3 ps)
to the latest column register (723.8 ps); the partitions' core-side
registers sit at 513.4 to 632.1 ps. Each partition's core gate sees its
clock 100 to 150 ps after the top's gates, because the top's trunk reaches
the partition pin no earlier than its own gates. In shift at SS the
run read -246.6 ps of setup and -12.9 ps of hold, and its skew item read
an infinite spread, because with ``scan_en`` held at 1 OpenSTA passes no
clock through the gates and some registers have no arrival. That item is
a weakness of the script in shift mode and needs the gated registers left
out or ``scan_en`` left free there. Shift at FF was stopped unfinished.
