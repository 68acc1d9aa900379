Integration notes
=================

Trachyte-MC is delivered as one hard block, ``trachyte_mc``, in ASAP7. It
contains four placements of the channel partition ``mc_channel`` and 24
SRAMs. The CXL controller connects on the north edge, the four DDR5 PHYs on
the south edge and the management processor on the west edge. The east edge
has no pins. The behaviour at the ports is given in the interface
specification, and the floorplan and clocking in the design plan.

The partition is signed off (run p10). The top is not. Its latest run, t12,
was floorplanned, placed and given its clock tree on p10's partition, and
its detailed route was stopped unfinished, so no routed top exists for the
current RTL. The top's routed figures below come from runs t8 and t9, on
the frozen RTL and p7's partition. Figures after the clock tree and before
routing use placement parasitics and are estimates.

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
columns 1 and 2, from x = 254.3 to 351.2 um, at the centre of the die.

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
0.432 um grid, so the channels between partitions are 7.668 um. Run t12 was
floorplanned before that rounding was added and has its partitions at
x = 2.160, 144.192, 286.224 and 428.256 um, 8.004 um apart. The DFI pins
follow the partitions, so a PHY placed against t12's layout must move with
the next run.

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

The block has 3,641 signal pins: 1,131 on the north edge (M5), 2,332 on the
south edge (M5) and 178 on the west edge (M4). Each pin is a 0.024 x
0.084 um shape on the die boundary in t12's floorplan. Within each group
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
     - y = 138.2 to 294.1 um, 0.876 um apart, ``cfg_phase`` at 235.8 um

The north pins are spread evenly over the edge less 3 um at each corner,
one every 0.494 um or about every tenth M5 track. Each ``dfiN_``,
``chN_clk`` and ``chN_rst_n`` pin sits at the x of the matching pin of
partition N, so the partition's own pitch of (134.03 - 6) / 579 = 0.221 um
carries through to the die edge. Write data therefore leaves the west half
of each partition and read data enters its east half. PHY N must be placed
directly south of ``u_chN``, so that its DFI wires stay short and cross no
other channel. The west pins start 4 um above the partitions and end 4 um
below the north edge. Every port has a buffer of its own beside its pin.
