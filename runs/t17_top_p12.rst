Run t17: the top on the repaired RTL and the partition of p12
=============================================================

Run t17 lays out ``trachyte_mc`` with ``make flow-trachyte_mc`` on commit
a4cfa13 (the RTL of e748690: the repairs, the DRS relay and the two-entry
DRS pin register with a pointer copy in each half section), against the
views written from the routed partition of run p12, one corner a session.
The outline is 625.374 x 315.09 um (197,048 um2; partitions of 149.26 x
142.02 um with their halo, core 621.05 x 310.77 um), as in t16e and t16.

.. list-table::
   :header-rows: 1

   * - Figure
     - t16 (estimate on p12's global-route views)
     - t17
   * - cells synthesized
     - 57,782
     - 58,325 (the pointer copies and their multiplexers)
   * - placed, func, SS, ideal clocks
     - -80.0 ps (DFI input budget); core_clk group -63.2 ps, then
       ``s2m_drs_data`` -27.8 ps
     - -90.0 ps (DFI input budget, ``dfi_rddata_valid``); core_clk group
       -33.5 ps (a write buffer's ``full_q``), then the port's skid register
       -17.9 ps; no ``s2m_drs_data`` path among the worst
   * - placed, shift; hold before repair
     - +335.6 ps; +16.4 ps
     - +312.5 ps; -5.2 ps
   * - cells placed
     - 75,961
     - 75,968
   * - after the tree, SS alone (sta on ``8_cts.odb``)
     - -170.3 ps setup, -47.9 ps hold
     - -311.8 ps setup (``u_gate_column3.gate_part3/ENA``), -135.8 ps hold
   * - after the tree, the flow's session of SS and FF
     - 13,820 hold buffers
     - -198.3 ps setup, -181.8 ps hold, 14,357 hold buffers; 67% utilization
   * - global routes, before repair
     - -380.2 ps setup, -140.4 ps hold
     - -572.2 ps setup, -271.1 ps hold (SS and FF session), no overflow
   * - global routes, after ``repair_design`` and setup repair
     - -147.0 then -146.0 ps
     - -269.6 ps after 985 buffers on 586 slew and capacitance nets, then
       -251.0 ps (setup repair's own figure -211.6 ps); hold -242.8 ps, which
       the top's global-route stage leaves to the repair stage

After the tree the worst setup endpoints were again the enables of gates
that the tree stage had moved beside their leaves, on nets with slews above
1 ns that only the global-route stage's ``repair_design`` mends. The hold
misses at SS alone are P1's decode-set registers, which load from the
``cfg_clk`` range copies: the copies' leaves are clocked at about 521 ps and
the decode-set registers at about 775 ps (``u_pipe.decode_target[25]``:
-135.8 ps); the tree's balance rounds put ``cfg_clk``'s latest subtree at
558.0 ps and ``core_clk``'s at 665.8 ps.

On the global routes the worst path is the DRS arbiter's grant into the
relay's data register (``u_drs_arbiter.relay_data_q[0][490]``, -251.0 ps at
SS): the poison queue's read pointer and the grant take the data to 975.8
ps, then five buffers spread the select over the four columns, and one
``AO222x2`` drives a long net (181.9 ps of slew) that two buffers carry on
for 381 ps more. The grant depends on registers only, but its multiplexer
spans the columns, so the relay splits the trip from the columns to the
port band into two cycles without shortening the first.

The global-route stage took 61 minutes, most of it in ``repair_design``.
The detailed route and the repair stage followed; their figures are below
where they were reached.

The detailed route (twelve threads, beside the partition's second signoff
run) ended its first pass at 45,444 violations after 44 minutes (t15:
47,848).
