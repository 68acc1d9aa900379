Trachyte-MC design plan
=======================

Trachyte-MC is the memory controller of a CXL Type 3 expander. CXL.mem
requests come in on the north edge, four HDM decoder ranges spread them over
four 32-bit DDR5-8000 subchannels, and each subchannel is driven through a
DFI 1:4 port on the south edge. A 2,048-entry remap table moves retired or
migrated 4 KB pages to spares. We do not wait for the remap lookup. Every
request goes to its channel at once and may open its row early, and the
channel's tracker checks the translation when it arrives and replays the
request if the row was wrong.

The behaviour at the ports and registers is specified in the interface
specification. This document covers how we build it. Sizes and latencies
that runs have measured name their run, and the rest are estimates.

Levels, modes and names
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - top
     - ``trachyte_mc``
     - 1
     - ``signoff/trachyte_mc.toml``
   * - channel partition
     - ``mc_channel``
     - ``u_ch0`` to ``u_ch3``
     - ``signoff/mc_channel.toml``

The partition is hardened once and placed four times. Each configuration
includes its locked limits file (``signoff/trachyte_mc.limits.toml``,
``signoff/mc_channel.limits.toml``) unchanged.

There are two modes. In ``func`` the clocks run at their full rate. In
``shift`` the port ``scan_en`` is 1 and every clock pin runs at 100 MHz. The
shift constraints hold SE of every scan flop at 1 by case analysis and time
``scan_en`` as an input, because OpenSTA passes no clock edge through an ICG
whose SE is held at 1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Reset
     - Logic
   * - ``core_clk``
     - port, north edge centre
     - 1.0 ns
     - 10 ns
     - ``core_rst_n``
     - top request and response path, remap table, buffers, core side of
       every partition
   * - ``cfg_clk``
     - ``core_clk`` divided by 2 in the top (generated clock)
     - 2.0 ns
     - 20 ns
     - ``core_rst_n``
     - AXI4-Lite slave, configuration registers
   * - ``ch0_clk`` to ``ch3_clk``
     - ports, south edge beside ``dfiN_``
     - 1.0 ns
     - 10 ns
     - ``ch0_rst_n`` to ``ch3_rst_n``
     - tracker, bank state, picker and DFI port of partition N

The channel clocks are asynchronous to ``core_clk`` and to each other.
``cfg_clk`` is synchronous to ``core_clk``. Inside the partition the clocks
are ``core_clk`` and ``ch_clk`` and the resets are ``core_rst_n`` and
``ch_rst_n``.

Every reset is asserted asynchronously and released through an
``mc_reset_sync`` in each domain that it reaches. All other flops use a
synchronous active-high reset taken from those synchronisers, because no ASAP7
scan flop has an asynchronous reset. The ``cfg_clk`` divider is held in reset
and starts in a known phase, which the top reports on ``cfg_phase``.

Request pipeline
----------------

All requests enter one pipeline in the top. Each channel owns a tracker of
``TRACKER_DEPTH`` slots, a 64-line write buffer and a 64-line read-return
buffer, and P1 hands out all three. Nothing that the top sends to a partition
can therefore be refused for lack of room.

The pools sit in the buffer columns, up to 300 um from P1, and the decode
leaves no time to carry an allocation that far in its own cycle. P1 therefore
registers the allocation in its outcome register, and the pools and the write
buffer act on it a cycle later. Each pool offers P1 its next two free entries,
and P1 takes the second one for a channel that it allocated from in the
previous cycle. A channel can still take a request in every cycle.

P1's pop decision reaches back into every column, so what a column offers
comes from registers. Each pool's availability is its registered count. The
write buffer keeps two registers of its own, ``full_q`` and
``full_step_q``, loaded from its next head and tail, in place of comparing
the two pointers in P1's cycle: in the top's signoff slack report of run
t12 that compare was the first 210 ps of the worst path (-303.4 ps at SS,
from ``g_column[3].u_write_buffer.head_q[1]`` to the enable of the gate
that clocks the port's head register). The proof in
``formal/mc_write_buffer.sby`` shows that the two registers equal the
compare in every cycle after reset, and the buffer's own check says so in
every simulation.

The range compare of the head's address leaves P1's cycle too. On the
global routes of run t14 the compare of ``u_port.head_q`` against the
ranges' bases and limits was the first 500 ps of the worst path (-254.0 ps,
to the gate of the P1 register). A register beside the port head,
``above_q`` and ``below_q`` in the pipe, holds the compare of each range: it
loads the compare of the address that the head loads (the skid entry, or the
pins when the skid is empty) when the head is free, and of the head itself
while the head stays. The pins are compared before the skid select, because
the CXL inputs arrive 400 ps into the cycle, and P1 decodes with copies of
the ranges registered on the free-running cfg_clk beside the port, so that
the compare sits by the pins rather than by the configuration registers in
the west. A range write reaches the copies one cfg_clk cycle after its
register changes, with the edge at which its write response rises. (Copies
on core_clk were tried first: the register path from the cfg_clk ranges
missed hold by 151 ps after the tree.) The way, channel and channel-local
address stay in P1; they follow from address bits, the compare and the
decode set, a register of the bases, enables, ways, targets and DPA_BASE
that loads from the copies at the same edge as the compare register. P1
therefore decodes each request under the range set that its compare saw,
and a range write takes effect in P1 one core_clk cycle after the copies
change. The decode must not read those fields from the copies directly. In
the cycle after a change the compare register still holds the old range's
compare, and the new base would give a request that the old range hits
another address's line. Note that the decode set, like the copies on core_clk
above, loads straight from cfg_clk flops, so its hold rests on padding from
the repair stage. Two earlier forms were
judged after placement and dropped: the whole decode registered (-367.7 ps,
from ``m2s_req_addr`` through the skid select, the compare and the channel
select) and the compare registered behind the skid select with the ranges
read in the west (-101.9 ps, with 158 ps and 126 ps of wire between the pins,
the select and the compare). The proof in ``formal/mc_head_decode.sby``
shows that the register equals the compare of the head under the range
copies of the edge before, in every cycle after reset, and the pipe's check
``compare_registers`` says so in every simulation. The same proof holds P1's
whole decode of the head (hit, range, channel and channel-local address) to
the decode under one range set, the copies of the edge before or the copies
now.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - P0
     - port registers capture the request and its write data, the
       compare of its address against each range's base and limit, and the
       decode set
   * - 1
     - P1
     - HDM decode (range, way, channel, channel-local address), slot and
       line allocation, remap set index onto the SRAM address pins
   * - 2
     - P2
     - request sent into the partition's input register, remap SRAMs read
   * - 3
     - P3
     - the eight way outputs registered beside the SRAMs, request written
       into the partition's request FIFO
   * - 4
     - P4
     - tag compare and way select, translation registered in the remap block
   * - 5
     - P5
     - translation sent into the partition's input register
   * - 6
     - X
     - translation written into the partition's translation FIFO
   * - 7
     - C1
     - first synchroniser stage takes the Gray write pointer on ``ch_clk``
   * - 8
     - C2
     - second synchroniser stage
   * - 9
     - C3
     - read side registers its valid
   * - 10
     - T1
     - FIFO head registered in the tracker
   * - 11
     - T2
     - tracker compare registered

