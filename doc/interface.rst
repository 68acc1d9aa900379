Trachyte-MC interface specification
===================================

Trachyte-MC takes CXL.mem requests from the CXL controller, maps each one
through four HDM decoder ranges onto one of four 32-bit DDR5-8000
subchannels, and drives each subchannel's PHY through a DFI port. Every
request is sent to its channel before its remap lookup has finished, so the
channel can open the row early. The translation follows a few cycles later,
and the channel's tracker replays the request when the translated row differs
from the one it opened.

This document is what the testbench and the reference model are written
from. Everything that can be seen at the ports and registers is given here,
including the outcome wherever two requests meet on one address or resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz. Clocks every CXL, remap update and DRS/NDR port.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously. Resets the ``core_clk``
       and ``cfg_clk`` logic of the top and the core side of every channel.
   * - ``ch0_clk`` .. ``ch3_clk``
     - in
     - DFI clock of channel N, asynchronous to ``core_clk`` and to each
       other. Each channel clock may run at any frequency from 400 MHz to
       that of ``core_clk`` (1.0 GHz). The latency and throughput figures
       hold at 1.0 GHz.
   * - ``ch0_rst_n`` .. ``ch3_rst_n``
     - in
     - Reset of channel N's DFI side, active low, asserted asynchronously.
   * - ``cfg_phase``
     - out
     - High during every ``core_clk`` cycle that ends with a rising edge of the
       internal ``cfg_clk``, once the configuration block runs after a core
       reset. Registered on ``core_clk``.

``cfg_clk`` is ``core_clk`` divided by two inside the block. The AXI4-Lite
master samples and drives the ``axil_`` ports on the ``core_clk`` edges that
end a cycle in which ``cfg_phase`` is 1. A master that runs on its own
divided clock must align it to ``cfg_phase``, because a master in the other
phase would launch exactly on our capture edge.

cfg_clk and cfg_phase after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divider is held while the core reset is asserted. We number the
``core_clk`` rising edges after ``core_rst_n`` rises as 1, 2, 3 and so on.
``cfg_clk`` first rises at edge 4 and then at every second edge. The
``cfg_clk`` reset synchroniser releases at edge 6, so the configuration block
and the AXI4-Lite port work from edge 8. ``cfg_phase`` first marks edge 10,
and from then on it marks every ``cfg_clk`` rising edge. Each entry below is
the value that a signal takes at the edge and holds until the next one.

.. code-block:: text

   core_clk edge          0   1   2   3   4   5   6   7   8   9  10  11  12
   core_rst_n             0 / 1   1   1   1   1   1   1   1   1   1   1   1
   core reset             1   1   1   0   0   0   0   0   0   0   0   0   0
   cfg_clk                0   0   0   0   1   0   1   0   1   0   1   0   1
   configuration reset    1   1   1   1   1   1   0   0   0   0   0   0   0
   cfg_phase              0   0   0   0   0   0   0   0   0   1   0   1   0

Here ``core_rst_n`` rises between edges 0 and 1, and "core reset" is the
reset of the ``core_clk`` logic, one flop after its synchroniser. A release
that comes close to an edge may be seen one edge later, which moves the
whole table by one edge. A master should therefore take the phase from
``cfg_phase`` rather than count edges.

When ``core_rst_n`` falls, ``cfg_phase`` is 0 from the next ``core_clk``
rising edge. ``cfg_clk`` can still rise once at that edge, and the cycle that
ends there is marked as usual. Channel resets do not affect ``cfg_clk`` or
``cfg_phase``.

``cfg_phase`` comes straight from ``u_cfg_phase.cfg_phase_q``, a
``core_clk`` register next to the pin on the west edge. Its output delay is
400 ps in ``func`` and 4 ns in ``shift``, with a minimum of 0, counted from
the mean ``core_clk`` arrival at the port registers, as on the CXL ports.
The register takes the XOR of a toggle on the ``cfg_clk`` leaves, which
flips at every ``cfg_clk`` rising edge from edge 8, and a ``core_clk`` copy
of that toggle. Both ``core_clk`` registers are held while the configuration
reset is asserted. None of them takes data from the divider's own
registers, which the clock tree taps early on the ``core_clk`` trunk.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset input must be held low for at least 32 cycles of its own clock
(32 ns). This covers the two-stage reset synchronisers in every domain that
the reset reaches, the gate enable register, two ``cfg_clk`` edges for the
configuration logic, and the handshake by which both sides of every crossing
see the reset before either side clears its pointers. Resets may be asserted
at any time, in any combination and in any phase of any clock.

