Run p4: the partition's clock tree and routing
==============================================

Run p4 took the partition of commit c46dda7 (its RTL is unchanged through
9504371) from placement through the clock tree stage, global routing with
repair, and detailed routing. It is the first run of ``flow/cts.tcl``,
``flow/groute.tcl`` and ``flow/route.tcl``. Placement gave +15.4 ps in
func and +474.5 ps in shift at 72,344 cells.

Clock tree
----------

The first tries used the tree builder alone. Built over the whole clock, it
gave 198 ps of skew on ``ch_clk`` and 164 ps on ``core_clk``, at 430 to
630 ps of insertion, with 2,902 buffers. Our trunks with the tree builder
below the gates and no balance gave 270 ps. Three causes showed in the
arrival of each subtree:

- The gates from synthesis were all ``ICGx1``. A gate in front of 259
  registers added about 85 ps before its own tree began.
- The tree builder's dummy loads (inverters) stood as registers in our
  balance, which then padded the wrong subtrees.
- A net that clocks both gates and registers could not delay its
  registers without delaying the subtrees behind its gates too.

The stage now sizes each gate by its load, builds without dummy loads in
clusters of 12 sinks within 20 um, moves the registers of a mixed net to a
leaf buffer of their own, and pads each subtree at its root. The subtrees'
mean arrivals then agreed within 15 ps on ``core_clk`` and 27 ps on
``ch_clk`` after three rounds.

.. code-block:: text

   cts: core_clk round 3, latest subtree 352.3 ps, spread 15.4 ps, 1 pads of 21.2 ps
   cts: ch_clk round 3, latest subtree 468.9 ps, spread 26.6 ps, 83 pads of 20.9 ps

   gate                         clock        trunk_ps   leaves_min   leaves_max
   u_core_gate.gate             core_clk         81.8        333.5        363.0
   u_tracker_gate.gate          ch_clk          169.6        449.3        476.1
   u_scheduler_gate.gate        ch_clk          171.5        422.9        477.5
   u_dfi_gate.gate              ch_clk          179.0        453.6        479.2

``make checks-mc_channel CHECKS_STAGE=8_cts`` then read (SS, estimated
parasitics): ``core_clk`` insertion 364.0 ps and skew 29.9 ps, ``ch_clk``
insertion 506.5 ps and skew 83.0 ps, against 595 ps and 80 ps. The
``ch_clk`` miss is between a register on the free branch (423.5 ps) and the
latest leaf of the tracker (506.5 ps): the balance works on the mean of each
subtree, and the spread inside the larger subtrees stays.

The flow first repaired hold on the paths from ``scan_en``, which each mode
holds constant. That put 11,000 endpoints up for repair; those paths are
now false for hold in the flow too. Hold repair then added 8,431 buffers
(5.3% of the area) and left -61.3 ps on the DFI read data inputs, whose
registers sit about 60 ps after the mean arrival that the port budget
counts from. Setup ended at +10.2 ps with the 10 ps margin. Utilization came
to 66.0% against the floorplan's 62%.

Routing
-------

Global routing had no overflow (M2 52.5%, M3 56.3%, M4 31.3%, M5 30.5%
of their derated capacity) in 4 minutes. Timing on the global routes was
much worse than the estimate: -167.5 ps before repair. The worst paths were
gate enables from synthesis and picker registers. Repair on the global
routes reached +5.1 ps (438 swaps to SLVT) and 870 hold buffers, but after
the incremental route the timer read -190.8 ps, on a path whose launching
clock pin had a slew of 370 ps. That net has not been looked at yet.

The first detailed route failed at once, because the guide file of the
first global route named nets that repair had removed; the router now reads
the routes that the database holds. Detailed routing left 42,347
violations after its first pass (mostly end-of-line keep-out, shorts and
spacing on M2 to M4), then 13,952, 14,149, 4,555, 2,314, 1,597, 1,145, 896,
676, 621, 389, 266, 215, 140, 124 and 123 after the next passes. The first passes took
about half an hour each on eight threads of a shared machine, the later
ones ten to fifteen minutes on one thread, since few tiles are left to
repair. It was stopped after the sixteenth pass at 123 violations, so the
partition has no routed database yet.

For the next run we plan a floorplan that ends at 62% after the tree and
hold repair rather than 66%, and pads that are spread along their branch
rather than stacked at the gate, where they crowd the rows next to each
gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - placement
     - clock tree
     - global route
   * - cells
     - 72,344
     - 83,681
     - 84,629
   * - setup WNS func (ps)
     - +15.4
     - +10.2 (estimate)
     - -190.8
   * - hold WNS (ps)
     - -8.4 (no repair)
     - -61.3
     - -88.5
   * - utilization
     - not measured
     - 66.0%
     - not measured

Not done in this run: the routed timing with extracted parasitics, the GDS,
and signoff.