Edges 7 to 11 are ``ch_clk`` edges. C1 is the first ``ch_clk`` edge after core
edge 6 and comes at most one cycle later, so each later stage ends no later
than the edge in its row. That gives 11 cycles from the transfer at the port
to a registered compare. When the pointer changes inside the sampling window
of C1 it is caught one edge later, and the worst case is 12 cycles, exactly
the bound. The partition's input register (Channel partition boundary in the
interface specification) took the spare cycle that the path had before. The
testbench checks the bound on every uncontended request. Note that the count
needs the read side's valid to come from a register (C3) and the tracker to
register the FIFO head before comparing, so no further stage fits on this
path.

The request itself is in the request FIFO at edge 3 and at the tracker by
edge 7 (8 at worst). The picker marks it ready at 8 and the early ACT can
leave at about edge 9. The check ends by edge 12, well before the RD is
allowed at edge 9 + tRCD = 25 (tRCD is 16 channel cycles at DDR5-8000). For a
MemRd that hits an open row the RD waits for the check, and the two picker
stages put it on the DFI at about edge 15, inside the 16 cycles that the
interface specification allows.

Remap lookup and updates
~~~~~~~~~~~~~~~~~~~~~~~~

The table is eight 256x64 SRAMs, one per way, read in parallel at P2. An
update from ``remap_upd_`` reads its way at P2 and writes it in the next
cycle, and the lookup stalls for those two cycles. If the way held a valid
entry with another key, an unmap for the old key goes to the old key's channel
before the map of the new key. Translations, maps and unmaps for a channel
share its translation FIFO in the order in which they used the SRAMs, so
every update is ordered against every lookup. Spares are always in the key's
channel, and a replay never moves a request to another partition.

After every core reset the top writes every way of every set empty (256
cycles) before it accepts a request or an update, because SRAM contents are
not cleared by reset.

Writes and write data
~~~~~~~~~~~~~~~~~~~~~

A MemWr header never waits for its data. The top keeps a pairing record of
accepted MemWr headers that have no beat yet, in acceptance order (at most 16).
Each beat belongs to the oldest entry and is written into that write-buffer
line, both halves in one cycle, and the NDR goes out once header and beat are
both in. A beat that arrives before its header waits at the port. When a
write is dropped before its beat arrives (unmapped range, channel down,
channel reset), its entry stays in the record marked dropped. The beat still
pairs with it and is discarded, and then the NDR is sent. Removing the entry
instead would shift every later beat onto the wrong write.

Complete lines are streamed into the partition's write-data FIFO in WR
order, lower half first.

Read return
~~~~~~~~~~~

The partition sends each 256-bit half with its read-return line. The top holds
the lower half in a register and writes both halves into the two read-return
SRAMs in one cycle, so a line costs one write cycle and one DRS read cycle.
That matches the peak of one line every two channel cycles. SRAM writes have
priority over DRS reads, and the read-data crossing is never written while
full. DRS is round-robin over the channels at one 64-byte line per cycle.

A line read for DRS is registered beside its buffer column before it goes to
the channel multiplexer. The SRAM output then never has to cross the 300 um to
the DRS pin register in the same cycle, and the multiplexer select, which also
zeroes a poisoned line, comes from registers only. The column register loads
only while it is empty, so that ``s2m_drs_ready`` does not reach its 512 load
enables. The search for the next complete line to read
is also registered, so a line waits one cycle in the buffer before its SRAM
read. It goes round the buffer from the line after the last one read, so a
complete line waits for at most one read of each other line. The selected line
then goes into a relay register between the multiplexer and the DRS pin
register, because the trip from a column to the north edge took 1,067 ps of
data at SS in one cycle (run t15). The relay takes a line whenever it holds
fewer than two. The arbiter picks the source of the next line a cycle ahead
and keeps the grant in a register, because the grant, when it was decoded from
the columns' offers in the same cycle, then fanned out to the 2,048 gates of the
multiplexer across the four columns (-251.0 ps at SS on the global routes of
run t17). The next grant also counts a column that loads its output register
in the current cycle, so a column can still send a line every two cycles and
four columns cover one DRS per cycle. The data select is a second register
that has the granted line's poison folded in, since the column's poison bit
would otherwise fan out across the multiplexer too (-159.2 ps at SS after the
tree of the early run t18e). The DRS pin register has two
entries, loaded and offered in turn, and an entry loads only while it is
empty. ``s2m_drs_ready`` then reaches only the entries' valid bits, the
pointers and the select of the output multiplexer, and none of the 529 load
enables. Each half section of 64 bits keeps its own copy of the pointer to the
offered entry, since one select net across the port band took 444 ps through
five buffers (run t16, placed). With a single pin register loading on ``~valid
| s2m_drs_ready``, that input drove the enables of gates whose clock ran 180
ps ahead of their registers and missed setup by 285.4 ps after the tree (run
t16e). Together the three registers add three cycles to the latency of every
DRS that leaves a buffer column.

