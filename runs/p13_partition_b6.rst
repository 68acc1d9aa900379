Run p13: the partition on the repairs of b6
===========================================

Run p13 lays out ``mc_channel`` on the RTL of b2194d9, whose partition RTL
is that of main (later commits change top-only RTL, the bench, documents and
the floorplan check's window). It is the first partition with the new line
cut, the 16-entry read-data crossing behind 32 read credits and the PRE rule
of run b6, and the first sized at a height-to-width ratio of 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - p12
     - p13
   * - cells synthesized, area
     - 61,256, 9,413.5 um2
     - 53,414, 7,906.4 um2
   * - core
     - 145.15 x 137.97 um
     - 122.85 x 135.27 um
   * - placed, func and shift, SS, ideal clocks
     - +21.9 ps, +478.1 ps
     - +21.6 ps, +436.4 ps (63 SLVT cells)
   * - after the tree, setup and hold
     - -1.1 ps, +5.0 ps (2,080 hold buffers)
     - +11.1 ps, +5.0 ps (2,096 hold buffers)
   * - global routes, before and after repair
     - -47.3 and +5.6 ps setup, no overflow
     - -42.9 and -8.3 ps setup, -18.7 and +2.5 ps hold (238 hold buffers),
       no overflow
   * - detailed route, eight threads
     - 0 violations after the sixth pass, 65 minutes
     - 25,362, 4,249, 3,210, 194, 12, 1, 1, 0 violations, 27 minutes
   * - routed, then the repair stage (flow's extraction at SS)
     - -14.9 ps, then +7.3 ps
     - -35.1 ps, then +5.4 ps in the repair's view (18 cells resized, 73
       hold buffers); route of the changed nets 699, 42, 48, 7, 6, 6, 0
       violations
   * - final, flow's extraction at SS
     - +6.1 ps, +5.7 ps
     - -32.0 ps, +5.3 ps
   * - cells, utilization
     - 76,176, 62.4%
     - 66,952, 61.8%

The worst final paths are all in the picker's second stage, from the
command register's valid bit or a tracker entry's bank bits through the
oldest-candidate select to the command register:

.. code-block:: text

   u_picker.completes$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  1239.13 1271.13  -32.01 (VIOLATED)
   u_picker.cmd_ba[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  1225.58 1247.59  -22.01 (VIOLATED)
   u_picker.cmd_col[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1234.47 1255.49  -21.02 (VIOLATED)

The repair stage gains nothing that lasts
-----------------------------------------

Three runs of the repair stage on the same routed database ended within a
few picoseconds of where they started, or worse:

.. list-table::
   :header-rows: 1

   * - Repair stage
     - In the repair's view
     - Final
   * - on the extraction, setup margin 5 ps (the committed settings)
     - +5.4 ps
     - -32.0 ps
   * - on the extraction, setup margin 40 ps
     - +28.2 ps (148 cells resized)
     - -73.1 ps
   * - placement estimates under the extraction, margin 5 ps
     - +5.4 ps (17 resized, one buffer)
     - -35.0 ps

The global-route stage shows the same: its repair reported +5.1 ps after
resizing 40 cells, and the global routes re-estimated afterwards gave -8.3
ps. The resizer's view of the nets it has just changed is more optimistic
than their routes turn out, so resizing alone cannot close these paths. The
stage was left at its committed settings and rerun, which gave -32.0 ps
again. The cause to work on is the depth of the picker's second stage, which
p12 met by 6.1 ps with the same second stage on a wider partition.

Signoff and own checks
----------------------

The whole signoff run on the committed database (``signoff run
signoff/mc_channel.toml -j 8 --record``, commit dd0a0ab) ends in SIGNOFF
FAIL with 23 checks passing, DRC, LVS, grid, IR drop, clocks, equivalence,
crossings, gate-level simulation and the bench among them:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 898 s
           fail setup/func/SS: -0.032006 ns (at least 0), u_tracker.g_entry[0].low[2]$_DFFE_PP_/QN to u_picker.completes$_SDFF_PP0_/D; 18 of 29259 endpoints miss, by 0.1948 ns in all
   FAIL  electrical   11 of 13 items passed, 896 s
           fail slew/func/SS: 4 pins over; worst _80154__clone2/SE 0.3213 ns (at most 0.32)
   FAIL  mutants      1 of 2 items passed, 1503 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Each miss has its row in ``signoff/pending``. Scan shift of both chains
passes (``make sim-scan-mc_channel``), and the own target checks pass except
utilization, 61.8% against 62%: the core was sized with a growth of 1.15 and
the layout grew by 1.14.

Run p14
-------

Commit a6d3dff keeps the command register's column and ACT kinds in flops
of their own, taking the ``cmd_type`` decode out of the second stage, and
sizes the core with a growth of 1.14 (122.04 x 134.46 um). Its flow reached
+21.6 ps placed, -4.8 ps on the global routes after repair (p13: -8.3 ps) and
-24.0 ps routed with no router violation (p13: -35.1 ps). Its repair stage
and final layout are in ``p14_partition.rst``.
