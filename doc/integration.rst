Integration notes
=================

Trachyte-MC is delivered as one hard block, ``trachyte_mc``, in ASAP7. It
contains four placements of the channel partition ``mc_channel`` and 24
SRAMs. The CXL controller connects on the north edge, the four DDR5 PHYs on
the south edge and the management processor on the west edge. The east edge
has no pins. The behaviour at the ports is given in the interface
specification, and the floorplan and clocking in the design plan.

The partition is signed off (run p10). The top is not. The released top,
run t13, was routed on p10's partition with the committed flow, including
the repair stage on the routed database; its final layout passes routing,
DRC and LVS in signoff and misses setup, hold, slew and port skew (release
record). Figures below name their run: t13 where it was measured, and
otherwise the earlier run t12 on the same RTL and partition, whose
floorplan differs only in the partitions' grid. Figures after the clock
tree and before routing use placement parasitics and are estimates.

Outline and floorplan
---------------------

The die is 564.46 x 298.08 um (168,254 um2, about 1.9:1) with its origin at
the south-west corner. The core is inset 2.16 um on every side. The block
is used in orientation R0.

``flow/floorplan.tcl`` derives the outline from the partition's abstract,
134.028 x 127.71 um in run p10. The width is four partitions and three
8 um channels, 560.112 um, rounded up to the 0.054 um site grid (560.142 um)
plus the two margins. The height is the larger of half that width and the
stack of the port strip (4.32 um), a partition, the 20 um gap below the SRAM
rows, two rows of 46.8 um SRAMs 8 um apart and the 40 um port band, which
is 293.63 um. On the 0.27 um row grid that gives a core of 293.76 um and a
die of 298.08 um. Runs t11 and t12 report the same die. The 460 x 230 um of
the design plan was sized for a partition of about 105 x 100 um, before
synthesis showed the partition about twice its first estimate.

.. list-table:: Floorplan from south to north (run t12)
   :header-rows: 1

   * - y (um)
     - Contents
   * - 2.16 to 6.48
     - rows for the top's buffers on the DFI, channel clock and channel
       reset pins
   * - 6.48 to 134.19
     - partitions ``u_ch0`` to ``u_ch3``, west to east
   * - 134.19 to 154.22
     - band where the top's buses turn into the partitions' north pins
   * - 154.22 to 201.02
     - lower SRAM row: the read-return pair of each buffer column, remap
       ways 0 to 3
   * - 208.99 to 255.79
     - upper SRAM row: the write pair of each buffer column, remap ways 4
       to 7
   * - 255.79 to 295.92
     - CXL port band, with the update port, AXI4-Lite block and
       configuration registers at its west end

Each buffer column sits above its own partition and spans about 86.5 um
(two 33.25 um SRAMs on either side of a 20 um channel). In t12 the columns
start at x = 46.4, 161.8, 357.2 and 472.5 um. The remap block lies between
columns 1 and 2, from x = 254.3 to 351.2 um, near the centre of the die.

.. list-table:: Partition placement (``flow/macros_trachyte_mc.tcl``)
   :header-rows: 1

   * - Instance
     - Lower left corner (um)
     - Orientation
   * - ``u_ch0``
     - 2.160, 6.480
     - R0
   * - ``u_ch1``
     - 143.856, 6.480
     - R0
   * - ``u_ch2``
     - 285.552, 6.480
     - R0
   * - ``u_ch3``
     - 427.248, 6.480
     - R0

Each partition starts 8 um after its western neighbour, rounded down to a
0.432 um grid, so the channels between partitions are 7.668 um, as in the
released layout (run t13). Run t12 was floorplanned before that rounding
was added and has its partitions at x = 2.160, 144.192, 286.224 and
428.256 um, 8.004 um apart. The DFI pins follow the partitions.