Early completion
~~~~~~~~~~~~~~~~

Requests that hit no range, or go to a channel that is disabled or not up,
complete at P1 as the error table of the interface specification gives. A
MemSpecRd takes a slot but no line, issues no column command and gets no S2M
message. Its slot is freed once the ACT of its translated row has issued or
is not needed. A MemSpecRd that finds no free slot is dropped.

Channel partition
-----------------

The partition holds the clock crossings, the speculative tracker, the state
of 32 banks, the open-page picker and the DFI port. All core-side ports are on
the north edge, where the top's buses arrive, the DFI port is on the south
edge and the scan ports are on the west edge.

.. list-table:: ``mc_channel`` ports
   :header-rows: 1

   * - Interface
     - Signals
     - Pins
     - Clock
     - Edge
   * - clock and reset
     - ``core_clk``, ``core_rst_n``
     - 2
     -
     - north
   * - clock and reset
     - ``ch_clk``, ``ch_rst_n``
     - 2
     -
     - south
   * - scan
     - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 5
     - chain 0 ``core_clk``, chain 1 ``ch_clk``
     - west
   * - request
     - ``req_valid``, ``req_ready``, ``req_op[1:0]``, ``req_slot[5:0]``,
       ``req_line[5:0]``, ``req_addr[26:0]``
     - 43
     - ``core_clk``
     - north
   * - translation and update
     - ``xlt_valid``, ``xlt_ready``, ``xlt_kind[1:0]``, ``xlt_slot[5:0]``,
       ``xlt_key[20:0]``, ``xlt_page[20:0]``
     - 52
     - ``core_clk``
     - north
   * - write data
     - ``wd_valid``, ``wd_ready``, ``wd_data[255:0]``
     - 258
     - ``core_clk``
     - north
   * - read data
     - ``rd_valid``, ``rd_ready``, ``rd_line[5:0]``, ``rd_half``,
       ``rd_data[255:0]``
     - 265
     - ``core_clk``
     - north
   * - completion
     - ``cpl_valid``, ``cpl_ready``, ``cpl_slot[5:0]``
     - 8
     - ``core_clk``
     - north
   * - status
     - ``ch_up``
     - 1
     - ``core_clk``
     - north
   * - configuration fields
     - ``cfg_timing[127:0]``, ``cfg_refresh[16:0]``, ``cfg_ref_phase[15:0]``,
       ``cfg_load``
     - 162
     - ``cfg_clk``, fields quasi-static
     - north
   * - configuration handshake
     - ``cfg_ack``, ``cfg_want``
     - 2
     - ``core_clk``
     - north
   * - DFI command
     - ``dfi_cmd_valid``, ``dfi_cmd[2:0]``, ``dfi_bg[2:0]``, ``dfi_ba[1:0]``,
       ``dfi_row[15:0]``, ``dfi_col[5:0]``
     - 31
     - ``ch_clk``
     - south
   * - DFI write data
     - ``dfi_wrdata_en``, ``dfi_wrdata[255:0]``, ``dfi_wrdata_mask[31:0]``
     - 289
     - ``ch_clk``
     - south
   * - DFI read data
     - ``dfi_rddata_valid``, ``dfi_rddata[255:0]``
     - 257
     - ``ch_clk``
     - south

The fields are encoded as follows.

- ``req_op`` is 0 for MemRd, 1 for MemWr and 2 for MemSpecRd. ``req_slot`` is
  below ``TRACKER_DEPTH``. ``req_line`` is the read-return line of a MemRd or
  the write-buffer line of a MemWr, and 0 for a MemSpecRd. ``req_addr`` is the
  untranslated channel-local line address.
- ``xlt_kind`` is 0 for a translation, 1 for a map and 2 for an unmap.
  ``xlt_slot`` is used by translations only. ``xlt_key`` is the original page.
  ``xlt_page`` is the translated page (the spare or the key itself) for a
  translation, the spare for a map and the key for an unmap.
- ``wd_data`` carries lines in WR order, lower half first. ``rd_half`` is 0
  for the lower half. ``cpl_slot`` is the slot being freed.
- ``cfg_timing`` holds ``TIMING0`` to ``TIMING3`` with ``TIMING0`` in bits
  31:0. ``ch_up`` is 1 when both sides are out of reset, the crossings are
  released and the first configuration load is done.

The DFI command and data fields are those of the DFI port section of the
interface specification.

Handshakes at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level gives the other about half a cycle at these pins, so every
partition output leaves a flop beside its pin, every input enters a flop near
its pin, and the top registers every partition output before it uses it. The
links therefore carry transfers rather than a valid/ready handshake, and the
partition's ready is a registered promise of room for every transfer still on
its way (the interface specification, Channel partition boundary, gives the
rule and its reset behaviour). The top's pipeline advance, its gate enables
and its wide register enables see only the top's own copies of ready and
``ch_up``.

