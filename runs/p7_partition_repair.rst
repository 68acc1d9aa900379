Run p7: the partition with port buffers and hold repair at SS and FF
====================================================================

Run p7 took p5's floorplan and global placement (the same scripts) through
the two flow changes that p5's sign-off asked for: a buffer beside every
port at placement, and timing repair that loads the SS and FF libraries
together at the tree and on the global routes. Run p6, stopped in its
global route, had shown the cost of the second change alone at the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - p5
     - p7
   * - port buffers at placement
     - none
     - 715 input and 567 output (``BUFx2``)
   * - placement
     - +22.9 ps, 52.2%
     - +22.9 ps, 53%
   * - hold buffers at the tree
     - 7,676 (SS)
     - 14,665 (SS and FF)
   * - after the tree (estimate)
     - +4.4 ps setup, -40.6 ps hold, 57%
     - +4.4 ps setup, -21.5 ps hold, 60%
   * - global routes, after repair
     - -55.3 ps setup, -4.6 ps hold (SS)
     - -74.1 ps setup, -12.5 ps hold (SS and FF), 3,235 more hold buffers, no overflow
   * - detailed route
     - 35,690 violations after the first pass, 0 after the seventeenth
       (77.6 minutes, eight threads)
     - 36,290, 9,335, 8,487, 930, 209, 131, 13, 12, 12, then 0 after the
       tenth pass (67.9 minutes, eight threads)
   * - routed, flow's extraction at SS
     - -96.5 ps setup (signoff)
     - -139.1 ps setup (TNS -13,958 ps), -2.2 ps hold
   * - mean clock latency, routed, SS
     - core_clk 336.6 ps, ch_clk 418.6 ps
     - core_clk 334.5 ps, ch_clk 424.3 ps

Hold repair at SS and FF was slow: about 20 minutes at the tree where SS
alone took three, and 25 minutes on the global routes. The first detailed
route was stopped after its second pass, to leave the machine to the top's
detailed route. The next session routed p7 again from its global routes
(the same ``9_groute.odb``) to 0 violations, and wrote its fill, GDS and
views one corner per session. The top's run t7 holds p7.
