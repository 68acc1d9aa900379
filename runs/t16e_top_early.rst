Run t16e: the top placed and treed on the repaired RTL (estimate)
=================================================================

Run t16e took the top through placement and the clock tree on the RTL with
the seven repairs of run b5 and a relay register between the DRS arbiter and
the port's DRS register, against views of partition p11 written from its
database after the tree (``FLOW_VIEW_SOURCE=8_cts``, parasitics estimated from
placement). It is an estimate that judged the relay, and it was not routed.

The partition grew with its 32-deep read-data crossing (core 145.15 x 137.97
um against 129.71 x 123.39 um in p10), and the top's outline with it:

.. code-block:: text

   build/trachyte_mc/logs/2_floorplan.log
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 625.374 315.090 ) um

That is 197,048 um2 against the goal of 170,000 um2 (t13: 168,255 um2).

With a relay of one entry, refilled in the cycle that the port's register
took its line, the tree stage ended at -433.2 ps. The worst path ran from
``s2m_drs_ready`` through the refill condition into the gates of the relay's
512 data flops, which the placer put between the columns and the port band:

.. code-block:: text

   Startpoint: s2m_drs_ready (input port clocked by core_clk)
   Endpoint: _79000__clone21 (rising clock gating-check end-point clocked by core_clk)
      30  140.50  581.50  129.58 1308.19 v _77378_/Y (OA21x2_ASAP7_75t_SL)
                 1340.53  438.08 1746.27 v _79000__clone21/ENA (ICGx5_ASAP7_75t_L)
                                 -490.23   slack (VIOLATED)

A relay of two entries that takes a line whenever it holds fewer than two
keeps the pin out of the grant and of the relay. On it the tree stage ended
at -271.0 ps, now at the relay's load enables from the columns' offers:

.. code-block:: text

   Startpoint: g_column[3].u_read_buffer.out_valid_q$_SDFFE_PP0P_
   Endpoint: _81138__clone2 (rising clock gating-check end-point clocked by core_clk)
      29  175.92  749.83  123.32 1137.30 v _81126_/Y (NOR2x2_ASAP7_75t_SL)
                 1431.96  453.90 1591.21 v _81138__clone2/ENA (ICGx5_ASAP7_75t_L)
                                 -316.81   slack (VIOLATED)

The free entry now loads in every cycle that the relay has room, granted or
not (commit dbe9039), so its enables come from the count and pointer
registers alone. That RTL has not been placed yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - t15 (final views of p10)
     - t16e, one-entry relay
     - t16e, two-entry relay
   * - placed, func, ideal clocks
     - -79.5 ps
     - -174.9 ps
     - -174.9 ps (core_clk group -101.5 ps)
   * - placed, shift
     - +226.3 ps
     - -3,717.3 ps (``scan_en`` timed into the gates)
     - +318.7 ps (no path from ``scan_en``)
   * - after the tree, setup and hold
     - -112.3 ps, -63.9 ps
     - -433.2 ps, -181.1 ps
     - -271.0 ps, -163.4 ps
   * - hold buffers at the tree
     - 16,756
     - 13,134
     - 14,047

The placed figure of -174.9 ps is the DFI input budget read with ideal clocks
against a view whose ``dfi_rddata_valid`` setup includes the partition's
estimated tree, as in earlier placed runs. The hold misses after the tree are
the flow's session of SS and FF; in a session of SS alone the worst was
-67.9 ps, on P1's new decode-set registers, which load from the ``cfg_clk``
range copies while ``cfg_clk`` leaves ran about 95 ps ahead of ``core_clk``
leaves (545 to 569 ps against 636 to 713 ps).

Placed again on commit 5af39c4, whose flow bounds the paths from ``scan_en``
to 5 ns and whose shift constraints time ``scan_en`` as an input, the top
read +352.3 ps in shift (the gates' SE at about 1.4 ns from the pin) and
-174.9 ps in func, with -50.1 ps in the core_clk group (a write-buffer SRAM's
data input, then the port's skid register at -30.0 ps). CI's early signoff
checks pass on its synthesized netlist (exceptions, constrained, sdc).

The tree stage on that placement (the relay's free entry loading on room
alone) ended at -232.3 ps of setup and -181.4 ps of hold in the flow's
session of SS and FF. In a session of SS alone, the DRS data paths from the
relay into the port's DRS register now meet setup (+21.7 ps at
``u_port.g_section[2].drs_data_q[43]``), and the worst path is the port's own
load enable from ``s2m_drs_ready`` into the gates of that register, whose
clock arrives 180 ps before the register's leaves:

.. code-block:: text

   Startpoint: s2m_drs_ready (input port clocked by core_clk)
   Endpoint: _85232__clone1 (rising clock gating-check end-point clocked by core_clk)
      18  138.75   80.59   60.03 1213.66 v _85226_/Y (AND2x6_ASAP7_75t_SL)
                 1125.55  379.23 1592.89 v _85232__clone1/ENA (ICGx5_ASAP7_75t_L)
                                 -285.35   slack (VIOLATED)