P2 and P5 offer their request or translation while the pipeline waits. When
one of them is sent while the other holds the pipeline, it is marked sent and
not offered again until the pipeline moves. For example, a request for
channel 0 sitting at P2 is sent into its FIFO while P5 waits for channel 3's
ready, and it leaves P2 once P5 has been sent. The write buffer sends a half
in a cycle in which the half has been read from its SRAM and its channel's
``ready_seen`` is 1.

Crossings
~~~~~~~~~

Every data crossing is an ``mc_cdc_fifo`` with Gray pointers and two-flop
synchronisers.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Fields
     - Width
     - Depth
     - Storage flops
   * - request
     - core to channel
     - op, slot, line, address
     - 41
     - 8
     - 328
   * - translation and update
     - core to channel
     - kind, slot, key, page
     - 50
     - 8
     - 400
   * - write data
     - core to channel
     - half line
     - 256
     - 16
     - 4,096
   * - read data
     - channel to core
     - line, half, data
     - 263
     - 32
     - 8,416
   * - completion
     - channel to core
     - slot
     - 6
     - 8
     - 48
   * - configuration
     - ``cfg_clk`` to ``ch_clk``
     - timing, refresh, refresh phase
     - 161
     - none
     -

The configuration fields cross as a qualified bus with a four-phase load. The
top raises ``cfg_load`` when a loaded field is written or when ``cfg_want`` is
1. The channel takes ``cfg_load`` through an ``mc_sync``, captures every field
when the synchronised ``cfg_load`` rises and raises its acknowledge, which
comes back as ``cfg_ack``. The top then drops ``cfg_load`` and the channel
drops its acknowledge. A channel in reset pulls ``cfg_ack`` and ``cfg_want``
low, and the top gives up that channel's load at once.

The channel state (link, configuration, run, drain) reaches ``core_clk`` as
its two register bits, and the core side decodes ``ch_up`` and ``cfg_want``
from the synchronised copy. The states are Gray coded (00, 01, 11, 10 in that
order), and a reset in run passes through drain, so each edge changes at most
one bit and the core side sees the old or the new state. A decode taken before
the synchroniser could pass through run or configuration for a moment when
both bits change. We therefore feed every synchroniser straight from a
register of the other clock or from a pin, and ``make check-sync-inputs``
holds the RTL of both levels to that. The one gate that it allows is the
top's ``cfg_load``, which is ``load_q`` gated by the ``cfg_clk`` reset. At
most one of these two registers changes at an edge, so the strobe cannot
glitch.

The write-data FIFO is 16 deep to cover the DFI write latency. A WR may
issue once its whole line is in the FIFO beyond the lines owed to earlier WRs.
The DFI port takes the lower half of the next line into its output register
as soon as that register is free, presents it at WR plus WRLAT and pops the
upper half then. At WRLAT 0 no earlier cycle knows of the WR, so
``dfi_wrdata_en`` is decoded from the command register in the WR's own cycle.

A channel issues a RD only while it holds two of its 32 read credits, one
for each half. A half's credit returns once the core side has taken it and
its token has crossed back, so the credit loop is the PHY's read latency plus
both crossings. At the 0.234 lines a cycle that each channel carries for 60
bytes a cycle, 16 credits allow a loop of about 34 cycles, which a DDR5-8000
PHY exceeds, and 32 allow about 68. The bench holds 60 bytes a cycle with 32
credits up to a read latency of 48 channel cycles.

The read-data FIFO itself is only 16 deep, because the credits mostly cover
data still inside the PHY. The core side pops a half in every cycle in which
the FIFO's output register holds one, and no channel clock runs faster than
``core_clk``, so the FIFO never holds more than the halves written during one
round trip of its pointers through the synchronisers (about eight). A core
reset stops the pops, but the write side closes within three channel cycles
of it. The DFI port asserts that the FIFO has room for every half it writes.
Each 263-bit entry costs about 0.5 um2 of placed core per bit, so the 16
entries saved keep the partition's core near 130 um on a side.

Tracker and picker
~~~~~~~~~~~~~~~~~~

A tracker entry is written by its request and by its translation, in either
order. A matching translation lets the entry issue its column command. A
mismatch replaces the address and sends the entry back to the picker, which
opens the translated row. A map or unmap compares its key with every valid
entry in one channel cycle and marks each hit. A marked entry that has not
issued its column command takes the new mapping and is checked again.
Requests to one line keep their arrival order on the original address, and a
replay cannot reorder them.

The picker has two stages. The first sets a ready bit per entry, and the
second selects and issues, row hits first and then the oldest ready entry.
Because the ready bits are a cycle old, the select stage checks the
channel-wide timings (tCCD, tRRD, tFAW, tWTR, tRTW and refresh) against the
command issued in the previous cycle itself, and masks every entry that was
written in the previous cycle. A column command selected in the same cycle
as a mark wins. The entry counts as issued and the update leaves it alone.
Refresh is same-bank (REFsb). A refresh blocks one bank in each bank group
and not the whole channel.

Resets
------

Every regional clock gate of a domain is open while that domain's reset is
asserted. The flops behind it need those edges for their synchronous reset.

Each crossing clears itself with a handshake. A side takes its own reset
through ``mc_reset_sync`` and the other side's reset through a synchroniser.
From the first cycle that it sees either reset it drives valid and ready low
from a register. It clears its pointer only after it has seen, again through a
synchroniser, that the other side has also seen the reset. A pointer therefore
never moves while the other side still trusts it. Both sides keep valid and
ready low until both are released and both pointers are cleared.