.. list-table:: Layers
   :header-rows: 1

   * - Layer
     - Top
     - Partition
   * - M1, M2
     - cells, supply rails, signals (M2)
     - cells, supply rails, signals (M2)
   * - M3 to M5
     - signals, M5 pins on the north and south edges, M5 supply straps
       between the macros
     - signals, M5 pins on the north and south edges, M5 supply straps
       that are its supply pins
   * - M4
     - pins on the west edge
     - scan pins on the west edge
   * - M6, M7
     - signals, the clock trunks, supply straps over everything
     - unused
   * - M8, M9
     - supply mesh over the whole die, supply pins on M9, no signals
     - unused

The chip routes no signal over the block. It reaches the block only at the
signal pins on the die edge and at the M9 supply stripes, from V9 and the
Pad layer above them.

Pins
----

The block has 3,641 signal pins in run t12: 1,131 on the north edge (M5),
2,332 on the south edge (M5) and 178 on the west edge (M4). Each pin is a
0.024 x 0.084 um shape on the die boundary. Within each group
below, a bus runs in ascending bit order, west to east or south to north.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Group, in order along the edge
     - Position and pitch
   * - north, M5
     - bits 0 to 127 of ``m2s_wd_data`` and ``s2m_drs_data``, interleaved
       bit by bit (``m2s_wd_data[0]``, ``s2m_drs_data[0]``,
       ``m2s_wd_data[1]``, ...)
     - x = 3.2 to 129.2 um
   * - north, M5
     - bits 128 to 255, interleaved in the same way
     - x = 129.7 to 255.6 um
   * - north, M5
     - ``m2s_wd_valid``, ``m2s_wd_ready``, ``m2s_req_valid``,
       ``m2s_req_ready``, ``m2s_req_opcode``, ``m2s_req_addr``,
       ``m2s_req_tag``, ``core_rst_n``, ``core_clk``, ``s2m_ndr_valid``,
       ``s2m_ndr_ready``, ``s2m_ndr_tag``, ``s2m_drs_valid``,
       ``s2m_drs_ready``, ``s2m_drs_poison``, ``s2m_drs_tag``
     - x = 256.1 to 308.4 um, ``core_clk`` at 290.1 um
   * - north, M5
     - bits 256 to 383, interleaved
     - x = 308.9 to 434.8 um
   * - north, M5
     - bits 384 to 511, interleaved
     - x = 435.3 to 561.2 um
   * - south, M5, under each ``u_chN``
     - ``scan_in[2+2N]``, ``scan_in[3+2N]``, ``scan_out[2+2N]``,
       ``scan_out[3+2N]``
     - 0.5 to 2.0 um east of the partition's west edge, 0.5 um apart
   * - south, M5, under each ``u_chN``
     - ``dfiN_cmd_valid``, ``dfiN_cmd``, ``dfiN_bg``, ``dfiN_ba``,
       ``dfiN_row``, ``dfiN_col``, ``dfiN_wrdata_en``,
       ``dfiN_wrdata_mask``, ``dfiN_wrdata``, ``chN_rst_n``, ``chN_clk``,
       ``dfiN_rddata_valid``, ``dfiN_rddata``
     - 3.1 to 130.9 um east of the partition's west edge, 0.221 um apart,
       ``chN_clk`` at 74.1 um
   * - west, M4
     - ``scan_en``, ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``,
       ``scan_out[1]``, then the ``axil_`` write address, write data,
       write response, read address and read data channels, then
       ``cfg_phase``, ``remap_upd_valid``, ``remap_upd_ready``,
       ``remap_upd_data``
     - between y = 138.2 and 294.1 um, 0.876 um apart, ``cfg_phase`` at
       235.8 um

The north pins are spread evenly over the edge less 3 um at each corner,
one every 0.494 um or about every tenth M5 track. Each ``dfiN_``,
``chN_clk`` and ``chN_rst_n`` pin sits at the x of the matching pin of
partition N, so the partition's own pitch of (134.03 - 6) / 579 = 0.221 um
carries through to the die edge. Write data therefore leaves the west half
of each partition and read data enters its east half. PHY N must be placed
directly south of ``u_chN``, so that its DFI wires stay short and cross no
other channel. The west pins start 4 um above the partitions and end 4 um
below the north edge. Every port has a buffer of its own beside its pin.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner
(SS, 100 C). The top's grid (``flow/pdn_trachyte_mc.tcl``) ends in a mesh
on M8 and M9 over the whole die, and its supply pins are the M9 stripes of
that mesh. The partitions' supply pins are their own M5 straps, which the
top's M6 straps cross.