What each reset does
~~~~~~~~~~~~~~~~~~~~

``core_rst_n``
  Clears the top (request pipeline, slot pools, buffers, registers, status
  counters) and the core side of every channel. The reset takes hold at the
  second ``core_clk`` rising edge after ``core_rst_n`` falls, through its
  synchroniser. Transfers at the first two edges still happen, and an S2M
  message sent there is valid. Every request accepted before the reset takes
  hold and not yet completed is lost, and no S2M message is sent for it. From
  the third edge while the reset is asserted, and until the remap table has been cleared after it
  (256 ``core_clk`` cycles), ``m2s_req_ready``, ``m2s_wd_ready`` and
  ``remap_upd_ready`` are 0 and ``s2m_drs_valid`` and ``s2m_ndr_valid`` are 0.
  The channel sides drop every request that has not issued its column
  command. A channel finishes every DRAM command it has already issued: a WR
  still sends its data from the write-data FIFO, and the data of an issued RD
  is dropped when it returns. The channel accepts new requests only after
  this is done, after its crossings are released and after a configuration
  load. After a core reset the remap table is empty and the configuration
  registers hold their reset values, which are loaded into every channel.

``chN_rst_n``
  Clears channel N's DFI side: tracker, bank state, picker, refresh timer and
  the channel side of its crossings. DRAM commands in progress are abandoned
  (the PHY and the DRAM are reset with it). Once the core side sees the reset,
  the top completes with a poisoned DRS every outstanding MemRd of channel N
  that has passed P1 and whose DRS is still in its read-return buffer. A DRS
  that has left the buffer for the DRS relay or the ``s2m_drs_`` output
  register keeps its data. The top also sends the NDR of every
  outstanding MemWr of channel N that has passed P1 once its write data beat
  has arrived (and drops the data), and frees every slot and line of the
  channel. ``FLUSH_COUNT[N]`` counts each MemRd that the flush poisons, each
  MemWr whose line it drops from the write buffer and each MemSpecRd whose
  slot it frees. Until the channel is back up, requests to it that reach P1
  complete there as described under error cases. Other channels are not
  affected. The ``dfiN_`` outputs are 0 from the fall of ``chN_rst_n``,
  without waiting for a ``chN_clk`` edge, for as long as it is asserted, and
  ``dfiN_rddata_valid`` is ignored.

A channel is *up* when both sides of its crossings are out of reset, the
crossings have been released and the channel has loaded its configuration.
``STATUS`` shows it. No port or internal crossing accepts a transfer while the
logic behind it is in reset.

Request ports
-------------

Every link is valid/ready: a transfer happens at a ``core_clk`` rising edge at
which both valid and ready are 1. A sender keeps valid and the payload steady
until the transfer. Every port is registered next to its pin.

.. list-table:: M2S request (``m2s_req_``, north)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``m2s_req_valid``
     - 1
     - in
     -
   * - ``m2s_req_ready``
     - 1
     - out
     -
   * - ``m2s_req_opcode``
     - 2
     - in
     - 0 MemRd, 1 MemWr, 2 MemSpecRd, 3 reserved
   * - ``m2s_req_addr``
     - 46
     - in
     - Host physical byte address. Bits 5:0 are ignored (64-byte lines).
   * - ``m2s_req_tag``
     - 16
     - in
     - Returned in the DRS or NDR.

.. list-table:: M2S write data (``m2s_wd_``, north)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``m2s_wd_valid``, ``m2s_wd_ready``
     - 1, 1
     - in, out
     -
   * - ``m2s_wd_data``
     - 512
     - in
     - One 64-byte line, byte 0 in bits 7:0.

Each MemWr header has exactly one write data beat, and beats come in MemWr
order. A beat may arrive before, with or after its header. The header does
not wait for its beat. At most 16 accepted MemWr headers may be waiting for
their beats; a 17th MemWr waits at the port (``m2s_req_ready`` low) until a
beat arrives. A beat that arrives before its header waits at the port
(``m2s_wd_ready`` low). A host must not hold a beat back until a later
request to the same channel completes, because the channel may keep that
MemWr's row open or reopen it, and a MemRd to another row of the bank then
waits for the beat.