A channel reset flushes that partition's tracker and the channel side of its
crossings. When the core side sees it, the top completes every accepted MemRd
of that channel with a poisoned DRS, sends the NDR of every accepted MemWr
once its beat arrives (marked dropped in the pairing record), frees the
slots and lines, and counts each request. Until the channel is up again its
requests complete at P1.

A core reset clears the top and the core side of every partition. The
channel sides drop entries that have not issued their column command and
finish every command already on the DFI. An issued WR still needs its data,
so the channel side keeps popping the write-data FIFO (``rd_drain``) until
every issued WR has its data and only then lets that crossing clear. Every
issued RD is marked discarded and its data is dropped on return. The channel
acknowledges the core reset only when no discarded read is left. After
release the top clears the remap table and the channels load the reset
values of the configuration.

A configuration write that changes a loaded field holds its write response
until every channel that is out of reset has loaded it. A channel that enters
reset is dropped from the wait and loads the current values after release.
A channel held in reset therefore never blocks the AXI4-Lite port.

The minimum length of each reset is given in the interface specification.

Clock plan
----------

Every clock has a planned trunk from its pin to one regional gate per region.
A regional gate is an ``mc_clock_gate`` with ``scan_en`` on its test enable.
Synthesis maps it onto ``ICGx1_ASAP7_75t_R``, and the tree stage sizes it by
the leaves below it to the LVT ``ICGx2`` (up to 8), ``ICGx3`` (up to 64) or
``ICGx5``. SRAM clock pins hang on their region's gated tree. At least 85% of
the flops at each level sit behind a regional gate. The flops that do not
are the enable registers, the synchronisers, the reset synchronisers and the
``cfg_clk`` divider.

Where placement spreads a gate's registers over more than about 100 um, the
tree stage splits the gate along x into parts that share its enable and test
enable, each beside its own registers, so that the long run is on the trunk
rather than below the gate (Implementation flow, Clock trunks).

.. list-table::
   :header-rows: 1

   * - Clock
     - Region
     - Gates in the RTL
     - Parts after the split
   * - ``core_clk``
     - CXL port band, four sections
     - 4
     - 9 (2, 2, 4, 1)
   * - ``core_clk``
     - remap block
     - 1
     - 3
   * - ``core_clk``
     - buffer columns 0 to 3
     - 4
     - 11 (2, 2, 3, 4)
   * - ``core_clk``
     - core side of each partition
     - 1 per partition
     - 2 per partition
   * - ``cfg_clk``
     - configuration block
     - 1
     - 1
   * - ``chN_clk``
     - tracker, scheduler (bank state and picker), DFI port
     - 3 per partition
     - 3 per partition

That makes 13 gates on ``core_clk`` (31 parts), one on ``cfg_clk`` and three
on each channel clock.

.. list-table:: Latency budget (SS, with OCV, from the top clock pin)
   :header-rows: 1

   * - Point
     - Budget
     - Limit
   * - ``core_clk`` pin to every regional gate, partitions included
     - 190 ps
     - arrivals within 30 ps
   * - regional gate to leaf flops
     - 130 ps
     -
   * - top ``core_clk`` flops
     - 320 ps
     - 350 ps
   * - top ``cfg_clk`` flops
     - 320 ps, at most 40 ps from the ``core_clk`` flops
     - 420 ps
   * - SRAM clock pins
     - about 270 ps
     -
   * - partition ``core_clk`` flops
     - 330 ps
     - 595 ps
   * - partition ``ch_clk`` flops, from the ``chN_clk`` pin
     - 450 ps, within 80 ps
     - 595 ps
   * - skew within the top or a partition
     -
     - 80 ps
   * - skew between top and partition ``core_clk`` flops
     -
     - 100 ps

The measured arrival of every trunk end and tree against this budget is
tabled in the flow document (Implementation flow, Clock trunks), from run
p10 for the partition, run t12 for the top after its tree, and run t9 for
the routed top on the frozen RTL. In short, the partition's gates see the
edge 42 ps after its pin, at the end of the planned 20 to 40 ps, but its
trees take 226 to 255 ps below
them rather than 130 ps, so its ``core_clk`` flops land 268 to 297 ps after
the pin (p10). The top's trunk reaches the partitions' pins at 270 to
289 ps and its own gate parts at 312 to 326 ps, and its trees take a
further 223 to 319 ps, so the top's ``core_clk`` flops land at 541 to
632 ps (t12, estimate). The two levels stay within the 100 ps allowed
between them in that estimate, but the top's 350 ps limit is out of reach
until both the partition's trees and the trunk are shortened (DR-15). Run
t13, the top of release 1.0, lands its gate parts at 325.7 to 345.6 ps and
its leaves at 525.3 to 676.6 ps after the tree (estimate); routed, the gate
parts see the edge at 305.0 to 416.2 ps and the top's ``core_clk`` flops at
562.0 to 792.1 ps, 239.6 ps apart from the partitions' flops in flat timing
(run record of t13). Run t15 lands its gate parts at 311.5 to 328.5 ps and
its leaves at 498.2 to 628.3 ps after the tree (estimate); routed and after
the repair stage's balance of the regional trees, the gate parts see the
edge at 304.8 to 400.8 ps and the top's ``core_clk`` flops at 605.2 to
717.2 ps, 190.5 ps apart from the partitions' flops in flat timing at SS
(run record of t15).

Deriving the budget
~~~~~~~~~~~~~~~~~~~