.. list-table:: Top grid (stripe counts of run t12)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Extent
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - between the macros, up to the SRAMs' north and south edges
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - whole die, over the partitions and SRAMs
   * - M7
     - vertical
     - 0.544
     - 10.8
     - whole die
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - whole die, 27 stripes a net
   * - M9
     - vertical
     - 1.6
     - 10.8
     - whole die, 52 stripes a net, the supply pins

On M8 and M9 a ``VDD`` stripe and a ``VSS`` stripe lie 1.0 um apart. In
t12's grid the M9 stripes run from y = 2.15 to 295.93 um, with ``VSS`` at
x = 6.76 + 10.8 k um and ``VDD`` at x = 9.36 + 10.8 k um (left edges,
k = 0 to 51). The grid takes about a tenth of M6 and of M7 (run t8).

The static IR-drop limit is 3% of the supply per rail (18.9 mV at 0.63 V).
The drops of the two levels add, so the limit is shared as 2.0% for the
top and 1.0% for the partition. Sign-off computes the drop at SS with the
workload's activity and adds 3 mW to each SRAM's own Liberty power (the
``[power]`` table of ``signoff/trachyte_mc.limits.toml``). That table names
no feed points, so sign-off feeds each net at its block pins on their
highest layer. Every M9 stripe of the top is therefore a feed point along
its whole length. The chip must bring ``VDD`` and ``VSS`` to every M9
stripe, and its own drop up to those stripes is outside the block's
figure. A sparser set of bumps than that has not been analysed.

.. list-table:: Static IR drop (sign-off)
   :header-rows: 1

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - top
     - 2.0% (12.6 mV)
     - 1.22% (7.69 mV)
     - 1.15% (7.23 mV)
     - t13
   * - top
     - 2.0% (12.6 mV)
     - 1.24% (7.79 mV)
     - 1.42% (8.96 mV)
     - t12
   * - partition
     - 1.0% (6.3 mV)
     - 0.29% (1.84 mV), worse rail
     -
     - p10

The top's figures come from the release runs on t13's and t12's final
layouts, fed over the 52 M9 pin shapes of each rail. Run t8 read 1.09% and 1.13% with
the same grid on the larger die of run t7 (59 M9 stripes a net).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Group
   * - ``core_clk``
     - pin, north edge at x = 290.1 um
     - 1.0 GHz
     - 100 MHz
     - core
   * - ``cfg_clk``
     - ``core_clk`` divided by 2 inside the block, defined on
       ``u_cfg_divider.cfg_clk_buffer0/Y``
     - 500 MHz
     - 50 MHz
     - core, synchronous to ``core_clk``
   * - ``ch0_clk`` to ``ch3_clk``
     - pins, south edge under ``u_chN``, the DFI clock of PHY N
     - 1.0 GHz
     - 100 MHz
     - one group each
   * - ``phy0_clk`` to ``phy3_clk``
     - virtual, ``chN_clk`` as it reaches partition N's registers
     - 1.0 GHz
     - 100 MHz
     - with ``chN_clk``

The channel clocks are asynchronous to ``core_clk`` and to each other.
Every crossing between groups lies inside the block. The SDCs have no
``set_clock_groups``. Instead they bound each crossing path with
``set_max_delay 1000 -ignore_clock_latency`` and remove its hold check:
synchroniser first stages, FIFO words into the read side's register, the
configuration fields into the partitions and the resets. A chip that times
the block through its Liberty view can declare the groups asynchronous. A
chip that times the block flat must keep the block's exceptions and leave
the groups undeclared, because an asynchronous group would turn those
bounded paths into false paths.