.. list-table:: S2M DRS and NDR (``s2m_drs_``, ``s2m_ndr_``, north)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``s2m_drs_valid``, ``s2m_drs_ready``
     - 1, 1
     - out, in
     -
   * - ``s2m_drs_tag``
     - 16
     - out
     - Tag of the MemRd
   * - ``s2m_drs_data``
     - 512
     - out
     - The line. All zero when poisoned.
   * - ``s2m_drs_poison``
     - 1
     - out
     - The data is not valid
   * - ``s2m_ndr_valid``, ``s2m_ndr_ready``
     - 1, 1
     - out, in
     -
   * - ``s2m_ndr_tag``
     - 16
     - out
     - Tag of the MemWr (Cmp)

The host must not reuse a tag while a request with that tag is outstanding.
Every MemRd gets exactly one DRS and every MemWr exactly one NDR. A MemSpecRd
never gets an S2M message, and neither does a request with the reserved
opcode. The tag of either is not used, and is not outstanding after its
transfer.

A DRS leaves its channel's read-return buffer for a relay of two lines and
then for the ``s2m_drs_`` output register of two entries, so up to four DRS
wait beyond the buffers while ``s2m_drs_ready`` is low.

.. list-table:: Remap update (``remap_upd_``, west)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``remap_upd_valid``, ``remap_upd_ready``
     - 1, 1
     - in, out
     -
   * - ``remap_upd_data``
     - 64
     - in
     - See below

.. list-table:: Remap update word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 20:0
     - ``spare``
     - Spare page in the same channel
   * - 41:21
     - ``page``
     - Key page (channel-local 4 KB page)
   * - 43:42
     - ``channel``
     - Key channel
   * - 44
     - ``valid``
     - 1 maps the key to the spare, 0 empties the way
   * - 47:45
     - ``way``
     - Way written
   * - 63:48
     -
     - Ignored

Address mapping
---------------

A request's line address is ``addr[45:6]``. Range r hits when it is enabled,
its size is not 0 and ``BASE_r <= addr[45:28] < BASE_r + SIZE_r`` (units of
256 MB). When several ranges hit, the lowest numbered one is used.

Ranges interleave at 256 bytes (four lines). With ``O`` the line offset into
the range (``addr[45:6] - (BASE_r << 22)``):

.. list-table::
   :header-rows: 1

   * - Ways
     - Way index
     - Channel-local line offset
   * - 1
     - 0
     - ``O``
   * - 2
     - ``O[2]``
     - ``{O >> 3, O[1:0]}``
   * - 4
     - ``O[3:2]``
     - ``{O >> 4, O[1:0]}``

The channel is ``TARGET_r[way]``, and the channel-local line address is the
offset plus ``DPA_BASE_r << 22``, kept to 27 bits (8 GB a channel). Each
channel's 27-bit line address is cut into DRAM fields as follows, so a
sequential stream turns over the eight bank groups first and then over the
four banks. A same-bank refresh therefore holds only a quarter of such a
stream's requests.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - bank group
   * - 4:3
     - bank
   * - 10:5
     - column, in 64-byte bursts (DRAM column bits 9:4)
   * - 26:11
     - row

The 4 KB page of a line is its bits 26:6 (21 bits). A page therefore holds
two columns in each of the 32 banks of one row.

Remap table
-----------

The table has 256 sets of 8 ways. The set is ``page[7:0]`` and the tag is
``{channel, page[20:8]}``. Each way is one 256x64 SRAM whose word holds the
valid bit (bit 0), the tag (bits 15:1) and the spare page (bits 36:16). A
lookup that hits in several ways uses the lowest way. On a hit the request's
page is replaced by the spare. Line bits 5:0 (bank group, bank and the low
column bit) are kept, so the translation can move a request to another row
and column but never to another bank or channel.

After every core reset the table is cleared: every way of every set is written
empty in 256 cycles, and no request or update is accepted until that ends.

An update writes one way. It reads the way first and writes it in the next
cycle, which stalls the lookup pipeline for two cycles. Messages to the
channels follow from the old and new contents:

.. list-table::
   :header-rows: 1

   * - Old way
     - Update
     - Messages, in this order
   * - empty
     - valid
     - map the new key, to its channel
   * - valid, same tag
     - valid
     - map the new key
   * - valid, other tag
     - valid
     - map the new key, then unmap the old key, to its channel
   * - valid
     - empty
     - unmap the old key
   * - empty
     - empty
     - none

Each message carries its key's lookup over all eight ways as it is after the
write, so an unmap sends the old key's requests back to their own page unless
another way still maps the key, and a map names the spare that the lowest
hitting way gives. The two messages of one update concern different keys,
and both reach their channels ahead of any translation that reads the new
table contents. Every tracker entry whose original page equals the key takes
the message's mapping, unless it has already issued its column command. The
entry is then checked again and, if its row changed, replayed.

An update is accepted at most once every 2 cycles. It takes effect for every
request whose lookup reads the SRAM after the write, and for every request
still waiting in its tracker when the message arrives, which is no later than
12 ``core_clk`` cycles plus the crossing after the update's transfer. A request
accepted between those points may use either mapping (the order is free), but
every column command uses exactly one mapping, and no column command uses the
old mapping later than 16 channel cycles after the update's transfer.
Software that moves a page must therefore copy it while no writes to it are
outstanding.

Request processing
------------------

Requests are processed in order of acceptance at ``m2s_req``. A request takes
its decode and its channel's state when it leaves the port at P1, at most one
request after its transfer at ``m2s_req``. Each request takes a tracker slot
of its channel (``TRACKER_DEPTH``, 16 slots), and a MemWr or MemRd also takes
a write-buffer or read-return line of its channel (64 each). A request that
finds no slot or line waits at the port, except a MemSpecRd, which is dropped
and counted in ``SPEC_DROP_COUNT``.

A slot is free again no later than 8 ``core_clk`` cycles after the command
that completes its request is on the DFI (the RD or WR of a MemRd or MemWr,
the ACT of a MemSpecRd). A MemSpecRd is dropped only if no slot of its channel
is free when it leaves the port, and every request accepted before it has left
the port by then. A channel issues at most one command a cycle, so a MemSpecRd
can be dropped only while at least ``TRACKER_DEPTH`` - 8 requests to its
channel are accepted and still without their command on the DFI, a MemSpecRd
counting until its slot is free. For example, at depth 16 a MemSpecRd that
arrives while 7 requests of its channel wait for their RD or WR is never
dropped. A MemSpecRd frees its slot within tRFCsb + 2 tFAW + 8 ``core_clk``
cycles of its translation reaching the tracker (145 cycles with the reset
values).

MemRd
  The channel reads the line and the top returns a DRS with the data once both
  halves have arrived. DRS messages of different tags may leave in any order,
  but the read-return buffer serves its complete lines in turn. Once the PHY
  has returned the second half of a MemRd's data, at most 68 DRS of other
  MemRd to the same channel are sent before its own. The buffer lets at most
  64 go ahead of a complete line, and the read data take up to 7
  ``core_clk`` cycles to reach it, in which a channel sends at most 4 DRS.

MemWr
  The beat is written into the write-buffer line, and the NDR is sent once
  both the header and the beat are in the buffer. NDRs leave in MemWr order.
  The write reaches the DRAM later, but every later request to the same line
  reaches the same channel through the same ordered FIFO and waits for it.

MemSpecRd
  A hint. The channel opens the translated row (ACT) if its bank is idle and
  no other request holds it. The slot is freed once the ACT has issued, or
  when no ACT is needed because the row is open or the bank is busy with
  another row. It never issues a column command.

Reserved opcode
  Dropped and counted in ``OPCODE_COUNT`` alone, whatever its address.

Same line, same page, same bank, same slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Requests to one line keep their acceptance order at the DRAM, by original
  address, across any translation, replay or update: a MemRd returns the data
  of the last MemWr to that line accepted before it, and a MemWr accepted
  after a MemRd is not seen by that MemRd. MemSpecRd is outside this order.
- Writes to one channel reach the DRAM in acceptance order. Reads may pass
  writes except on the same line. A read waits while writes to its channel
  keep it behind tWTR, and its latency under writes is not bounded.
