Run t26: the top with every SRAM pin clear of the gcell lines
=============================================================

Run t26 is the top on main's RTL and partition p14e
(``p14e_partition_rebuild.rst``), on the files of 21087a9: t25's flow with
each SRAM pair moved off the global router's gcell lines
(``flow/macros_trachyte_mc.tcl``, ``floorplan_gcell`` and
``floorplan_gcell_clearance``). It read p14e's final views from its
floorplan on, unlike t24 and t25, which were placed and treed on the
partition's tree views.

How the run was made
--------------------

t25 held the build folder, so t26 ran in a second work tree of the
repository at 21087a9 with a build folder of its own, whose partition
files (abstract, views, clock means, final database, SPEF, netlist and
GDS) were links to p14e's. It was made with ``make -o
build/mc_channel/mc_channel.lef -o build/mc_channel/mc_channel_ss.lib -o
build/mc_channel/mc_channel_tt.lib -o build/mc_channel/mc_channel_ff.lib -o
build/mc_channel/11_final.gds flow-trachyte_mc``, so that make did not
look for the partition's own stages, at a lower priority beside t25's
repair stage, on four threads. It was stopped once its global route was
written (14:09), because a detailed route of about 90 minutes could not
end before the session did; its databases to the global route are kept
in that work tree's build folder outside the repository.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t25 (tree views to the tree)
     - t26 (final views throughout)
   * - SRAM pins crossed by a gcell line in x (``make checks-trachyte_mc
       CHECKS_STAGE=9_groute``)
     - 6 of 24 (FAIL)
     - 0 of 24 (pass); the columns moved by -0.133, +0.093, -0.101 and
       +0.125 um
   * - placed, func SS, ideal clocks, final views
     - -105.3 ps, TNS -71,933 ps
     - -96.4 ps, TNS -76,924 ps; shift +159.0 ps, hold +16.4 ps; 76,424
       cells
   * - tree
     - 86 trunk buffers, 1,541 tree buffers on 565 nets; core_clk up to
       661.7 ps, cfg_clk up to 675.2 ps
     - 83 trunk buffers, 1,467 tree buffers on 545 nets; core_clk up to
       639.4 ps, cfg_clk up to 644.9 ps
   * - after the tree's repair (SS and FF)
     - setup -65.4 ps (TNS -9,013.6 ps), hold -88.1 ps, 15,253 hold
       buffers
     - setup -31.8 ps (TNS -1,384.8 ps), hold -82.6 ps, 15,463 hold
       buffers (25 minutes)
   * - global routes
     - no overflow; -155.6 ps before repair, -99.8 ps after (TNS
       -3,071.2 ps), hold -82.7 ps
     - no overflow; -146.2 ps before repair, -84.4 ps after (TNS
       -2,685.1 ps, ``u_drs_arbiter.relay_data_q[1][74]``), hold -91.5 ps
       (45 minutes)

The own check's other items on the global-route database fail as on
earlier tops (insertion delay, trunk spread and skew against the top's
limits; their rows in ``signoff/pending``).

What is left
------------

The detailed route, the repair stage (which at the top now routes every
signal net again, commit 85a2392), the final layout and the whole signoff
run. A run from a new machine repeats t26 with ``make flow-trachyte_mc``
after the partition, since the floorplan of the current files is t26's.
