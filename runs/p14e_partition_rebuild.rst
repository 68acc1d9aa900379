Run p14e: the partition rebuilt from main's files on a new machine
=================================================================

The build folder of runs p14d and t24 was lost with its machine. Run p14e
is ``make flow-mc_channel`` from synthesis, on the partition files of main
at 7a46add. They are p14d's (b5591e5) but for ``flow/eco.tcl``, whose new
steps act only where a level's settings name SRAM masters to route again
(the partition names none) or where the stage's detailed route stops on a
pin without an access point (it did not). The flow ran on four threads,
eight for the detailed route.

Every figure of the flow came out as p14d's, and the placed, clock and
routed pictures came out byte for byte the same as the committed ones:

.. list-table::
   :header-rows: 1

   * - Figure
     - p14d
     - p14e
   * - after the tree, setup and hold
     - +10.77 ps, +5.00 ps (1,791 hold buffers)
     - the same
   * - detailed route, eight threads
     - 26,592, 4,625, 3,928, 461, 147, 93, 10, 9, 9, 0 violations
     - the same ten counts, 61 minutes (beside the top's tree)
   * - repair stage
     - 749 cells added, 1,541 nets routed again (2,385, 365, 269, 22, 0
       violations)
     - the same
   * - final, flow's extraction
     - +3.51 ps, +6.21 ps
     - the same

The views for the top were written from the final database, one corner a
session (``make abstract-mc_channel``): mean register arrivals 258.2 ps
(core_clk) and 297.2 ps (ch_clk) at SS, as p14d's. An early set from the
tree database (``FLOW_VIEW_SOURCE=8_cts``) read 257.6 and 296.9 ps, as
p14d's early set.

The own target checks pass (``make checks-mc_channel``): 89.6% of the
flops behind a regional gate, ``core_clk`` insertion 318.7 ps and skew
61.3 ps, ``ch_clk`` 358.4 ps and 38.5 ps. Scan shift passes on both chains
of the final netlist (``make sim-scan-mc_channel``: 5,558 and 8,515
flops, 0 wrong bits).

Signoff
-------

The whole signoff run (``signoff run signoff/mc_channel.toml -j 8
--record``, 42 minutes beside the top's global route) ends in SIGNOFF PASS
with 26 checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 736 s
   PASS  drc          3 of 3 items passed, 2169 s
   PASS  routing      5 of 5 items passed, 2285 s
   PASS  ir           2 of 2 items passed, 2383 s
   PASS  mutants      2 of 2 items passed, 2487 s
   PASS  rtl          6 of 6 items passed, 2506 s
   SIGNOFF PASS mc_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures line reads setup +3.5 ps and hold +5.0 ps, 53,214 synthesized
cells and a die of 17,536 um2, as p14d's. The mutants check catches 26 of
30 over all modules and 19 of 20 in control logic, with the survivors 2, 3,
7 and 30, and 102 in control logic, as in p14d's run. ``--record`` left
``runs/signoff.csv`` unchanged.