- Requests to different lines of one bank may issue in any order. The picker
  issues row hits first and otherwise the oldest ready request, but a request
  waiting for another row of its bank is passed by at most 16 younger column
  commands to that bank. The bank then takes no more row hits until the
  waiting request has been served. A PRE for a request to another row waits
  while an older MemRd that does not wait for an earlier request to its line,
  or the oldest MemWr once its data has reached the channel, hits the open
  row.
- A slot or line is reused only after the request that held it has completed
  (slot: column command issued, or the MemSpecRd's ACT decided; read-return
  line: its DRS taken into the DRS relay ahead of the ``s2m_drs_`` output
  register; write-buffer line: data
  sent to the channel or dropped).

Error cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - MemRd
     - MemWr
     - MemSpecRd
     - Counter
   * - No range hits
     - poisoned DRS
     - NDR after its beat, beat dropped
     - dropped
     - ``UNMAPPED_COUNT``
   * - Channel disabled or not up
     - poisoned DRS
     - NDR after its beat, beat dropped
     - dropped
     - ``CH_DOWN_COUNT[N]``
   * - Channel reset after acceptance
     - poisoned DRS
     - NDR after its beat, beat dropped
     - slot freed
     - ``FLUSH_COUNT[N]``

A poisoned DRS carries all-zero data.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~
The translation of a request reaches its channel's tracker within 12
``core_clk`` cycles of the request's transfer at the port when nothing else
contends, crossing included. Seen from outside, a MemRd to a row that is
already open in an otherwise idle channel has its RD on the DFI no later than
16 channel cycles after its transfer. This assumes that no request accepted
before the MemRd is still waiting at the port for a slot or line. Requests
leave the port in order, so a MemRd to an idle channel that is accepted right
behind a request to a full channel waits with it.

One request and one write beat can be accepted per ``core_clk`` cycle, and
one DRS and one NDR can be sent per cycle. A read stream of one 64-byte MemRd
per cycle, interleaved four ways, with DRS always ready, must deliver at least
60 bytes of DRS data per cycle, averaged over a stream of at least 16,000
core cycles, which covers four tREFI of 3.9 us, with a PHY read latency of up
to 48 channel cycles, whatever the channels' refresh phases.

AXI4-Lite registers
-------------------

.. list-table:: AXI4-Lite slave (``axil_``, west, ``cfg_clk``)
   :header-rows: 1

   * - Signals
     - Description
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``
     - Write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - Write data. Byte strobes are honoured.
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - Write response, always OKAY
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``
     - Read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - Read data, always OKAY

Addresses are word aligned (bits 1:0 ignored). Unused addresses, and bits
outside the listed fields, read 0 and ignore writes. One write and one read
are handled at a time. The write response of a write that changes a field
loaded into the channels (``TIMING0`` to ``REF_PHASE3``) is held until every
channel that is out of reset has loaded it. A channel that enters reset during
the load is dropped from the wait, and loads the current values after it is
released, so a channel held in reset never blocks the port.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x544D4301
     -
   * - 0x004
     - ``CH_ENABLE``
     - RW
     - 0
     - [3:0] channel enable
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [3:0] channel up, [4] remap table cleared
   * - 0x010 + 0x10 r
     - ``RANGE_BASE[r]``
     - RW
     - 0
     - [17:0] base, ``addr[45:28]``
   * - 0x014 + 0x10 r
     - ``RANGE_SIZE[r]``
     - RW
     - 0
     - [17:0] size in 256 MB
   * - 0x018 + 0x10 r
     - ``RANGE_CTRL[r]``
     - RW
     - 0
     - [0] enable, [2:1] ways (0: 1, 1: 2, 2 and 3: 4), [5:4], [7:6],
       [9:8], [11:10] target channel of way 0 to 3, [20:16] ``DPA_BASE``
   * - 0x100
     - ``TIMING0``
     - RW
     - 0x0220_1010
     - [7:0] tRCD, [15:8] tRP, [23:16] tRAS, [31:24] tRRD_S
   * - 0x104
     - ``TIMING1``
     - RW
     - 0x0502_0B05
     - [7:0] tRRD_L, [15:8] tFAW, [23:16] tCCD_S, [31:24] tCCD_L
   * - 0x108
     - ``TIMING2``
     - RW
     - 0x0804_1A12
     - [7:0] tWTR_S, [15:8] tWTR_L, [23:16] tRTW, [31:24] tRTP
   * - 0x10C
     - ``TIMING3``
     - RW
     - 0x0073_0E2E
     - [7:0] tWR, [15:8] WRLAT, [23:16] tRFCsb
   * - 0x110
     - ``REFRESH``
     - RW
     - 0x0001_03CF
     - [15:0] tREFIsb, [16] refresh enable
   * - 0x120 + 4 N
     - ``REF_PHASE[N]``
     - RW
     - 0
     - [15:0] delay of channel N's first REFsb after a reset of the channel,
       in channel cycles (see DDR5 timing)
   * - 0x200
     - ``UNMAPPED_COUNT``
     - RO
     - 0
     - MemRd, MemWr and MemSpecRd that hit no range
   * - 0x204
     - ``SPEC_DROP_COUNT``
     - RO
     - 0
     - MemSpecRd dropped for lack of a slot
   * - 0x208
     - ``OPCODE_COUNT``
     - RO
     - 0
     - requests with the reserved opcode
   * - 0x210 + 4 N
     - ``CH_DOWN_COUNT[N]``
     - RO
     - 0
     - requests completed at P1 because channel N was disabled or not up
   * - 0x220 + 4 N
     - ``FLUSH_COUNT[N]``
     - RO
     - 0
     - requests completed by a reset of channel N