The SDCs put no source latency on the clock pins, so each edge is ideal
at its pin and every latency below counts from the pin. Uncertainty is
30 ps for setup and 10 ps for hold on every clock in both modes. Cell and
net delays are derated by 5% early and late, and SRAM delays by 10%. The
chip's jitter and skew up to the block's pins are outside these margins.

.. list-table:: Insertion delay at SS
   :header-rows: 1

   * - From
     - To
     - Measured
     - Run
     - Limit
   * - ``core_clk`` pin
     - top ``core_clk`` flops
     - 540.8 to 631.8 ps after the tree (estimate), 560.3 to 696.6 ps routed (t12); 562.0 to 792.1 ps in the final layout (t13)
     - t12, t13
     - 350 ps
   * - ``core_clk`` pin
     - top ``cfg_clk`` flops
     - 575.8 to 601.0 ps after the tree (estimate), 580.2 to 619.5 ps routed (t12); 620.7 to 651.9 ps in the final layout (t13)
     - t12, t13
     - 420 ps
   * - ``core_clk`` pin
     - partitions' ``core_clk`` pins
     - 270.1 to 289.2 ps after the tree (estimate)
     - t12
     -
   * - partition ``core_clk`` pin
     - its ``core_clk`` flops
     - 258.4 to 300.4 ps routed
     - p10
     - 595 ps
   * - ``chN_clk`` pin
     - partition N's ``ch_clk`` pin
     - 52.0 ps after the tree (estimate)
     - t12
     -
   * - partition ``ch_clk`` pin
     - its ``ch_clk`` flops
     - 305.6 to 351.4 ps routed
     - p10
     - 595 ps

Added up, a partition's ``core_clk`` flops land about 530 to 590 ps after
the block's ``core_clk`` pin and its channel flops about 360 to 400 ps
after ``chN_clk``. In flat timing of t12 and p10 at SS the partitions'
``core_clk`` flops land at 510.1 to 588.0 ps and the top's at 560.3 to
696.6 ps. The top misses its 350 ps limit by a wide margin (design plan,
Clock plan), so these figures will move.

The port budgets below count from the block's own port registers, so the
chip's clock must reach each clock pin early by the block's insertion delay
to those registers. The chip's registers that talk to the block then see
the same edge as the block's. For ``core_clk`` the mean arrival at the
registers was 625 ps after t12's tree (estimate), against the 320 ps that
the plan aims at. For the channel clocks the SDC gives ``phyN_clk`` a source latency for each
corner: 356 ps at SS, 272 ps at TT and 226 ps at FF. Each is the top's legs
from ``chN_clk`` to the partition pin (46.8, 35.2 and 29.1 ps on t13's final
top) plus the partition's mean ``ch_clk`` latency (309.0, 236.3 and 196.6 ps
on p14's final partition, ``checks/clock_means.tcl``). The SDC takes the
figure of the corner that its session names (``SIGNOFF_CORNER``,
``FLAT_CORNER`` or ``FLOW_CORNER``), and the slow one in a session with
several corners. The PHY's DFI clock should therefore reach ``chN_clk``
that much ahead of the PHY's own DFI registers at each corner.

Sign-off also holds the port registers of each clock within 50 ps of each
other. The partition passes (16 ps on ``ch_clk`` in p10), and the top
missed it in t8 (144.9 ps at SS).

Port timing
-----------

