Runs t21 and t22: the top with the HDM decode gathered beside the port head
==========================================================================

Both runs lay out main's top RTL (that of a6af09c) on the final views of
partition p14b (``p14_partition.rst``), from synthesis, with the constraints
of main (virtual PHY clock latency 356, 272 and 226 ps at SS, TT and FF).

Cause
-----

On t20e (``t19_top_p14.rst``) the worst path on the global routes was the
port head's pop: from ``u_port.head_q[18]`` through P1's decode to the pop
and back to the head's load enables, -279.3 ps after the stage's repair. Its
cells were read off the global-route database: the head register sat beside
the request pins at x = 180 um, the decode logic at x = 31 um beside the
configuration registers, and ``u_port.head_q[39]`` itself at x = 27 um. The
path crossed that distance twice and back, through four long nets of 123,
129, 243 and 95 ps. By the registers' names, P1 (``u_pipe``, 406 registers)
had its centroid at (56.5, 210.1) um, against the request pins at x = 243
to 266 um on the north edge: its 212 range-copy registers and 136 decode
registers pulled the decode logic west to the registers that feed them. The
design plan puts the HDM decode at the centre of the port band.

Change
------

Commit 6fc7784 gathers P1's registers, the port's head and skid registers
and the registered copies of the partitions' request and translation FIFO
readies into a box of 80 x 30 um at the centre of the port band (x 220 to
300 um, y 276 to 306 um, ``place_groups`` in
``flow/settings_trachyte_mc.tcl``, ``flow/place_tools.tcl``). The global
placement stage places the design once, moves those registers into the box
in the order in x and y that the first placement gave them, fixes them and
places the rest again around them, then frees them for legalisation and
repair. The placer's own regions were tried first: each region's free area
came out negative, since the region counted every placement blockage of the
core as its own fixed area (GPL-0017: 20,509.7 um2 fixed in a region of
2,400 um2), and the placement diverged (GPL-0307).

A first placement with the group, on t20e's synthesized netlist and
floorplan and without the readies in the group, read -95.6 ps with ideal
clocks, with the pop's worst endpoint at -55.1 ps (``u_port.head_q[4]``,
from ``xlt_ready_seen[3]``) where t20e read -108.3 ps at the pop.

Commit 034ccf3 pads cfg_clk's subtrees to core_clk's latest subtree
(``cts_follow``), since the clock plan lands cfg_clk's flops with
core_clk's. Balanced on its own, cfg_clk's subtrees ended about 100 ps
before core_clk's (t21: latest subtree 522.9 ps against 626.1 ps), and the
hold repair after t21's tree stopped at -146.4 ps at P1's decode registers
behind the range copies (``u_pipe.decode_dpa[12]``).

Results
-------

Run t22 is t21's placement (the flow files up to placement are the same in
both commits) with 034ccf3's tree and everything after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - t20e (a6af09c)
     - t21 (6fc7784)
     - t22 (034ccf3)
   * - placed, func SS, ideal clocks
     - -108.3 ps (the port head), TNS -73,974 ps, 74,444 cells
     - -95.6 ps at the DFI read inputs of the partitions, which is the
       ideal clock against the partition's clock tree and is met once the
       clocks are propagated; core_clk -46.8 ps (the DRS arbiter's relay
       data); TNS -65,447 ps; 72,868 cells
     - t21's
   * - tree: balancing pads for core_clk, in three rounds
     - 1,511, 726, 566
     - 1,769, 714, 590
     - 1,769, 714, 590; cfg_clk 98, 40 and 43 up to 635.6 ps
   * - after the tree's repair (SS and FF)
     - setup -146.6 ps, hold -140.6 ps, 15,607 hold buffers
     - setup -61.4 ps, hold -146.4 ps, 15,154 hold buffers
     - setup -61.4 ps, hold -63.6 ps, 15,397 hold buffers
   * - global routes
     - no overflow; -207.9 ps before repair, -279.3 ps after, hold -134.7 ps
     - no overflow; -92.3 ps before repair, -19.4 ps after, hold -131.0 ps
     - no overflow; -92.4 ps before repair, -25.8 ps after (TNS -435.0
       ps), hold -54.6 ps

On t22's global routes the worst core_clk endpoints after repair are
``u_ch0/wd_valid`` (-25.8 ps), two data inputs of column 3's write-buffer
SRAM (-25.5 ps) and ``u_pipe.s2_set[0]`` (-9.7 ps); the DFI write-data
outputs miss by up to 3.4 ps (t20e: 16.6 ps on ``dfi0_cmd[2]``). The pop is
not among the worst endpoints. t21 was stopped in its detailed route in
favour of t22.

t22's detailed route (twelve threads, about 43 minutes, route_end_iter 7)
ended with 513 violations (234 metal spacing, 111 shorts, 108 end-of-line
keep-outs and others), most of them at the pin corners of read-buffer SRAMs
(column 2's lower SRAM near x = 373.8 um, y = 165 to 168 um, and column 1's
upper SRAM near x = 198.4 um, y = 165 um) and along the partitions' north
edges (y = 100 to 150 um). Its repair stage on the routed database was in
its detailed route when the session ended and the machine was replaced, so
t22 has no final layout, and its build folder is gone.