Counters are 32 bits, wrap, and are cleared only by the core reset. Changing
a range or ``CH_ENABLE`` while requests to it are in flight gives each of them
either the old or the new decode (the order is free). Each request is decoded
whole under one of the two, so its hit, line offset, ways, targets and
``DPA_BASE`` all come from the same range set. A request sent after the write
response sees the new range.

DDR5 timing
-----------

Every timing field is in channel cycles (four DRAM clocks, 1 ns at
DDR5-8000). The reset values are the DDR5-8000 figures of the DDR5 SDRAM
standard (JESD79-5, speed bins and timing parameters), rounded up to whole
channel cycles. The channel keeps every gap in this table between the
commands it issues. Gaps that start at a WR (tWTR_S, tWTR_L, tWR) include the
write latency and the burst, so each must be at least WRLAT + 2. Every value
must meet JESD79-5 for the attached DRAM. WRLAT may change only while no WR
of the channel is waiting for its data. Other DDR5 timings are the PHY's and
the DRAM's.

.. list-table::
   :header-rows: 1

   * - Field
     - From
     - To
     - Scope
     - Reset
   * - tRCD
     - ACT
     - RD or WR
     - same bank
     - 16
   * - tRP
     - PRE or PREsb
     - ACT or REFsb
     - same bank
     - 16
   * - tRAS
     - ACT
     - PRE
     - same bank
     - 32
   * - tRRD_S, tRRD_L
     - ACT
     - ACT
     - other, same bank group
     - 2, 5
   * - tFAW
     - ACT
     - fifth ACT
     - channel
     - 11
   * - tCCD_S, tCCD_L
     - RD or WR
     - RD or WR
     - other, same bank group
     - 2, 5
   * - tWTR_S, tWTR_L
     - WR
     - RD
     - other, same bank group
     - 18, 26
   * - tRTW
     - RD
     - WR
     - channel
     - 4
   * - tRTP
     - RD
     - PRE
     - same bank
     - 8
   * - tWR
     - WR
     - PRE
     - same bank
     - 46
   * - tRFCsb
     - REFsb
     - ACT
     - the refreshed banks
     - 115
   * - tREFIsb
     - REFsb
     - next REFsb
     - channel
     - 975

Refresh takes the four bank indexes in turn, one REFsb every tREFIsb while
refresh is enabled. A REFsb can be up to N cycles late, and the next one
follows tREFIsb after it, so a bank can wait four tREFIsb plus four times that
delay. N is 1 when tRTP and tRP are both 3 or less and 0 otherwise, so it is 0
with the reset values. This holds while tREFIsb is at least
max(tWR, tRAS, tRTP) + tRP + 15 and at least a quarter of tRFCsb, which the
reset tREFIsb meets whatever the other fields hold. A load that changes tRP,
tRTP, tRAS or tWR while the channel holds requests can delay the next REFsb
by up to max(tWR, tRAS, tRTP) + tRP cycles, with each field taken at the
larger of its old and new values. The timer restarts from tREFIsb at every
REFsb, so a changed tREFIsb first sets the gap after the next REFsb. After a
reset of the channel, the first REFsb is issued REF_PHASE + 3 cycles after
the channel's first configuration load, but no sooner than 9 cycles after it,
the length of the refresh sequence. A core reset does not restart the timer.