Each budget is the part of the cycle used outside the block. It is set as
input or output delay against the mean clock arrival at the block's port
registers (``at_mean_arrival`` in the SDC), and the minimum is 0 on every
port. Every port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``m2s_req_``, ``m2s_wd_``, ``s2m_drs_``, ``s2m_ndr_``
     - ``core_clk``
     - 400 ps
     - 4.0 ns
   * - ``cfg_phase``
     - ``core_clk``
     - 400 ps
     - 4.0 ns
   * - ``remap_upd_``
     - ``core_clk``
     - 500 ps
     - 4.0 ns
   * - ``axil_``
     - ``cfg_clk``
     - 1.0 ns
     - 8.0 ns
   * - ``dfiN_``
     - ``phyN_clk``
     - 450 ps
     - 4.0 ns
   * - ``scan_en``
     - ``core_clk``
     - 400 ps
     - held at 1
   * - ``scan_in``, ``scan_out`` of chains 0, 2, 4, 6, 8
     - ``core_clk``
     - 400 ps
     - 4.0 ns
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``cfg_clk``
     - 400 ps
     - 8.0 ns
   * - ``scan_in``, ``scan_out`` of chain 3 + 2N
     - ``phyN_clk``
     - 400 ps
     - 4.0 ns
   * - ``core_rst_n``, ``chN_rst_n``
     - ``core_clk``, ``phyN_clk``
     - 0, path bounded to 1.0 ns, no hold check
     - as ``func``

In ``shift`` every budget is 40% of its clock's period. ``scan_en`` is 0 in
``func`` by case analysis. In ``shift`` the SE pins of the scan flops are
held at 1 by case analysis, because an ICG whose SE is held at 1 passes no
clock edge in static timing, and ``scan_en`` is an input on ``core_clk``
(and on ``ch_clk`` in the partition) with the shift budget of 40%. The ``dfiN_wrdata_mask``
outputs are always 0 and are held constant by case analysis on the
partition pins that drive them.

Every input is characterised with a ``BUFx2_ASAP7_75t_R`` driving it and
every output with a 5 fF load, in both modes. The chip must drive no
weaker and load no heavier.

Resets
------

``core_rst_n`` and ``ch0_rst_n`` to ``ch3_rst_n`` are active low, asserted
asynchronously and released through two-flop synchronisers in every domain
that they reach. The chip need not align a release with any clock,
because it passes through the synchronisers, and the resets need no order
among themselves. Each reset must be held low for at least
32 cycles of its own clock (32 ns in ``func``), alone or with the others
and in any phase of any clock (interface specification, Minimum reset
length).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Seen at the ports
   * - ``core_rst_n``
     - the top, the core side of every partition, and the ``cfg_clk``
       divider, which is held
     - takes hold at the second ``core_clk`` edge after it falls.
       ``m2s_req_ready``, ``m2s_wd_ready``, ``remap_upd_ready``,
       ``s2m_drs_valid`` and ``s2m_ndr_valid`` are 0 from the third edge
       until the remap table has been cleared, 256 ``core_clk`` cycles
       after the release
   * - ``chN_rst_n``
     - channel N's DFI side (tracker, bank state, picker, refresh timer)
     - ``dfiN_`` outputs are 0 and ``dfiN_rddata_valid`` is ignored.
       Accepted requests of channel N complete with a poisoned DRS or an
       NDR and are counted in ``FLUSH_COUNT[N]``

The PHY and the DRAM of channel N must be reset with ``chN_rst_n``,
because DRAM commands in progress are abandoned. A channel is up once both
sides of its crossings are out of reset and it has loaded its
configuration, and ``STATUS`` shows each channel and the end of the remap
table's clearing. A request to a channel that is disabled in ``CH_ENABLE``
or not up completes at once as an error (a MemRd gets a poisoned DRS), so
software should enable the channel and wait for its ``STATUS`` bit before
it sends traffic.

During scan shift ``core_rst_n`` must stay high, because the ``cfg_clk``
divider is held while it is low and chain 1 would stop. The registers at
the partition boundary are ordinary scan flops and hold shifted data when
``scan_en`` falls, so both resets must be asserted for their minimum length
in ``func`` after shift and before any transfer (interface specification,
Resets at the boundary).

cfg_phase and the AXI4-Lite master
----------------------------------

The AXI4-Lite slave runs on ``cfg_clk``, which the block makes by dividing
``core_clk`` by two. The chip sees only ``core_clk``, so the block gives the
phase on ``cfg_phase``. It is 1 during every ``core_clk`` cycle that ends
with a rising edge of ``cfg_clk``. The master samples and drives the
``axil_`` ports on the ``core_clk`` edges that end such a cycle, and on no
other edge.