The farthest ``core_clk`` gates are the partition core sides at the two ends
of the die. In t12's floorplan the partitions' ``core_clk`` pins are 223 um
(``u_ch1``) to 389 um (``u_ch3``) of Manhattan route from the pin at the
north centre. We give the trunk 190 ps and pad the nearer gates to land
within 30 ps of it. A single gate for the whole 560 um port band would leave
its end registers about 280 um from the gate. Cut into four sections, no
flop is more than about 70 um from its gate and 130 ps covers the leaf. The top
``core_clk`` flops then arrive at 190 + 130 = 320 ps, 30 ps inside the 350 ps
limit.

The ``cfg_clk`` divider is clocked from a tap early on the trunk, so that its
own clock-to-output delay is used up before its gate. The ``cfg_clk`` flops
then land with the ``core_clk`` flops at about 320 ps. They are allowed up to
40 ps later (360 ps), which keeps most of the 80 ps skew limit for the paths
between the two clocks. The limit is 420 ps. If the divider were clocked at
the end of the trunk instead, its flops would arrive at about 400 ps and every
path to ``core_clk`` flops would start with the whole 80 ps skew used.

For ``core_clk`` inside a partition, the top's trunk reaches each partition
pin early by the partition's own pin-to-gate latency, which we take from the
routed partition. The core-side gate then sees the edge at 190 ps like every
other gate. We allow the partition 330 ps, 10 ps more than the top flops,
for that pin-to-gate path until the routed figure is known. This keeps the
top-to-partition skew near 10 ps against 100 ps and leaves 265 ps of the
595 ps limit. The channel clocks enter next to their partition, so they
need no trunk at the top, and their trees have the 450 ps of the table.

The SRAM clock pins are placed about 50 ps ahead of the flops of their region.
This moves 50 ps from the setup of the SRAM inputs to their hold, and gives
the SRAM read path 50 ps more. The tree stage does this by joining each SRAM
one stage above the registers' leaf buffers. Three stages of lead gave more
hold misses after the balance (11,098 endpoints against 9,962, run t12b).

Gate enables
~~~~~~~~~~~~

A gate's clock arrives a leaf latency (130 ps) ahead of the flops behind it,
so its enable has to be ready that much earlier. Each enable is therefore
computed a cycle ahead and registered on a free-running branch that is
balanced with the region's leaves, and it is 1 while the domain's reset is
asserted. With the enable register at 320 ps and the gate at 190 ps, the path
from register to gate has 1,000 - 130 - 30 = 840 ps less the register's
clock-to-output and the gate's setup, which is plenty for a few gates. We do
not put the enable registers beside the gates, because their inputs come
from the leaves at 320 ps and a register at 170 to 190 ps would see about
150 ps of skew. The remap and buffer column enables decode request valids
from the port band. Those valids are registered once at the port and the
enable logic behind them is kept to a few gates.

A closed gate must never lose a state change. An enable may be
conservative and stay 1 under most traffic, but it must fall once its region
has nothing left to do, or the gate saves nothing. With no transfer on any
port, nothing in flight and no register access, every regional gate closes
within a few cycles of its own clock and stays closed. The one exception is
a channel's scheduler gate, which opens around each refresh. The boundary
bench holds every gate to this in idle windows of 1,000 ``core_clk`` cycles
(testbench document, Partition boundary bench).

The port band enables also wake while any buffer column is busy. Those terms
come from all four columns, so we register their OR once before it joins the
enable logic. The one cycle of delay is harmless because a column offers a
DRS line to the band only many cycles after it became busy.

The core-side gate of a partition closes between bursts of requests. Every
transfer from the top lands first in an input register on the free-running
clock, and its valid on the pins sets the gate's enable register at the same
edge, so the gated edge that follows writes the word into its FIFO. The ready,
``ch_up`` and configuration handshake registers run on the free-running clock
as well, because the top must see them change while the gate is closed.

Floorplan
---------

The outline is about 2:1. The four partitions sit in a row along the south
edge, ``u_ch0`` to ``u_ch3`` from west to east, each with its DFI pins facing
its PHY and at most 8 um from its neighbour. Above each partition is its
buffer column, the remap block sits between columns 1 and 2 at the centre,
the CXL port band runs along the north edge and the AXI4-Lite block,
configuration registers and update port sit at the west end.

Partition size
~~~~~~~~~~~~~~

The partition's core is sized from its synthesized area, so that the cells
come to 62% once the scan flops, taps, clock tree and repair buffers are in.
At ``TRACKER_DEPTH`` 16 the netlist holds 7,906 um2 of cells and the scan
flops add 1,037 um2. The tree, hold buffers and repair then add about 15%,
which run p9 measured. That needs (7,906 + 1,037) x 1.15 / 0.62 = 16,588 um2
of core, or 122.85 x 135.27 um at a height-to-width ratio of 1.1 on the site
grid. A margin of 2.16 um on every side for the pins makes the partition
127.17 x 139.59 um. The ratio is above 1 because the die is four partitions
wide but only one partition high (Die size), so a narrower, taller partition
gives the smaller die.

Inside the partition the DFI logic lies along the south edge and the
crossings' core side along the north edge, with the tracker between them.

SRAMs
~~~~~

.. list-table::
   :header-rows: 1

   * - SRAM
     - Size
     - Count
     - Area
   * - ``fakeram7_64x256`` (write and read-return buffers, two per buffer)
     - 33.25 x 46.8 um
     - 16
     - 24,898 um2
   * - ``fakeram_256x64`` (remap ways)
     - 16.72 x 42 um
     - 8
     - 5,618 um2