Channel partition boundary
--------------------------

The top and each ``mc_channel`` meet at registers on both sides. Every
partition output is driven by a flop beside its pin, except that the DFI
outputs pass the channel reset's mask, and ``dfi_wrdata_en`` at WRLAT 0 is
decoded from the command register. Every partition input
goes into a flop near its pin (the configuration fields, which are
quasi-static, are captured when a load is seen). The top registers every
partition output before it uses it, so no partition output reaches the top's
pipeline advance, a clock-gate enable or a wide register enable in the cycle
that launches it. The pins and their widths are listed in the plan (Channel
partition).

Links into the partition
~~~~~~~~~~~~~~~~~~~~~~~~

The request, translation and write-data links carry no per-transfer handshake.
Each ``valid`` that the top drives is a transfer, and the partition takes every
one of them. The partition's ``req_ready``, ``xlt_ready`` and ``wd_ready`` say
instead that the crossing has room for every transfer the top can still send
before it sees ready fall. The top registers each ready (``ready_seen``, on the
free-running ``core_clk``) and drives valid as its stage's offer ANDed with
``ready_seen`` in the same cycle, with no register after the AND.

The partition counts the room in cycle c from its FIFO and its input register.
Three transfers are not in that count: the one on the pins in cycle c, and the
ones sent in cycles c+1 and c+2, because ready falls at edge c+1 and
``ready_seen`` at edge c+2. Ready is therefore

``ready_next = open & up & (used + pending <= DEPTH - 3)``

where ``used`` is the write pointer less the synchronised read pointer of the
crossing's FIFO, ``pending`` is 1 when the input register holds a transfer that
is not yet in the FIFO, and ``open`` is the FIFO's write side being released.
The synchronised read pointer lags, so ``used`` is never below the true count
(the crossing FIFO proof checks this), and the guarantee holds however the two
clocks drift. The room is recomputed from the pointers every cycle, so no
credit can be lost.

.. list-table::
   :header-rows: 1

   * - Link
     - FIFO depth
     - Room kept for transfers in flight
     - Sustained rate into one channel
   * - request
     - 8
     - 3
     - about 0.7 transfers a cycle
   * - translation and update
     - 8
     - 3
     - about 0.7 transfers a cycle
   * - write data
     - 16
     - 3
     - about 0.3 lines a cycle

For example, into an empty request FIFO that is not being read, the top can
send eight transfers in a row. Ready falls at the edge after ``used`` and
``pending`` together reach 6, ``ready_seen`` falls one edge later, and the
transfers sent meanwhile take the last two entries. Room freed by the channel
shows up in ready two or three ``core_clk`` cycles after the pop, and in
``ready_seen`` one cycle after that. The sustained rates above follow from
that loop. A four-way interleaved stream needs a quarter of a transfer and a
quarter of a line a cycle in each channel.

A transfer reaches its FIFO one ``core_clk`` cycle later than it would without
the partition's input register. The translation of a request therefore reaches
the tracker 11 cycles after the request's transfer at the port, or 12 with the
worst phase of the crossing, which keeps the bound of 12 cycles given under
Latency and throughput.

The input registers run on the free-running ``core_clk``. Each valid on the
pins also sets the core-side gate's enable register, so the gated edge after
the input register has loaded writes the word into the FIFO. The ready
registers, ``ch_up``, ``cfg_want`` and ``cfg_ack`` run on the free-running
clock too, and a crossing whose ready is 0 while the channel is up keeps the
gate open, so that its synchronised read pointer, and with it ready, can move.

Links out of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rd_valid`` and ``cpl_valid`` are transfers too. The partition drives each
from its FIFO's output register and pops the FIFO in the same cycle, so a
valid is never held for a ready. The top takes every one of them into an input
register that loads every cycle in which the column's gate is open, and that
gate is open while the column has any read or slot outstanding.
``rd_ready`` and ``cpl_ready`` stay on the pins as a level that says the top's
core side is out of reset. The partition registers them and sends nothing
while its copy is 0.