A master on ``core_clk`` can use ``cfg_phase`` directly as the enable of
its AXI registers, both those that drive ``axil_`` inputs and those that
capture ``axil_`` outputs. Each transfer then has two ``core_clk`` cycles
from launch to capture, which the chip's constraints may state as a
multicycle path of 2 for setup and 1 for hold. A master on its own divided
clock must align its divider to ``cfg_phase``, because in the other phase
it would launch exactly on the block's capture edge.

``cfg_phase`` comes straight from ``u_cfg_phase.cfg_phase_q``, a
``core_clk`` register beside its pin on the west edge. Counting the ``core_clk`` rising edges after
``core_rst_n`` rises as 1, 2, 3 and so on, ``cfg_clk`` first rises at edge
4, the AXI4-Lite port works from edge 8 and ``cfg_phase`` first marks edge
10. A release close to an edge can move all of this by one edge, so the
master must take the phase from ``cfg_phase`` rather than count edges
(interface specification, cfg_clk and cfg_phase after a core reset). When
``core_rst_n`` falls, ``cfg_phase`` is 0 from the next edge. Channel resets
affect neither ``cfg_clk`` nor ``cfg_phase``.

The write response of a configuration write that changes a field loaded
into the channels is held until every channel that is out of reset has
loaded it (interface specification, AXI4-Lite registers). A channel held in
reset never holds it back.

Scan
----

The block has ten scan chains, one per clock domain and level, so no chain
crosses clocks. In ``shift`` ``scan_en`` is 1, which also opens every
regional clock gate through its test enable, and every clock pin runs at
100 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Clock
     - Pins
     - Flops
   * - 0
     - top
     - ``core_clk``
     - ``scan_in[0]``, ``scan_out[0]``, west edge
     - 12,709 (t7)
   * - 1
     - top
     - ``cfg_clk``
     - ``scan_in[1]``, ``scan_out[1]``, west edge
     - 612 (t7)
   * - 2 + 2N
     - ``u_chN``
     - ``core_clk``
     - ``scan_in[2+2N]``, ``scan_out[2+2N]``, south edge under ``u_chN``
     - 5,557 (p10)
   * - 3 + 2N
     - ``u_chN``
     - ``chN_clk``
     - ``scan_in[3+2N]``, ``scan_out[3+2N]``, south edge under ``u_chN``
     - 8,457 (p10)

Run t7 was on the frozen RTL. No committed record gives the top's chain
lengths on the current RTL, and the netlist view holds the chains as they
are built. The scan shift simulation passed on both chains of p10's routed
partition and on all ten chains of t7's routed top.

The synchronisers, the reset synchronisers and the ``cfg_clk`` divider are
not scanned. The divider keeps dividing in shift, so chain 1 advances once
every two ``core_clk`` cycles and the patterns must allow for it. The ASAP7
scan flop (``SDFH``) has only an inverted output, so every flop inverts
the data it shifts. A chain with an odd number of flops, such as chain 0
of t7 and both chains of each partition in p10, returns its data
inverted.

Views
-----

No view is kept in the repository. ``make views`` builds them from each
level's final database (``build/L/11_final.odb`` with its netlist and
SPEF) into ``build/views/L/``, for L = ``mc_channel`` and ``trachyte_mc``,
and reads each file back once with the tool named below. No routed top
exists yet for the current RTL, so the top's views need a complete run of
the flow first.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read with
   * - ``L.gds``
     - layout. The top's holds the partition's layout, and the SRAMs are
       empty cells
     - KLayout
   * - ``L.lef``
     - outline, signal pins, obstructions and supply pins (M9 at the top,
       M5 in the partition)
     - OpenROAD ``read_lef``
   * - ``L_ss.lib``, ``L_tt.lib``, ``L_ff.lib``
     - timing model at each corner
     - OpenSTA or OpenROAD ``read_liberty``
   * - ``L.v``
     - routed netlist with the scan chains. The top's instantiates
       ``mc_channel`` four times
     - ``read_verilog``, ``link_design``
   * - ``L.spef``
     - parasitics of the level from one extraction. ASAP7 has one set of
       extraction rules, so the file serves every corner
     - ``read_spef``
   * - ``L.func.sdc``, ``L.shift.sdc``
     - constraints of each mode
     - ``read_sdc``
   * - ``MANIFEST.txt``
     - size and hash of every file above
     -