Both SRAMs have every signal pin on their west edge (M4) and block M1 to M4.
A buffer column is two pairs of 64x256 SRAMs, the read-return pair 20 um
above its partition and the write pair 8 um above that. In each pair the
left SRAM is mirrored, so both pin edges face a 20 um channel that holds the
column's buffer control. A column is therefore 86.5 um wide and 101.6 um
high. The remap block has ways 0 to 3 on the lower SRAM row and 4 to 7 on
the upper one, as mirrored pairs around 12 um channels with 6 um between
the pairs, which makes it 96.88 um wide. The 512-bit buses cross the SRAMs
on M5 to M7.

Die size
~~~~~~~~

Width. Four partitions and three 8 um channels take
4 x 127.17 + 3 x 8 = 532.68 um, which is 532.71 um on the site grid. With
the 2.16 um margins the die is 537.03 um wide. Each partition is placed on a
0.432 um grid, which holds both the site and the M5 track pitch, so the
channels come to a little under 8 um. In the SRAM band the four columns and
the remap block take 443 um. Each column's channel sits over the mean
position of its partition's ``wd_data`` and ``rd_data`` pins, and columns 1
and 2 move apart by the same amount to make room for the remap block.

Height. The die is the larger of half its width (266.4 um) and the stack
from south to north: a 4.32 um strip of rows for the top's port buffers,
the partition (139.59 um), a 20 um gap, two SRAM rows of 46.8 um with 8 um
between them, and a 40 um port band. The stack is 305.51 um, so it sets the
height, which is 305.64 um on the row grid and 309.96 um with the margins.

The die is then 537.03 x 309.96 um = 166,458 um2, about 1.7:1, against the
goal of at most 170,000 um2. With the partition at a ratio of 0.95 it would
be 575.5 x 300.5 um (172,900 um2). The partitions take 71,007 um2 and the 24
SRAMs 30,516 um2. The top's size is set by its SRAMs, the partitions and the
512-bit buses rather than by its cells.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge, layer
     - Ports
     - Pins
   * - top
     - north, M5
     - ``m2s_req_`` (66), ``m2s_wd_`` (514), ``s2m_drs_`` (531),
       ``s2m_ndr_`` (18), ``core_clk``, ``core_rst_n``
     - 1,131
   * - top
     - south, M5
     - ``dfiN_`` (577), ``chN_clk``, ``chN_rst_n`` under partition N, and
       the four scan ports of chains 2 + 2N and 3 + 2N under its south-west
       corner
     - 4 x 583 = 2,332
   * - top
     - west, M4
     - ``remap_upd_`` (66), ``axil_`` (106), ``cfg_phase``, ``scan_en``,
       ``scan_in[1:0]``, ``scan_out[1:0]``
     - 178
   * - partition
     - north, M5
     - core side, configuration, ``core_clk``, ``core_rst_n``
     - 793
   * - partition
     - south, M5
     - DFI port, ``ch_clk``, ``ch_rst_n``
     - 579
   * - partition
     - west, M4
     - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 5

Each group is spread evenly along its edge, 3 um clear of the corners. At
the top, ``core_clk`` and ``core_rst_n`` sit in the middle of the north
edge, between the request ports and the response ports. The partition's
north edge is the densest, with 793 pins on 128 um, one every 0.161 um or
3.4 M5 tracks (48 nm pitch). Its ``core_clk`` pin lies between
the write data and the read data, 86.9 um from its west edge. Every
``dfiN_``, ``chN_clk`` and ``chN_rst_n`` pin of the top sits at the x of the
matching pin of partition N, so the partition's south pitch of 0.221 um
carries through to the die edge. The scan ports of partition N's two chains
lie 0.5 to 2.0 um east of its west edge, so that no chain crosses the die
from the west edge.

Power plan
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
     - IR-drop share
   * - partition
     - M2 to M5
     - M1 and M2 rails, M5 straps at 5.4 um that are the supply pins
     - 1.0% (6.3 mV at 0.63 V)
   * - top
     - M2 to M7
     - M1 and M2 rails, M5 straps between the macros, M6 straps at 5.4 um
       and M7 straps at 10.8 um over everything, M8 and M9 mesh at 10.8 um
       whose M9 stripes are the supply pins
     - 2.0% (12.6 mV)

The static IR-drop limit of 3% per rail (18.9 mV at the SS supply of 0.63 V)
is split between the levels because their drops add. The top takes the larger
share because its mesh carries every partition's current, while a
partition's straps only span 134 um. Each SRAM counts as 3 mW, which is 4.8
mA at 0.63 V. A buffer column draws about 19 mA and the remap block about 38
mA at the die centre. The mesh is uniform over the whole die, and no feed
point is placed for the remap block. The sign-off configuration names no
feed points either, so sign-off feeds each net at every M9 stripe along its
whole length, and the chip must bring the supply to every stripe. The SRAM
supply pins are horizontal M4 stripes, which M5 straps of their own cross.
The top's M6 straps land on the partitions' M5 straps.

.. list-table:: Static IR drop (sign-off, SS)
   :header-rows: 1

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - top
     - 2.0%
     - 1.22%
     - 1.15%
     - t13 (release run); t12 read 1.24% and 1.42%, t8 1.09% and 1.13% on t7's larger die
   * - partition
     - 1.0%
     - 0.29% on the worse rail
     -
     - p10

No routed top exists on the current outline, so the top's drop has not been
computed on it.

SLVT cells are kept to at most 28% of the cells at each level. RVT is the
default.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Clock
   * - 0
     - top
     - ``core_clk``
   * - 1
     - top
     - ``cfg_clk``
   * - 2 + 2N
     - ``u_chN``
     - ``core_clk``
   * - 3 + 2N
     - ``u_chN``
     - ``ch_clk``