``ch_up``, ``cfg_ack`` and ``cfg_want`` are registered in the partition and
again in the top. A read or completion is sent only in a cycle in which the
partition's ``ch_up`` register is also 1, so both reach the top's registers
together. The top acts on a read or completion two edges after the pin, and
starts the flush of a channel two edges after its own copy of ``ch_up`` has
fallen, so every read and completion that was sent before ``ch_up`` fell is
taken before the flush.

Resets at the boundary
~~~~~~~~~~~~~~~~~~~~~~

Ready and ``ch_up`` come from the crossing's own state as seen inside the
partition: both sides out of reset, the flush handshake finished and, for
ready, room. They never rise because the top leaves reset. After a core
reset, for example, a channel that still waits for a discarded read keeps its
crossings closed, so ready stays 0 until the read has returned and the channel
has loaded its configuration, however soon the top itself is released.

A transfer that meets a closed FIFO is dropped. This happens only in the few
cycles in which a reset closes the crossing before the top sees ``ch_up`` fall,
and every transfer of that kind belongs to a request that the top then
flushes. Once the top's copy of ``ch_up`` is 0, P2 and P5 drop every request,
translation and update for that channel instead of waiting for its ready, and
the write buffer drops the channel's lines, so a channel held in reset never
stalls the others. The top's and the partition's core sides leave a core reset
through separate synchronisers, possibly one cycle apart. Nothing crosses in
that cycle, because ready and ``ch_up`` stay 0 until the channel has seen the
release and completed its configuration load, tens of cycles later.

In ``shift`` the input, ready and ``ch_up`` registers are ordinary scan flops
of the core-side chain, and they hold shifted data when ``scan_en`` falls. Both
resets must therefore be asserted for their minimum length in ``func`` after
scan shift and before any transfer.

DFI port
--------

Each channel has one DFI port, ``dfiN_`` at the top and ``dfi_`` on the
partition, clocked by ``chN_clk``. It carries one command per channel cycle as
decoded DDR5 command fields (the PHY encodes the CA bus), and 256 bits of data
per channel cycle in each direction, so a 64-byte burst (BL16 on 32 bits) takes
two cycles, lower half first.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``dfi_cmd_valid``
     - 1
     - out
     - A command in this cycle
   * - ``dfi_cmd``
     - 3
     - out
     - 1 ACT, 2 RD, 3 WR, 4 PRE, 5 PREsb, 6 REFsb
   * - ``dfi_bg``
     - 3
     - out
     - Bank group (ACT, RD, WR, PRE)
   * - ``dfi_ba``
     - 2
     - out
     - Bank
   * - ``dfi_row``
     - 16
     - out
     - Row (ACT)
   * - ``dfi_col``
     - 6
     - out
     - Column in bursts (RD, WR)
   * - ``dfi_wrdata_en``
     - 1
     - out
     - Write data in this cycle
   * - ``dfi_wrdata``
     - 256
     - out
     -
   * - ``dfi_wrdata_mask``
     - 32
     - out
     - Byte masks, 1 masks a byte. Always 0.
   * - ``dfi_rddata_valid``
     - 1
     - in
     - Read data in this cycle
   * - ``dfi_rddata``
     - 256
     - in
     -

PREsb and REFsb act on bank ``dfi_ba`` of every bank group. The write data of
a WR issued in cycle c is driven in cycles c + WRLAT and c + WRLAT + 1. The PHY
returns the two halves of each RD in issue order, in two consecutive cycles,
at a fixed latency after the RD that the controller does not need to know. A
read's data that arrives while its channel is in reset, or that belongs to a
RD issued before a core reset, is dropped.

Scan
----

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable. Also opens every regional clock gate.
   * - ``scan_in``, ``scan_out``
     - 10, 10
     - Chain k runs from ``scan_in[k]`` to ``scan_out[k]``

Chain 0 holds the top's ``core_clk`` flops and chain 1 its ``cfg_clk``
flops. Chains 2 + 2N and 3 + 2N hold channel N's ``core_clk`` and ``ch_clk``
flops. Synchroniser flops, the reset synchronisers and the ``cfg_clk``
divider are not scanned. In shift mode every clock pin runs at 100 MHz.