Two things in the SDCs matter when they are read outside the flow. They
source the sign-off tool's ``/opt/signoff/sdc.tcl``, which provides
``at_mean_arrival`` in OpenROAD and OpenSTA, so that file must be present.
They set propagated clocks only when ``::clock_tree_built`` is 1, so set it
before ``read_sdc`` on routed views, or the clocks stay ideal and the port
budgets count from an ideal edge. The partition's Liberty views are written
in ``func`` from its routed database with its clock tree and SPEF, one
session per corner (``flow/abstract.tcl``), so every arc holds the
partition's own clock latency.

To place the block in a chip (OpenROAD):

.. code-block:: tcl

   set platform $::env(FLOW_HOME)/platforms/asap7
   read_lef $platform/lef/asap7_tech_1x_201209.lef
   foreach vt {R L SL} {
       read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
   }
   read_lef build/views/trachyte_mc/trachyte_mc.lef
   read_liberty build/views/trachyte_mc/trachyte_mc_ss.lib

To time the top's netlist at SS with the partition from its Liberty view
(OpenSTA or OpenROAD):

.. code-block:: tcl

   # ASAP7 cells and SRAMs of the corner, as flow/kit.tcl reads them
   set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
   foreach vt {RVT LVT SLVT} {
       foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz
                      SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
           read_liberty $nldm/asap7sc7p5t_[string map [list * ${vt}_SS_nldm] $group]
       }
   }
   read_liberty $nldm/fakeram7_64x256.lib
   read_liberty $nldm/fakeram_256x64.lib

   read_liberty build/views/mc_channel/mc_channel_ss.lib
   read_verilog build/views/trachyte_mc/trachyte_mc.v
   link_design trachyte_mc
   read_spef build/views/trachyte_mc/trachyte_mc.spef
   set ::clock_tree_built 1
   read_sdc build/views/trachyte_mc/trachyte_mc.func.sdc
   report_checks -path_delay min_max

To time both levels flat, read ``mc_channel.v`` in place of its Liberty
view and each copy's parasitics with ``read_spef -path u_chN``. The
partition's own exceptions must then be applied to each copy, as
``checks/flat_timing.tcl`` does.

To view the layout:

.. code-block:: text

   klayout -l $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp build/views/trachyte_mc/trachyte_mc.gds

Estimates
---------

The SRAMs are the kit's ``fakeram7_64x256`` (buffers) and
``fakeram_256x64`` (remap ways). Each has one Liberty view, at the typical
corner, and no layout. The flow reads that view at SS and FF alike, and the
SDCs derate SRAM delays by 10% early and late where every other cell gets
5%. Every timing figure on a path into or out of an SRAM, at SS and at FF,
is therefore an estimate. The GDS holds each SRAM as an empty cell, so the
block's DRC and LVS see the SRAMs only through their LEF pins and
obstructions, and the chip must merge and check real SRAM layouts. For IR
drop, sign-off adds 3 mW to each SRAM's Liberty power (about 5.8 mW a SRAM
in all, run t8), so both IR-drop figures are estimates as well. The bench
and the sign-off checks that simulate use our behavioural models of the
two SRAMs (``models/``).

Three other groups of figures in these notes are estimates:

- Figures after the clock tree and before routing (runs t11 and t12) use
  placement parasitics.
- The source latencies of ``phyN_clk`` come from p10's routed partition and
  t13's routed top; a later top run has legs of its own.
- The top's routed figures of run t12 come from a layout without the
  repair stage on the routed database. Those of run t13 come after that
  stage, whose route of the nets that it changed cost setup (release
  record).