There are ten chains, one per clock domain and level, so no chain crosses
clocks. Synchroniser flops, reset synchronisers and the ``cfg_clk`` divider
are left out. The divider keeps dividing in shift, and chain 1 advances once
every two ``core_clk`` cycles. In RTL the top chains are tied to 0 and the
partition chains pass through ``u_chN``. Scan flops are swapped in and the
chains stitched after synthesis.

Size estimates
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - cells, first estimate
     - 26,000
     - 16,000
   * - cells, corrected to the first synthesis
     - 50,000 at ``TRACKER_DEPTH`` 16 (about 14,000 flops)
     - 50,000 (about 11,000 flops)
   * - cells synthesized now
     - 50,611 (run p10)
     - 51,724 (run t13, the release); 52,118 with the write buffer's availability registers (run t14); 53,724 with P1's range compare register and the ungated pin registers (run t15)
   * - SRAMs
     - none
     - 24
   * - locked cell ceiling
     - 100,000
     - 100,000

With four partitions the block comes to about 250,000 cells at synthesis.
The locked ceilings are twice the corrected estimates, because synthesis
settings alone move a count by half. The first estimates left out most of
the crossing storage and its read multiplexers and the top's 512-bit port,
column and DRS registers, and no logic is added or removed to meet either
figure.

``TRACKER_DEPTH`` moves the partition size the most. It is planned at 32 and
may be set from 16 to 48. After the first synthesis it is set to the value
that brings the partition nearest 26,000 cells, and the top is recounted with
that depth.

First synthesis
~~~~~~~~~~~~~~~

The figures below come from our flow's synthesis (``flow/synth.tcl``, ASAP7
at the slow corner, register banks clock-gated) at commit e11cedb, runs p3
and t1. Both levels came out well over their first estimates, which were
then corrected to these sizes (see the table above).

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - First synthesis
   * - partition cells at ``TRACKER_DEPTH`` 32
     - 26,000
     - 64,041
   * - partition cells at ``TRACKER_DEPTH`` 24 and 16
     -
     - 55,527 and 49,176 (earlier RTL, read crossing 16 deep)
   * - partition flops
     - 13,000
     - 15,694
   * - partition cell area
     - 6,600 um2
     - 9,335 um2
   * - top cells
     - 16,000
     - 43,477
   * - top flops
     - 5,000 to 9,000
     - 11,180
   * - ``TRACKER_DEPTH`` chosen
     - 32
     - 32, then 16 after the freeze

Depth 16 comes nearest 26,000 cells, but we first kept 32. At depth 32 the
workload reached only 58.5 bytes a cycle against the goal of 60 before the
core port fix (61.66 since commit c46dda7), and a
shallower tracker buffers less of a same-bank refresh (128 cycles of
requests at 32 slots against about 147 cycles blocked, 64 at 16). Most of the
partition is the crossing storage and its read multiplexers (24,760 cells
for 9,880 flops), the tracker (17,134) and the picker (12,633). At the top
the read-return tags in flops and the 512-bit port and DRS registers
dominate. These sizes grow the partition to 144.2 x 137.4 um and the die to
605.3 x 304.8 um (runs p3 and t2).

The depth was set to 16 after the freeze, because the partition at 32 did
not fit its planned size (65,162 cells at c46dda7) and 16 is the sizing
rule's value. The workload gives 61.02 bytes a cycle at 16 (61.66 at 32),
and the bench's slot-dependent bounds now follow the depth (run d1).
With the registered boundary the partition synthesizes to 50,643 cells and
14,166 flops at 16 (run p8).

With the later timing fixes the partition synthesizes to 65,162 cells
(c46dda7) and the top to 50,839 (e3a5e3b), most of the top's growth being the
512-bit column registers in front of the DRS multiplexer.

RTL freeze
----------

The RTL is frozen at commit 9504371. Later RTL changes need a reason from a
report, a review or a failing test, and name it. The changes below brought
the partition to depth 16, and the outline that follows from it is derived
under Floorplan.


Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 29916a8
     - ``cfg_load`` held off by ``cfg_reset``
     - gate-level simulation from all ones (review row I-6)
   * - 4fd2561
     - ``TRACKER_DEPTH`` 16, with the bench's slot-dependent bounds derived
       from the depth (d0d92ca)
     - the size row ``partition_cells`` (65,162 cells at depth 32) and the
       sizing rule of the plan; run d1 shows the four runs that failed at 16
       were bounds written for 32 slots
   * - f50887b
     - registered partition boundary: input registers, a registered ready
       with room for three transfers in flight, transfers out of the
       partition from the FIFO output registers, ``ch_up`` and the
       configuration handshake registered on both sides, and the top's own
       copies of every partition output
     - the top's slack report of runs t8 and t9 (-546.0 and -649.0 ps at SS),
       whose failing paths all start at a partition's ``req_ready`` or
       ``xlt_ready`` about 810 ps after its ``core_clk`` pin
   * - f30bc22
     - ``cfg_phase`` from the XOR of a toggle on the ``cfg_clk`` leaves and
       a ``core_clk`` copy of it, in ``mc_cfg_phase``
     - hold of -289.8 ps at ``u_cfg_divider.cfg_phase_q`` in run t9, whose
       data came straight from the divider flop on the early tap (review row
       DR-18)
   * - 91f400e
     - the read-data and completion crossings load their output registers
       in every cycle, without an enable (``READER_ALWAYS_READY``)
     - signoff's slack check on run p8: -1,569 ps at SS on 226 endpoints
       behind a clock gate whose enable synthesis left tied high, which the
       flow's timer never saw
