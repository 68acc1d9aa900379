Run p14c: the partition rebuilt from main's files
==================================================

The build folder that held p14b was lost with its machine, and the top needs
the partition's final database, GDS and views, and its whole signoff run on
the same GDS. Run p14c is ``make flow-mc_channel`` from synthesis on a new
machine, on commit 034ccf3, whose partition RTL, constraints and flow files
are those of p14b (the repair stage of 69a9199 included); the global
placement script differs only in the top's register groups, which the
partition does not set. The flow ran on four threads, eight for the
detailed route.

Synthesis, placement and the tree came out as p14's to the reported digit.
The global route stage did not: its repair ended at a different slack and
hold buffer count, so the rest is a new layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - p14 and p14b
     - p14c
   * - placed, func and shift, SS, ideal clocks
     - +21.6 ps, +407.7 ps (82 SLVT cells)
     - +21.6 ps, +407.7 ps (82 SLVT cells)
   * - after the tree, setup and hold
     - +10.8 ps, +5.0 ps (1,791 hold buffers)
     - +10.8 ps, +5.0 ps (1,791 hold buffers)
   * - global routes, before and after repair
     - -47.3 and -4.8 ps setup, -8.0 ps hold (119 hold buffers)
     - -47.3 and -3.6 ps setup, -7.9 ps hold (113 hold buffers)
   * - detailed route, eight threads
     - 26,571, 4,676, 3,580, 377, 82, 26, 7, 2, 2, 0 violations, 31 minutes
     - 26,592, 4,625, 3,928, 461, 147, 93, 10, 9, 9, 0 violations, 68
       minutes (the top's placement ran beside it for the first 20)
   * - repair stage, in its view
     - +6.4 ps setup, +5.0 ps hold (p14); 625 hold buffers, 875 cells added
       (p14b)
     - from -28.3 and -7.8 ps to +5.1 and +5.0 ps; 749 hold buffers, 749
       cells added, 1,541 nets routed again (2,385, 365, 269, 22, 0
       violations)
   * - final, flow's extraction
     - +0.2 ps, +7.0 ps (p14b)
     - +3.5 ps, +6.2 ps
   * - whole flow
     - not recorded
     - 131 minutes

Signoff
-------

The whole signoff run on p14c's database (``signoff run
signoff/mc_channel.toml -j 8 --record``, on the files of 034ccf3, 44
minutes beside the top's flow) ends in SIGNOFF PASS with 26 checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1003 s
   PASS  routing      5 of 5 items passed, 1530 s
   PASS  ir           2 of 2 items passed, 2242 s
   PASS  mutants      2 of 2 items passed, 2658 s
   SIGNOFF PASS mc_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - SS
     - +3.5 ps
     - +6.2 ps
     - +114.5 ps
     - +6.2 ps
   * - TT
     - +262.6 ps
     - +6.1 ps
     - +364.2 ps
     - +6.1 ps
   * - FF
     - +317.5 ps
     - +5.0 ps
     - +499.1 ps
     - +5.0 ps

The worst setup path at SS is the picker's command registers again
(``u_picker.cmd_type[0]`` to ``u_picker.cmd_row[8]``). The mutants check
catches 26 of 30 over all modules and 19 of 20 in control logic; the
survivors are 2, 3, 7 and 30, and 102 in control logic: the survivors of
the draw on a6d3dff that ``doc/testbench.rst`` lists, less 23, 94 and 103,
which ``order``'s picker steps catch. Its figures are in
``runs/signoff.csv``.

The own target checks pass (``make checks-mc_channel``): utilization
62.9% against 62%, ``core_clk`` insertion 318.7 ps and skew 61.3 ps,
``ch_clk`` 358.4 ps and 38.5 ps, 66,520 cells of which 944 SLVT.
Scan shift passes on both chains of the final netlist (``make
sim-scan-mc_channel``: 5,558 and 8,515 flops, 0 wrong bits).

The partition's routed picture ``mc_channel_route.png`` is p14c's. The
placed and clock pictures came out byte for byte the same as the committed
ones of p14.
