Testbench
=========

The testbench drives ``trachyte_mc`` only through its ports and checks
everything that the interface specification says can be seen there. It was
written from the specification, not from the RTL. The top module is
``trachyte_tb`` and the design stands once in it, as ``dut``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/trachyte_tb.sv``
     - Clocks, the design, and one instance of each part below
   * - ``tb/bench_model_pkg.sv``
     - Reference model and scoreboard: register shadow, HDM decode, remap
       table, request records, DRAM contents and the order checks
   * - ``tb/bench_stimulus_pkg.sv``
     - Queues of requests, beats, updates and AXI4-Lite operations, and the
       tag pool
   * - ``tb/tb_host.sv``
     - CXL side: drives ``m2s_req``, ``m2s_wd`` and ``remap_upd``, takes DRS
       and NDR, and checks the core-side ports around resets
   * - ``tb/tb_axil_master.sv``
     - AXI4-Lite master that acts only on the ``core_clk`` edges after a
       cycle with ``cfg_phase`` high, and drives random address, data and
       strobes whenever the matching valid is low
   * - ``tb/tb_dfi_responder.sv``
     - PHY and DDR5 subchannel per channel: bank state, timing checks, write
       data capture and read return
   * - ``tb/tb_tests.sv``
     - The runs and the resets, each run in a process of its own
   * - ``tb/bench_partition_pkg.sv``
     - Channel clock ratios, the PHY's extra read latency, and the counts and
       verdict of the partition boundary probes
   * - ``tb/tb_tests_boundary.svh``
     - The four partition boundary runs, included in ``tb_tests``

``core_clk`` runs at the period given by ``+period_ns``. The channel clocks
run at 0.998, 1.002, 0.994 and 1.006 times that period, rounded to whole
picoseconds, and start 0.111, 0.353, 0.617 and 0.829 of a period late, so
their edges walk through every phase of ``core_clk`` during a run. Channels
0 and 2 therefore run slightly faster than ``core_clk``, beyond what the
interface specification allows, and the read-data crossing still passes its
room assertion there. A run can
move a channel clock to any ratio of ``core_clk`` with ``set_channel_ratio``.
The generator keeps an exact edge time and rounds only each wait to the
picosecond, so an offset far below the grid, such as 200 ppm, still walks the
phase at the right rate. Every reset is asserted at time 0 and released after
40 cycles at random picosecond offsets. ``scan_en`` and ``scan_in`` stay at 0.

The bench samples every output at the clock edge and changes its inputs a
fifth of a period after it, as a real sender would behind its clock-to-output
delay. This matters for the ``axil_`` ports: ``cfg_clk`` comes from a flop, so
in zero-delay simulation its edge follows every update made at the same
``core_clk`` edge, and inputs changed at the edge itself would be captured a
cycle early. The three packages sort ahead of the modules, so ``tb/*.sv``
compiles in the right order.

The bench builds with Verilator from the repository root::

    verilator --binary --timing -j 4 -Wno-fatal --top-module trachyte_tb -Irtl -Itb \
        rtl/*.v models/*.v tb/*.sv

and each run is started as ``obj_dir/Vtrachyte_tb +test=NAME +period_ns=1``.
Each run has its own ``initial`` process in ``tb_tests``. Verilator inlines
every task that a process calls, and when one process dispatched all the runs
its C++ function held about 170,000 lines, which took the C++ compiler 11 to
15 minutes at ``-O1``. The largest process now holds about 27,000 lines, and
signoff builds the whole bench in about four minutes on three threads. A
run's process should stay well below that size, because the compile time
grows faster than the function.
``+seed=N`` changes the random stream, which is our own xorshift so that a
run repeats whatever the simulator does to ``$urandom``. A run prints
``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the first twelve
errors and stops.

What is checked
---------------

Every accepted request gets a record with its decode, the page mappings it
may use, and for a MemWr its data. The scoreboard then holds the design to
these rules.

.. list-table::
   :header-rows: 1

   * - Where
     - Check
   * - DRS
     - Exactly one per MemRd, with a tag that is outstanding. Poisoned with
       all-zero data when unmapped or the channel is disabled or down, and
       never poisoned otherwise unless a reset of its channel could have
       flushed it. Otherwise the data equals what the DRAM returned for the
       RD that served this MemRd.
   * - NDR
     - Exactly one per MemWr, in MemWr order, after its beat was taken.
       None for MemSpecRd or the reserved opcode.
   * - ``m2s_wd``
     - No beat is taken ahead of its header, and no more than 16 headers are
       ever accepted without their beats.
   * - ``remap_upd``
     - No two updates are taken in consecutive cycles.
   * - DFI commands
     - Every command keeps the programmed DDR5 table below. ACT only to a
       closed bank, RD, WR and PRE only to an open one, PREsb closes the open
       banks of its index, REFsb only with every bank of its index closed. Each bank index is refreshed
       at least once every four tREFIsb.
   * - RD
     - Each RD serves exactly one outstanding MemRd whose page mapping gives
       that bank, row and column. A mapping replaced by an update counts for
       16 channel cycles after the update's transfer and no longer. The RD
       must see the last MemWr to the same line accepted before its MemRd and
       no MemWr accepted after it. Each column command counts as passing every
       older MemRd that still waits for the same bank, and ``order`` fails a
       MemRd to a closed row that is passed more than 16 times.
   * - WR
     - WRs come in acceptance order per channel, each at a location of its
       MemWr's mapping. The data comes with ``dfi_wrdata_en`` exactly WRLAT and
       WRLAT + 1 cycles after the WR, equals the MemWr's beat, and has mask 0.
       No write data comes without a WR, and no WR comes after the RD of a
       MemRd to the same line accepted after its MemWr.
   * - Latency
     - A MemRd to an open row of an idle channel has its RD on the DFI no more
       than 16 channel cycles after its transfer. A channel counts as idle
       when it has nothing outstanding, took no request for 64 cycles and had
       no column command for 48 cycles. The read is not timed while another
       channel may be short of slots or read-return lines
       (``TRACKER_DEPTH`` - 8 requests holding slots, or 56 MemRds waiting
       for their DRS), because it can then wait at the port behind a request
       to that channel.
   * - Resets
     - From the second edge of a core reset until 256 cycles after its
       release, ``m2s_req_ready``, ``m2s_wd_ready``, ``remap_upd_ready``,
       ``s2m_drs_valid`` and ``s2m_ndr_valid`` are 0.
       ``m2s_req_ready`` and ``remap_upd_ready`` are back by 400 cycles.
       From the second edge of a channel reset every ``dfiN_`` output is 0.
   * - Senders
     - DRS, NDR, ``bvalid`` and ``rvalid`` hold valid and payload until taken.
       ``bresp`` and ``rresp`` are always 0.
   * - ``cfg_phase``
     - 0 from the second edge of a core reset, like the ports above. After
       the release it is checked in every cycle against the ``cfg_clk`` edges
       that the interface specification gives (Clocks and resets): 1 exactly
       in the cycles that end at edges 10, 12, 14 and so on after
       ``core_rst_n`` rises, and 0 in all others. The bench does not reach
       inside the design for ``cfg_clk``, so ``tb_axil_master`` ties the two
       together: from the first marked edge, the slave's outputs may change
       only at edges that ``cfg_phase`` marks.
   * - Registers
     - Reset values, read-back with byte strobes, unused addresses read 0,
       read-only registers ignore writes. The counters are compared with the
       model at the end of every run. ``SPEC_DROP_COUNT`` has only an upper
       bound in random traffic, because the bench cannot see when a slot
       comes free, and is checked exactly in ``spec`` where every slot is
       known to be held. ``FLUSH_COUNT[N]`` is checked exactly there too,
       for a channel reset that meets ``TRACKER_DEPTH`` held requests and
       no MemSpecRd.

Requests whose outcome the specification leaves free are accepted either
way. A request accepted while a channel reset is near, or before ``STATUS``
has shown its channel up, may be poisoned or served. So may a request
accepted during a reset of its channel that can still be on the port's head
or skid register when the reset ends, which the bench takes to be the last
two accepted that have no DRS or NDR yet. A request served that way is
checked for data and order like any other. A write that a reset may
have dropped may be missing from the DFI, and a read of its line may see the
old data or the new. A request accepted within eight cycles of an update to
its page may use either mapping. A request that is still waiting for its RD,
WR or DRS when a range register changes, or that is accepted before the
write's response, may take the decode of the ranges before the write or
after it. It waits on the queue of every channel that one of its decodes
names, the first RD or WR that serves it settles which decode it took, and a
poisoned DRS shows that it was unmapped. Any other line fails as a misplaced
RD or WR. The counters are then checked against
bounds: ``UNMAPPED_COUNT`` lies between the requests unmapped for certain and
those plus the ones that may be unmapped, ``CH_DOWN_COUNT[N]`` is at least the count of requests refused for
certain, ``CH_DOWN_COUNT[N] + FLUSH_COUNT[N]`` lies between that count plus
the poisoned uncertain MemRds and that count plus every uncertain request,
and ``FLUSH_COUNT[N]`` is 0 when channel N was not reset.

Data of a line that was never written is derived from its channel, bank
group, bank, row and column, so every read of it is predictable.

The cases listed under "Bench cases from the models" in the protocol model
document are in ``remap``, ``spec`` and ``order``. They are driven from the
ports, so an offset "around an ACT or RD" is reached by sweeping the update or
the second request over a range of cycles after the first request, not by
aiming at the tracker cycle itself.

Bounds set by the tracker depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench includes ``rtl/trachyte_defs.vh`` and takes every figure that
depends on the number of slots from ``TRACKER_DEPTH``. It has been run at
depths 16 and 32, and it fails at a depth outside the 16 to 48 that the plan
allows.

The bench counts a slot as held from the transfer of its MemRd or MemWr to the
RD or WR on the DFI, and a MemSpecRd for 400 cycles after its transfer. The
interface specification frees a slot within 8 cycles of the command that
completes it, and a channel issues at most one command a cycle, so up to 8
slots that the bench counts as free can still be held. A channel may
therefore be out of slots once the bench counts ``TRACKER_DEPTH`` - 8 of them
as held. A MemSpecRd accepted at that count or above raises the upper bound of
``SPEC_DROP_COUNT`` by one, and the same count keeps the open-row latency from
being timed on the other channels.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Bound
     - Depth 16
     - Depth 32
     - Derivation
   * - Held slots at which a channel may be full
     - 8
     - 24
     - ``TRACKER_DEPTH`` - 8, as above
   * - Links of each line chain in ``remap``
     - 16
     - 32
     - one MemWr and ``TRACKER_DEPTH`` - 1 MemRd, one per slot
   * - MemWr and MemRd that first hold slots in ``spec``
     - 8 and 4
     - 16 and 8
     - three quarters of the slots in all, with MemWr in half the slots
       (never more than the 16 headers that may wait for their beats)
   * - Slots left to the 24 row hits in ``spec``
     - 4
     - 8
     - the last quarter
   * - Second MemRd that leave one slot in ``spec``
     - 3
     - 7
     - the last quarter less one
   * - Rise of ``FLUSH_COUNT[N]`` in ``spec``
     - 16
     - 32
     - ``TRACKER_DEPTH``, every slot held and none by a MemSpecRd
   * - MemRd that reuse the slots, and MemSpecRd rounds, in ``spec``
     - 40
     - 40
     - 40, or ``TRACKER_DEPTH`` + 8 where that is more

The time limits did not change. The 1,000 cycles that each link of a chain
may wait and the 500 cycles for each slot holder in ``spec`` are far above
the one request a cycle at which the port takes them once the depth fits the
sequence. At depths above 32 the 32 row misses of ``order`` no longer fill
every slot.

DDR5 timing
-----------

The responder holds the channel to the timing registers as the bench
programmed them. During a load, and for 400 ns after the write response, the
smaller of the old and new value of each field applies, because a channel may
time a gap from the value it had at the first command of the pair. The
refresh deadline of four tREFIsb is a longest gap and takes the larger value
over the same window, because the channel times each interval from the
tREFIsb in force at the REFsb that starts it. The reset values are checked
against DDR5-8000 figures typed in from the DDR5 SDRAM standard (JESD79-5,
speed bins and timing parameters) at tCK 0.25 ns, with CL 56 and CWL 54 for
BL16, rounded up to whole channel cycles of four DRAM clocks.

.. list-table::
   :header-rows: 1

   * - Field
     - DDR5-8000 figure
     - DRAM clocks
     - Channel cycles
   * - tRCD, tRP
     - 16.0 ns
     - 64
     - 16
   * - tRAS
     - 32.0 ns
     - 128
     - 32
   * - tRRD_S, tCCD_S
     - 8 nCK
     - 8
     - 2
   * - tRRD_L, tCCD_L
     - 5.0 ns
     - 20
     - 5
   * - tFAW
     - 10.666 ns
     - 43
     - 11
   * - tWTR_S
     - CWL + BL/2 + 2.5 ns
     - 72
     - 18
   * - tWTR_L
     - CWL + BL/2 + 10.0 ns
     - 102
     - 26
   * - tRTW
     - 16 nCK read-to-write turnaround
     - 16
     - 4
   * - tRTP
     - 7.5 ns
     - 30
     - 8
   * - tWR
     - CWL + BL/2 + 30.0 ns
     - 182
     - 46
   * - WRLAT
     - CWL
     - 54
     - 14
   * - tRFCsb
     - 115 ns (16 Gb)
     - 460
     - 115
   * - tREFIsb
     - 3.9 us / 4
     - 3900
     - 975

tRTW is not a single figure of the standard. It depends on the read and write
preambles and postambles that the PHY programs, and we take the
specification's 4 cycles as given.

The responder returns the two halves of every RD L and L + 1 channel cycles
after the edge at which it saw the RD, in issue order. The PHY read latency L
is 18 channel cycles unless a run sets another. ``workload`` runs at 48, the
largest latency for which the interface specification gives the DRS figure,
and the read-return streams at the end of ``backpressure`` run at 12. Because
reads come back in issue order, a run changes L only while no read is in
flight. Read data is dropped when the channel enters reset, and write data
owed to WRs is forgotten.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - 64-byte MemRd at one per cycle, sequential over a 4-way range, DRS
       always ready, REF_PHASE set to 0, 244, 488 and 732 and each channel
       reset at its minimum length so that the four refresh apart, and a PHY
       read latency of 48 channel cycles. Measures the DRS figure and fails
       under 60 bytes a cycle.
     - throughput, DR-6, DR-7
   * - ``writes``
     - 2,048 sequential MemWr at one per cycle, then 768 random MemWr with
       beats 0 to 8 cycles late and random NDR back-pressure, then reads of
       the written lines. Prints ``FIGURE write_bytes_per_cycle``.
     - DR-8, R2-1
   * - ``mixed``
     - 500 random MemRd, MemWr, MemSpecRd, reserved and unmapped requests on
       the 1-way range, then the 2-way range, then two 4-way ranges, then all.
       Then 300 more twice, with the way counts and targets of the four ranges
       turned round, so every range decodes 1, 2 and 4 ways. Late and early
       beats, random DRS and NDR ready.
     - DR-3, DR-5, DR-6
   * - ``remap``
     - One key per channel, eight keys in one set across channels, one key in
       two ways (lower wins), updates racing requests to three pages, the
       DR-4 sequence, the same with the new key taking the old key's spare, a
       spare in the same bank and row but another column, an update at every
       offset from 0 to 23 cycles after a MemRd on its page (across its ACT
       and RD), requests in the four cycles before and after an update, 48
       updates at the full rate that each replace the other key of one way
       while reads stream to the same channel, and emptying the table.
     - DR-4, DR-3, model cases
   * - ``spec``
     - MemSpecRd then MemRd with the row closed, open and remapped on every
       channel (the remapped line in a closed bank; an ACT of the translated row is required within tRFCsb +
       2 tFAW + 20 cycles of the transfer, unless a refresh of its bank
       index starts in that time), timed open-row
       reads, a remapped MemSpecRd followed by 40 MemRd that reuse every slot,
       a MemSpecRd to a bank open on another row (the row must stay open),
       64 MemSpecRd to one channel and 64 spread, then 48 MemRd that need the
       slots back. Forty rounds of one MemSpecRd to each channel with 60 quiet
       cycles after each, then 40 MemRd to every channel. Per channel, MemWr
       whose beats are held back and MemRd of the same lines hold three
       quarters of the slots (8 and 4 at depth 16) while 24 row hits, each to
       another page of one open row, pass through the rest. More MemRd, each
       a second read of one of those lines that must wait behind the first,
       leave one slot. A MemSpecRd takes it, and the last MemRd can only be
       accepted once the MemSpecRd has given it back. 8 MemSpecRd must then
       raise ``SPEC_DROP_COUNT`` by exactly 8, and a channel reset must raise
       ``FLUSH_COUNT[N]`` by exactly ``TRACKER_DEPTH``.
     - DR-5, model cases
   * - ``errors``
     - Unmapped requests below, at the limit, in a disabled and in an empty
       range. Overlapping ranges. A disabled channel. The reserved opcode.
       Writes to read-only and unused registers. Exact counters. Last, a
       stream of one MemRd or MemWr a cycle, each to its own line at
       ``addr[45:28]`` = 0x10 of range 1 (base 0x10, size 5, two ways,
       ``DPA_BASE`` 1), while ``RANGE_BASE[1]`` is written 12 times with 0x11
       and back to 0x10, and ``RANGE_CTRL[1]`` six times to ways on channels
       2 and 3 with ``DPA_BASE`` 2 and back. Each request must get the old or
       the new decode.
     - error cases, range writes
   * - ``backpressure``
     - Long DRS stalls under 600 reads and NDR stalls under 400 writes
       with late beats over all ranges. For each range in turn, NDR held back
       for 300 cycles under 40 MemWr through it. A MemRd right behind a MemWr
       whose beat is 0 to 8 cycles late must still meet the 16-cycle open-row
       latency. 17 MemWr with beats held back: exactly 16 accepted. With DRS
       held, two MemRd of channel 0 take read-return lines 0 and 1 and fill
       the buffer's SRAM stage and output register, then MemRd fill lines 2
       to 48, line 44 going to a MemRd behind a MemWr whose beat is held. Its data then returns
       below the last line picked with none pending above, and its DRS must
       come within 1,000 cycles of the beat. Beats offered ahead of their
       headers. Last, with a PHY read latency of 12,
       one MemRd offered in every cycle to sequential lines of range 0, for
       20,000 cycles with ``s2m_drs_ready`` high in 60% of the cycles at
       random and then for 12,000 cycles with it always high. A MemRd fails
       once more than 68 DRS of its channel have been sent since the PHY
       returned its data.
     - DR-9, DR-6, read-return order
   * - ``reset_channel``
     - For each channel, 64 MemRd with DRS held back, so that every
       read-return line is used, then a quiet reset at minimum length after
       which no DRS may come. ``REF_PHASE`` is 600 for that reset, and no
       PREsb or REFsb may come in the first 500 cycles after it. 24 channel
       resets at minimum length in mid-traffic, from two cycles before to
       eight cycles after a transfer to that channel, each followed by an
       access in the first cycle after release. Then a 300-cycle reset with
       traffic to every channel.
     - DR-2, R2-1, R2-4, R2-5
   * - ``reset_core``
     - 18 core resets at minimum length in mid-traffic: 10 at even offsets
       from a RD (0 to 18 channel cycles), 6 at odd offsets from a WR (1 to
       11), 2 at random. Then 11 more around a WR: the bench measures how many
       cycles a MemWr to an open row of an idle channel takes to its WR, sends
       a MemWr to an open row of each channel in four consecutive cycles, and
       starts the reset from 7 cycles before the first WR is due to 3 cycles
       after it. An access waits on the port and must find the reset decode
       (poisoned, ``UNMAPPED_COUNT`` 1). A remapped page is read after every
       third reset and must use its own page, and 6 MemRd per channel take
       the first slots again after every reset. Last, four core resets land 8
       to 17 cycles into a stream of 40 row hits to channel 1, whose row is
       open in bank 0 of every bank group, and 24 MemRd to another row of
       bank 0 then take every slot of channel 1 again. A translation that the
       reset left in the crossing would send one of them to the open row at
       once. Then the DR-16 case of ``boundary_reset`` on every channel (a
       read discarded by a core reset returns after the port has opened, and
       STATUS must show the channel down until it has), and, after one more
       core reset, ``backpressure``'s step on a read-return line below the
       last one picked, whose two filling MemRd then take lines 0 and 1.
     - DR-1, DR-12, R2-2, R2-3, R2-4
   * - ``reset_all``
     - Six episodes of all five resets: together, together at minimum
       length, then overlapping with random starts and lengths. Then five
       pairs of core resets at minimum length, 8 to 72 cycles apart, so the
       second one meets channels that are still waiting for their
       configuration load.
     - DR-1, DR-2, R2-4
   * - ``config``
     - Reset values and the DDR5 table, every field with byte strobes and
       the write address up to three cycles behind its data, unused
       addresses, ``bready`` and ``rready`` stalls. Three back-to-back
       timing writes during traffic then a channel reset, two more then
       another channel reset, writes while channel 3 is held in reset (must
       answer within 400 cycles), and WRLAT and tREFIsb changed while quiet.
       Then, from the reset timing and with DRS always ready, WRLAT 1, 0, 2,
       128 and 255 with tWTR_S and tWTR_L at 26. At each, one MemWr to every
       channel, six in a row to each channel over its bank groups, and every
       line read back. Last, tRCD and tRAS at (33, 32), (40, 32), (64, 32),
       (32, 32), (24, 8) and (130, 5). At each, a MemRd or MemWr and then
       another to a second row of the same bank of channel 3 in the next
       cycle, all four pairs of the two, and each pair must drain within
       3,000 cycles. Then, with refresh off and tRCD and tRAS at (33, 32),
       (32, 32), (36, 35) and (40, 32), a MemRd offered every cycle to
       random columns of one row of bank 3 in bank group 5 of channel 3, and
       two MemRd to two rows of bank 2 in the same group inside that stream.
       Both must get their DRS within 2,000 cycles while the stream goes on.
     - DR-13, R2-5, R2-6, write latency, tRCD above tRAS
   * - ``order``
     - Write, read, write sequences on one line with late beats. Rows open in
       all bank groups, then row hits alternating bank groups, with writes.
       Reads passing writes. A MemRd to another row of a bank 0 to 14 cycles
       after a read of its open row. On every channel, a MemRd to a closed
       row inside a stream of 41 to 44 row hits to the same bank at one every
       two cycles, of which at most 16 younger ones may pass it. The stream
       starts one to four hits ahead of it, so the bank is never idle long
       enough to close the row early, and the waiting MemRd sits in a
       different tracker slot each time. Timed open-row reads on every
       channel, and six more per channel whose second read goes in the first
       or second cycle that the channel counts as idle.
     - DR-3, line order, model cases

Throughput figure
-----------------

``workload`` counts the DRS payload bytes taken after the first DRS over a
window of 16,000 core cycles, which covers four tREFIsb of every channel
(4 x 975 channel cycles is about 3,900 ns). Requests keep coming at one per
cycle to the end of the window, and the figure is printed as
``FIGURE drs_bytes_per_cycle``. The responder returns each read 48 channel
cycles after its RD, the largest PHY read latency for which the interface
specification asks for 60 bytes a cycle, and the run fails below that figure
or if the window is shorter than four refresh intervals. ``+read_latency=L``
measures the figure at another latency. This run also gives the activity for
power, with traffic on all four channels.

Mutants and coverage
--------------------

Signoff measures the bench in two more ways. The mutants check draws 30
mutants over all modules of a level and 20 more in control logic, and a
mutant counts as caught when some run fails or hangs. At the top the draw
covers every module of both levels and a mutant changes one instance. The
partition has a draw of its own over the modules of ``mc_channel``, covered
under "Partition mutants" below. The coverage check counts the lines and
branches that the twelve runs reach together. The top's checks are in
``make ci`` (``mutants-trachyte_mc``, ``coverage-trachyte_mc``).

The top's draw is made on the RTL of commit 91f400e at depth 16, and the
numbers below are signoff's. The last mutants run caught 26 of the 30 mutants
drawn over all modules (86.7%, bar 85%) and 17 of the 20 in control logic
(85%, bar 70%), with mutant 27 answered by a new step.

The RTL of commit 9a19c62 (the write buffer's availability registers) gives
the top a new draw: 25 of 30 caught over all modules (83.3%, below the bar,
open in ``signoff/pending``) and 17 of 20 in control logic. Its survivors are
6, 8, 13, 21 and 28. Mutant 6 is the same change as mutant 7 below (bit 0 of
column 3's second prefetched line index in the pool's busy flag), and
``boundary_gates`` fails on a copy of ``mc_free_pool.v`` with it, in every
instance: "gate column0 closed for at most 0 cycles in a row while idle
(round 1)", with the same line for the other columns and the port gates.
Mutants 13, 21 and 28 are those below. Mutant 8 is new: in column 0's write
buffer, bit 5 of the allocation mask is read as 1 where it is ORed into the
used flags, so line 5 counts as used in every cycle but the one after its
line leaves. Used flags are read only for the line at the tail, which is
used whenever it has data, and in a flush, which may then mark the unused
line 5 dropped; the next allocation of line 5 clears that mark. No
difference at the buffer's outputs was found this way, and a proof that the
buffer and the mutant give the same outputs under the buffer's own checks on
its callers (``abc pdr``) had not ended after 20 minutes, so the mutant is
undecided, neither caught nor shown equivalent.

The RTL of commit 4bff41e, whose read-return buffer searches round the
buffer from above the last line picked, gives the top another draw. Its
survivors were 6, 8, 12, 13, 20 and 28 (24 of 30). Mutant 12 is the only new
one, and a new step of ``backpressure`` catches it (table below). With
that step the draw catches 25 of 30 over all modules (83.3%, still below the
bar and open in ``signoff/pending``) and 16 of 20 in control logic (80%).
Mutant 6 is mutant 7 of the gate table below, mutants 13 and 28 are those of
that table, mutant 20 is mutant 21 of the table after it, and mutant 8 is the
write buffer's used flag above. For mutant 8 the buffer was also set beside its
mutant in a copy, with the buffer's checks on its callers as assumptions and
the relation between the two copies' used, present and dropped flags as
helper assertions. k-induction (``smtbmc z3``, depth 4) then shows the same
outputs, and the same SRAM pins outside reset, in about a minute. Without
those assumptions a beat into line 5 before line 5 is allocated tells the two
apart, and no sequence at the ports sends one, because the top pairs each
beat with an allocated MemWr line. Signoff's own proof runs on the whole top
with 20 s of CPU and ends without a verdict.

The draw on commit 5af39c4 left mutant 7 as a survivor: ``lower_valid_q``
of a read-return buffer set at every half of read data instead of the lower
half only. The flag feeds only the buffer's busy output, which wakes its
column's gate and, a cycle later, the port band's gates, so no port shows
it. Applied by hand to a copy of the RTL in every column, with the two
assertions of the buffer that read the flag removed (signoff's mutants run
without assertions), ``boundary_gates`` fails ("gate column0 closed for at
most 0 cycles in a row while idle (round 0)", and the same line for the
other columns and the port gates) and ``workload`` passes.

The draw on commit e748690 (CI), whose DRS pin register holds two entries,
catches 23 of 30 over all modules and 17 of 20 in control logic: mutant 12
survived again. The step on a line below the last one picked relied on
lines 0 to 43 being picked in order once DRS was let go. With DRS held,
column 0 had picked lines 0 and 2 into its SRAM stage and output register
while line 1's data was still on its way, so after the release the search
went up to line 48 and then back to line 1, and line 44's data found line
1 as the last line picked and was found by the search from above. The step
now sends two MemRd first, whose lines fill the stage and the output
register before the other reads are sent, so that no line is picked while
DRS is held. On a copy of the RTL with mutant 12 in column 0's pending
search alone the step fails ("MemRd tag dc0f addr 0100069a0027 (ch0 bg0 ba1
row 00d3 col 0): no DRS 1000 cycles after its beat, with no other read of
the channel pending"), and the bench passes on the RTL (commit a4cfa13).
CI's draw on commit b487333, with that step, catches 24 of 30 over all
modules (mutant 12 by ``backpressure``) and 17 of 20 in control logic; its
survivors are 6, 7, 8, 13, 20 and 28.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mutant
     - Change
     - Caught by
   * - 27
     - The write-side reset synchroniser of channel 1's translation crossing
       never asserts
     - ``reset_core``, its last step. A core reset no longer flushes the
       crossing, so a translation still in it when the channel leaves its
       run state reaches the emptied tracker after the release. The next
       MemRd in that slot starts from the stream's page and reads its open
       row at once: "RD at ch1 bg2 ba0 row 076c col 0 matches no outstanding
       MemRd". A translation is left behind only when one is written in the
       last cycle or two before the reset takes hold, which two of the four
       resets achieve.
   * - 12
     - Bit 23 of level 2 of column 0's lowest-first read-return search is
       inverted. That bit tells node 11 whether lines 44 and 45 or lines 46
       and 47 hold the first pending line.
     - ``backpressure``, its step on a line below the last one picked. The
       search is used only when no pending line lies above the last line
       picked, and names line 46 for line 44, so the line is never picked:
       "MemRd tag 016a addr 0100069a000a (ch0 bg0 ba1 row 00d3 col 0): no
       DRS 1000 cycles after its beat, with no other read of the channel
       pending"

Four survivors only hold a regional clock gate open. The registers behind a
gate keep their values while it is closed, so a gate that stays open changes
no output, and no port can show these. The gate checks of the boundary bench
catch all four (Partition boundary bench, Gate checks). Signoff simulates its
mutants in a netlist that Yosys has flattened and renamed, so a bench that
names signals inside the design cannot be given to its mutants check, and
the four stay counted as survivors. Each was applied by hand to a copy of the
RTL, in the named instance alone, and run through ``boundary_gates``, which
passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mutant
     - Change
     - Failing line of ``boundary_gates``
   * - 7
     - Bit 0 of the second prefetched index of column 3's line pool is read
       as 0 in the pool's busy flag
     - The flag only wakes column 3's gate and, a cycle later, the port
       band's gates, and the line pool's ``held`` output is not used. While
       the second index is odd the flag stays 1. Second window: "gate column3
       closed for at most 0 cycles in a row while idle (round 1)", with the
       same line for the four port gates.
   * - 13
     - The scheduler gate of channel 3 never closes (its linger term held at
       1)
     - Every window: "gate ch3_scheduler closed for at most 0 cycles in a row
       while idle"
   * - 28
     - The DFI gate of channel 1 never closes (its enable latch held at 1)
     - Every window: "gate ch1_dfi closed for at most 0 cycles in a row while
       idle"
   * - control 109
     - Channel 2 is never seen quiet (``ch_quiet`` held at 0), so its
       tracker, scheduler and DFI gates never close
     - Every window: "gate ch2_dfi closed for at most 0 cycles in a row while
       idle", with the same line for ``ch2_scheduler`` and ``ch2_tracker``

Three more change nothing at any port or at any signal that the
specification names, and stay survivors. Mutants 21 and control 93 were
applied to a copy of the RTL and pass all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Why no run can see it
   * - 21
     - The WR in the command register is dropped from ``wd_drain`` of
       channel 3
     - The term is redundant. The picker issues a WR only while its count
       of ready write lines is at least 1, and in that cycle the count does
       not fall, since no column command is in the register. The register
       and the count share the scheduler clock, so they also stay frozen
       together while the gate is closed. The count therefore covers every
       cycle in which the WR is in the command register, and the DFI port
       counts the WR's owed data from the next cycle. The count is cleared a
       cycle after the channel leaves its run state, and no WR is picked in
       that state.
   * - control 93
     - The first stage of the read-side reset synchroniser of channel 3's
       write-data crossing is held at 0
     - The read side leaves a channel reset one ``ch3_clk`` edge early. It
       still has to finish the flush handshake, and the channel comes up
       only when every crossing of it is open, so at most the channel comes
       up a cycle sooner, which the specification leaves free. Zero-delay
       simulation has no metastability for the lost stage to show.
   * - control 99
     - The read side of channel 2's write-data crossing leaves its
       acknowledge state while the write side still requests
     - The flush handshake takes extra rounds, so the channel comes up a few
       cycles later. The specification sets no bound on that time.

Earlier draws, on the frozen RTL at depth 32, left other survivors. The steps
written for them are in the runs above, and the record of run b2 covers
them.

Only line 234 of ``mc_tracker.v`` is not covered: a translation that reaches
its tracker entry before the request itself. The request is written into its
crossing several cycles before its translation, and the two crossings run at
the same rate, so no sequence at the ports has produced it, even with remap
updates at the full rate against a read stream.

Partition mutants
~~~~~~~~~~~~~~~~~

The partition ``mc_channel`` has a draw of its own, whose mutants are applied
to channel 0 only (``dut.u_ch0``). Its numbers are not those of the table
above. Three runs end with a step written for its survivors.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Step at the end of the run
   * - ``remap``
     - For page ``0x05A3C`` and then ``0x0A5C3``, a MemWr whose beat is held
       back and ``TRACKER_DEPTH`` - 1 MemRd of the same line go to every
       channel, so one line chain holds every tracker slot. The page is
       remapped on every channel
       while the chain waits, the beat is let go, and the page is unmapped
       after the drain. Each link must wait for the one before it and use the
       new mapping. Between them the two pages set every bit of a 16-bit page
       both ways.
   * - ``order``
     - Refresh is turned off, a row is opened in each of the 32 banks of every
       channel, and then a MemRd to another row of each bank is sent. These
       32 row misses fill every tracker slot, and only the picker can close
       their rows, so a slot that never asks for its PRE leaves its MemRd
       waiting. Both rounds must drain within 4,000 cycles, and refresh is
       turned on again. Then, with refresh off once more, three steps on
       channel 0 put requests into chosen tracker slots (picker steps
       below).
   * - ``reset_channel``
     - ``REF_PHASE[N]`` is set to 600 + 40 N and each channel is reset once
       more at minimum length, with no traffic. The refresh timer starts from
       ``REF_PHASE`` at the load that follows the reset, so the first REFsb
       may not come sooner than ``REF_PHASE[N]`` channel cycles after the
       release, and it must come within 2,000 cycles.

The responder takes a new ``REFRESH`` value from the write, while a channel
refreshes on the old value until it has loaded the new one. ``order``
therefore turns refresh off only after it has seen a refresh on every
channel, when the next one is about 900 cycles away.

Each mutant below was applied to a copy of the RTL, in channel 0 only, and
the runs were made with ``+verilator+seed+1``. A run named as catching a
mutant fails with it, and all twelve runs pass without it. The three caught
mutants are also caught from the all-ones start (``+verilator+rand+reset+1``),
and the three runs also pass from that start and with ``+seed=2`` to 4. The
other six mutants pass all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Outcome
   * - 18
     - Bit 14 of the original page of tracker entry 22 is written as 0
     - Caught by ``remap``. The MemRd after entry 22 in the chain no longer
       waits for it and reads the line ahead of the held MemWr ("RD ... issued
       before the earlier MemWr ... reached the DRAM").
   * - 28
     - Entry 29 asks for a PRE when its row is a hit, not a miss
     - Caught by ``order``. The row miss to bank group 5, bank 3 of channel 0
       sits in slot 29, never gets its PRE and does not drain in 4,000
       cycles.
   * - 95 (control set)
     - A channel reset no longer clears the channel's configuration loaded
       flag
     - Caught by ``reset_channel``. The refresh timer is not restarted, so
       channel 0 refreshes about 100 ns after its reset with ``REF_PHASE`` at
       600.
   * - 2
     - Bank 19 (bank group 3, bank 2) reloads its PRE gap counter with tWR at
       its own PRE
     - No run can see it. The counter is read only while its bank is open,
       for a PRE or for the PREsb of a refresh, and the next ACT reloads it
       with tRAS. The longer count only keeps the scheduler gate open.
   * - 3
     - The scheduler gate's linger count never falls
     - No run can see it, as for the top's mutant 13 above. The gate stays open once the
       scheduler has been busy.
   * - 7
     - A held translation is dropped when its crossing has no room
     - Not reached. The holding register fills only at a closed core gate,
       after four quiet cycles, and stays full only while a translation
       arrives in every cycle. A translation follows its request to the same
       channel by three cycles, and the request reopens the gate, so only the
       map and unmap messages of an update can meet a closed gate, with the
       crossing nearly empty. A probe on a copy of the RTL found no cycle in
       the twelve runs at which the held word would be lost.
   * - 17
     - Entry 31 takes the translation's key as its original page when the
       request is already there
     - No run can see it. The key of a translation is its request's own page,
       so the entry keeps its value. The other order, a translation ahead of
       its request, is line 234 above, which no sequence reaches.
   * - 102 (control set)
     - Entry 4 treats every command to its bank index as one to its own bank
     - Only timing changes. Entry 4 sits out the cycle after a command to
       another bank group of the same bank index, and its count of passing
       column commands reaches the limit sooner, which holds younger column
       commands back earlier. The open-row bound is timed on an idle channel,
       where neither can happen.
   * - 104 (control set)
     - The read gap counter of bank group 4 resets to 8, not 0
     - No run can see it. The counter is down to 1 seven cycles after the
       reset, and the channel enters its run state no sooner than 10 channel
       cycles after the reset (the least that a probe saw in the twelve runs),
       before a request has even crossed from the core side.

The steps add little run time, because each is a few thousand cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time before
     - Simulated time after
   * - ``remap``
     - 9.55 us
     - 10.73 us
   * - ``order``
     - 22.74 us
     - 24.48 us
   * - ``reset_channel``
     - 9.95 us
     - 11.08 us

Together that is about 0.4 s of Verilator run time.

The draw on commit a6d3dff (signoff's run on p14) catches 25 of 30 over all
modules (83.3%, bar 85%) and 17 of 20 in control logic, with one mutant of
each set proved equivalent by signoff. Its survivors are 2, 3, 7, 23 and 30,
and 94, 102 and 103 in control logic. Mutants 2 and 3 are the changes of the
same numbers above, control mutant 94 is control mutant 102 above, and
control mutant 102 is control mutant 104 above. Mutants 23, 94 and 103 each
change what the picker does for one tracker entry, so ``order`` now ends with
three steps that place requests in chosen slots of channel 0.

The slot numbers come from the RTL, not from the specification. A reset of
a channel empties its slot pool, and the pool then hands out the lowest free
slot, so while no request of a burst has completed, the nth request to the
channel takes slot n - 1. Each step therefore starts with a drain and a
reset of channel 0 at minimum length, and sends its requests one a cycle.
The checks come from the picker rules of the interface specification
(Request processing, under "Same line, same page, same bank, same slot") and
hold for any slot. A probe on a copy of the RTL printed the slot of every
request that reached channel 0's tracker, and the requests took the slots
below at depths 16 and 48. The same probe timed every channel from the end of
its reset to its run state.

.. list-table:: Picker steps
   :header-rows: 1
   :widths: 14 50 36

   * - Step
     - Requests, in slot order
     - Check
   * - Older row hit
     - A MemRd opens row 0x64A of bank 2 in bank group 5 (slot 0), eight
       MemRd go to bank 0 of the same group (slots 1 to 8), a second MemRd
       reads row 0x64A (slot 9), five MemRd go to bank group 2 (slots 10 to
       14), and a MemRd to row 0x64B of the first bank comes last (slot 15).
       The eight reads go first and hold the slot 9 read back by tCCD_L, so
       its RD comes 61 cycles after the ACT, 29 cycles past tRAS.
     - Row 0x64A is opened exactly once. The last MemRd's PRE must wait for
       the older MemRd that hits the open row, and nothing else keeps it
       back once tRAS has passed.
   * - Held writes
     - With every beat held back, 14 MemWr to row 0x668 of bank 1 in bank
       group 3 (slots 0 to 13), then 24 MemRd to other columns of that row.
     - Every MemRd has its RD within 1,000 cycles, while the beats are still
       held. A write to the open row waits for no other row, so the pass
       limit does not apply to it.
   * - Hits beside a waiting miss
     - tRAS is set to 200. A MemRd opens a row of bank 1 in bank group 0
       (slot 0), three MemRd open and read a row of bank 1 in bank group 1
       (slots 1 to 3), a MemRd to another row of the first bank waits for
       its PRE (slot 4), and 20 more row hits go to the second bank.
     - Every row hit has its RD before the waiting MemRd. The waiting
       request's pass limit counts only column commands to its own bank.

Refresh stays off through the three steps, so that no PREsb closes their
rows, and tRAS goes back to its reset value after the last one.

Note that once a waiting request has been passed 15 times, the picker holds
the column commands of every younger request of the channel, not only those
to its bank, so the third step sends no hits to the waiting request's own
bank. In a copy of the step that also sent 20 hits to the open row of that
bank, the hits to the other bank group stopped after the 15th pass and
came again only after the waiting MemRd's RD, with 146 cycles between two of
their RDs. The specification bounds neither wait, so no step checks it. The mutants
were applied by hand to a copy of the RTL, in channel 0 only, and built with
``--no-assert``, because signoff's mutated partition carries no assertions.
The runs were made with ``+verilator+seed+1 +verilator+rand+reset+1``, as
signoff makes them.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Mutant
     - Change
     - Outcome
   * - 23
     - In the bank compare of entries 9 and 15, bit 2 of entry 9's bank (the
       top bit of its bank group) is inverted, so the two entries never
       count as one bank
     - Caught by ``order``, older row hit step, at depths 16 and 48. The
       slot 15 MemRd closes the row under the slot 9 read, which has to
       open it again (depth 16): "row 064a of ch0 bg5 ba2 opened 2 times:
       a younger MemRd to another row closed it ahead of MemRd tag e0a9
       addr 010032503464 (ch0 bg5 ba2 row 064a col 1)"
   * - 94 (control set)
     - Entry 4 treats every command to its bank index as one to its own bank
     - Caught by ``order``, hits beside a waiting miss step, at depths 16
       and 48. Entry 4 counts the hits to the other bank group as passes and
       after 15 of them holds every younger column command until its own RD
       (depth 16): "row hit MemRd tag 0ca0 addr 010033e24868 (ch0 bg1 ba1
       row 067c col 18) served after MemRd tag 2930 addr 010033980833 (ch0
       bg0 ba1 row 0673 col 0), which waited for tRAS in another bank"
   * - 103 (control set)
     - Entry 13 counts younger column commands to its bank as passes even
       when it is a row hit
     - Caught by ``order``, held writes step, at depths 16 and 48. The slot
       13 MemWr counts the reads as passes and holds the rest after 15
       (depth 16): "15 of 24 row hits to ch0 served in 1000 cycles beside
       14 MemWr to the open row with their beats held"
   * - 2
     - Bank 19 reloads its PRE gap counter with tWR at its own PRE
     - No run can see it, for the reason given above. The command register
       names bank 19 only while it holds a command to that bank, so the
       change acts only at the PRE. It keeps the scheduler gate open for about
       46 cycles after such a PRE, and ``boundary_gates``, whose windows hold
       no PRE, passes.
   * - 3
     - The scheduler gate's linger count never falls
     - No run can see it, as above. ``boundary_gates`` fails: "gate
       ch0_scheduler closed for at most 0 cycles in a row while idle (round
       0)", and the same in the other three windows.
   * - 7
     - The core port's busy output is held at 1, so channel 0's core-side
       gate never closes
     - No run can see it. The registers behind a gate keep their values
       while it is closed, so a gate that stays open changes no output.
       ``boundary_gates`` fails: "gate ch0_core closed for at most 0 cycles
       in a row while idle (round 0)", and the same in the other three
       windows.
   * - 30
     - Bit 4 of the row that the tracker looks up for an arriving request
       reads as 1
     - No run can see it. That lookup sets the entry's row-hit bit only until
       the entry's translation arrives, which sets the bit again from the
       translated row. Every use of the bit in the picker waits for the
       translation except the pass count, and that counts only column
       commands of younger entries. None can come first, because
       translations reach the tracker in request order and a column command
       needs its entry's translation. The other order, a translation ahead
       of its request, is the uncovered line of ``mc_tracker.v`` above.
   * - 102 (control set)
     - The read gap counter of bank group 4 resets to 8, not 0
     - No run can see it. The counter is down to 1 seven cycles after a
       channel reset, and the probe above saw no channel enter its run
       state sooner than 13 channel cycles after its reset in the twelve
       runs, before any request has crossed.

All twelve runs pass with each of mutants 2, 3, 7, 30 and 102. Counted from
these runs, the three steps bring the draw to 26 of 30 over all modules
(86.7%) and 19 of 20 in control logic. The netlist that signoff mutated for
this draw was also built into the bench by hand. ``order`` passes on it with
no mutant selected and fails with each of 23, 94 and 103, in the same
steps as above. Signoff's mutants check itself has not been run on the new steps.

The steps add about 2 us to ``order``, most of it in the three channel
resets and their drains.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time before
     - Simulated time after
     - Verilator run time before and after (``-O0``)
   * - ``order``
     - 24.58 us
     - 26.54 us
     - 6.2 s, 6.5 s

The twelve runs pass at depth 16 (workload 63.07 bytes a cycle, writes
55.82) and at depth 48 (63.88 and 59.04) with these steps, and the other
eleven runs take the same time as before. ``order`` also passes with
``+seed=2`` to 4 at depth 16, and in the boundary bench with 88 requests
timed.

Limits
------

The bench sees only the ports, so several plan rules are checked only through
their effect. Here the 12-cycle translation bound shows only as the 16-cycle
open-row read latency, and only on an idle channel, and the partition boundary
bench below times it directly. The one-channel-cycle
marking of tracker entries by an update shows only as the 16-cycle bound on
old mappings. Slot and line reuse shows only as correct data and tags.

The DRAM model keeps its contents across a channel reset, and a WR whose data
was cut off by the reset writes nothing. A MemRd that a reset may have
flushed is allowed to be served or poisoned, and the counters are checked only
against bounds there. Range changes are made only while no request is in
flight, so the free choice of old or new decode is not exercised. The
counters are never driven near their 32-bit wrap.

Verilator 5.046 returned wrong values in this bench for initialised local
variables, for null compares of class handles held across cycles, and for
ternary reads of associative arrays. The bench avoids all three, and new code
must too.

The open-row latency is timed only when the row is open at the transfer and no
PRE, PREsb or REFsb touches the bank before the RD, so a refresh can skip a
sample. The timed reads retry up to four times for that reason.

Partition boundary bench
------------------------

Each partition's request, translation and write-data links carry transfers,
and the partition's ready promises room for the three that can still be on
their way when it falls (interface specification, Channel partition
boundary). A broken promise, or a transfer sent into a crossing that a reset
has closed, shows at the ports only much later as a lost completion or a
hang, and often not at all. Signoff's bench may not reach inside the design
and holds at most twelve runs, so we check the boundary in a second build of
the same bench. Its top, ``boundary_tb`` in ``sim/boundary_tb.sv``, holds
``trachyte_tb`` as ``bench``, one ``boundary_crossing_probe``
(``sim/boundary_crossing_probe.sv``) on each of the twelve crossings into the
partitions, one ``boundary_gate_probe`` (``sim/boundary_gate_probe.sv``) on
each of the 26 regional clock gates, and the translation timer.

``make sim-boundary`` (``sim/sim.mk``) builds it into ``build/sim/boundary``,
runs every run of ``design.json`` and the four boundary runs below, four at a
time, and prints a line for each run and then ``BOUNDARY PASS`` or
``BOUNDARY FAIL``. A build error, a time-out, or a run whose last line is not
``BENCH PASS`` fails the target. CI runs it beside signoff's bench. The C++
is compiled at ``-O0``, which builds in under two minutes on four threads
(three before each run had a process of its own). The sixteen runs then take
about three and a half minutes of CPU, a little over a minute on four
threads.
``SIM_RTL_REPLACE`` runs a copy of some RTL files through the same bench, as
for the four-state simulation. The boundary runs also build in signoff's
bench, where they fail at their end because the probes are missing.

Probes
~~~~~~

Every name is under ``bench.dut``, and ``N`` is the channel. Each probe
samples at the ``core_clk`` edge, before the edge acts, so it sees the word
that the edge writes.

.. list-table::
   :header-rows: 1

   * - Probe
     - Signals
   * - Top's copies of the partition outputs
     - ``req_ready_seen[N]``, ``xlt_ready_seen[N]``, ``wd_ready_seen[N]``,
       ``ch_up_seen[N]``
   * - Valids on the partition pins
     - ``req_valid[N]``, ``xlt_valid[N]``, ``wd_valid[N]``
   * - Top's flush pulse and core reset
     - ``flush[N]``, ``core_reset``
   * - Partition's ``ch_up`` register
     - ``ch_up_pin[N]``
   * - Input registers (a transfer pending)
     - ``u_chN.u_core_port.req_in_valid``, ``xlt_in_valid``, ``wd_in_valid``
   * - Ready registers
     - ``u_chN.u_core_port.req_ready``, ``xlt_ready``, ``wd_ready``
   * - Entries in use, as ready counts them
     - ``u_chN.req_used``, ``xlt_used``, ``wd_used``
   * - Write side open, and its room
     - ``u_chN.core_active[2:0]``, ``u_chN.req_room``, ``xlt_room``,
       ``wd_room``
   * - Core-side gate enable
     - ``u_chN.core_gate_enable``
   * - True FIFO pointers
     - ``wr_ptr_bin`` and ``rd_ptr_bin`` of ``u_chN.u_req_fifo``,
       ``u_xlt_fifo`` and ``u_wd_fifo``
   * - P1 outcome register
     - ``u_pipe.a_valid``, ``a_pipe``, ``a_tag``, ``a_channel``, ``a_slot``
   * - Tracker compare, on ``chN_clk``
     - ``u_chN.u_tracker.translate``, ``xlt_slot``

Crossing checks
~~~~~~~~~~~~~~~

Every probe makes these checks in every cycle of every run. A link is up once
the partition's ``ch_up`` and the write side have been open for 4 cycles, and
idle when no valid has been on its pins or in its input register for 16
cycles. The idle checks also wait until the link has been up for 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Not written while full
     - A word in the input register goes into the FIFO at a gated edge, with
       room and fewer than the depth held by the true pointers. A word that
       meets a closed gate, or a write side that counts itself full, fails.
   * - Drop followed by a flush
     - A word that meets a write side closed by a reset is dropped. From 4
       cycles before to 16 cycles after, the top must flush the channel or take
       a core reset, or an accepted request has been lost.
   * - Valid only with ready
     - A valid on the pins only while the top's copy of that link's ready is
       1, and never while ``ch_up_seen`` is 0.
   * - Room never overstated
     - While up, the entries counted are never fewer than the entries held.
   * - Gate kept open
     - While up, a ready of 0 keeps the core-side gate open, so that the
       synchroniser of the read pointer, and with it ready, can move.
   * - Ready after drain
     - Up, idle and empty: the partition's ready and the top's copy are both 1.
   * - Count settled
     - Up, idle, and the gate has given the read pointer's synchroniser two
       edges since the pointer last moved: free entries as ready counts them
       (depth less used less pending), entries held and transfers in flight
       add up to the depth.

The count is checked only once it has settled because the synchroniser of the
read pointer runs on the gated core clock. After a short burst that leaves
ready at 1 the gate closes before the pops have come back, and the count stays
high until the next transfer opens the gate. The specification allows that,
because a stale count only errs towards less room, and a ready of 0 keeps the
gate open until the count has moved.

Translation bound
~~~~~~~~~~~~~~~~~

The translation of an uncontended request must reach its channel's tracker
no more than 12 ``core_clk`` cycles after the request's transfer at
``m2s_req``. The time runs from the core edge of the transfer to the
``chN_clk`` edge at which the tracker registers its compare for the slot that
P1 gave the request (T2 in the plan's stage table). The specification bounds
the case in which nothing else contends and no request accepted earlier waits
at the port for a slot or line. We count a request as uncontended when all of
these hold:

- It is a MemRd, MemWr or MemSpecRd that decodes to an enabled channel that
  ``STATUS`` has shown up, with no reset of that channel or of the core in
  the 500 cycles before it.
- No other request is transferred at ``m2s_req`` from 16 cycles before it to
  12 cycles after it, so the request pipeline and the channel's request and
  translation crossings carry nothing else. A later request counts because it
  can hold the pipeline while the translation is still in it.
- No remap update is transferred in the same window, because an update stalls
  the lookup and sends its messages through the translation crossings.
- No request can be waiting at the port. No channel holds more than 8
  requests or 48 MemRd waiting for their DRS, and fewer than 16 MemWr wait for
  their beats.

An uncontended request that takes no slot, or whose translation arrives late
or not at all, fails the run. Every run prints how many requests it timed.
``spec``, ``order``, ``remap``, ``backpressure`` and the boundary runs send
requests through a quiet pipeline and fail if they time none. The other runs
keep the port busy and only report their count.

Every timed request took 8.985 to 9.997 ns, a cycle under the plan's table.
In the RTL the crossing's output register is the register that the tracker
compares from, so C3 and T1 of the table fall on one edge.

Gate checks
~~~~~~~~~~~

The plan asks every regional gate to close once its region has nothing to do
(Clock plan, Gate enables). No port shows a gate that stays open, so the
boundary bench watches the gates themselves. Each ``boundary_gate_probe``
counts the rising edges of its gate's ``gated_clk`` and, half a cycle after
each edge of the gate's own clock, whether one passed. While a watch is on it
keeps the longest run of cycles without a gated edge.

.. list-table::
   :header-rows: 1

   * - Gates
     - Clock
   * - ``u_gate_port0`` to ``u_gate_port3``, ``u_gate_remap``,
       ``u_gate_column0`` to ``u_gate_column3``
     - ``core_clk``
   * - ``u_gate_config``
     - ``cfg_clk``
   * - ``u_chN.u_core_gate``
     - ``core_clk``
   * - ``u_chN.u_tracker_gate``, ``u_scheduler_gate``, ``u_dfi_gate``
     - ``chN_clk``

``boundary_gates`` opens a watch of 1,000 ``core_clk`` cycles 200 cycles after
the traffic has drained, with no register access in it. Every one of the 26
gates must have been closed for at least 64 cycles of its own clock in a row.
Refresh keeps running, so a scheduler gate may open around a REFsb, and the
rule asks for one closed stretch rather than a closed window.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does
     - Covers
   * - ``boundary_reset``
     - A stream of 8 MemWr and 8 MemRd into one channel, then a reset at its
       minimum length, ``core_rst_n`` alone and then one ``chN_rst_n`` alone.
       Each reset starts in a different cycle, from 4 cycles before the
       stream's first transfer at the port to 44 cycles after it, and 50 to
       950 ps into the cycle. The channel turns with each start. The stream
       crosses the partition pins from 2 cycles after its first transfer to
       about 35 after it (46 at the latest seen), and each ready falls during
       it. After each release an access
       is on the port in the first cycle that the port takes one. After a
       channel reset that is the cycle after the release. After a core reset
       range 0 and every channel are enabled again while the remap table is
       cleared, and the access goes in the cycle the port opens. Then the
       DR-16 case on each channel.
     - DR-16, B-1
   * - ``boundary_hold``
     - Random traffic over every range to all four channels, and remap updates
       to every channel, while channel 2 is held in reset for 10,000 cycles.
       In every 1,000 cycles of the hold the port must take requests, DRS or
       NDR must leave, and channels 0, 1 and 3 must each issue column
       commands. The probes must watch channel 2's pins for at least 9,000
       cycles of the hold. An access to channel 2 in the first cycle after the
       release.
     - B-3
   * - ``boundary_drift``
     - Every channel clock 200 ppm fast against ``core_clk`` (0.99980 ns),
       then 200 ppm slow (1.00020 ns). At each, 2,048 MemWr with their beats
       over the four-way range 0, 128 MemWr to one bank group of each channel
       in turn, whose WRs are tCCD_L apart so that the write-data crossing
       fills, and 384 MemWr into each channel alone. The streams pause every
       128 to 256 writes so that the crossings go idle, and one MemRd then
       goes through a quiet pipeline. Then 256 MemRd of the written lines.
       Every crossing of every channel must have been seen settled and
       drained.
     - DR-17, B-1, B-4
   * - ``boundary_gates``
     - 1,500 cycles of random traffic over every range, then four quiet
       windows with the gate checks above. Before each window one MemRd goes
       to each channel through a quiet pipeline, which moves every buffer
       column's line pool on by one line, so the prefetched lines differ
       between windows.
     - Gate enables

The DR-16 case of the design review is a core reset two channel cycles after a
RD, released ten cycles later while the channel still waits for its discarded
read. Ten cycles is below the minimum reset length, so the run holds the reset
for 32 cycles. With the responder's usual read latency the read would then
return during the reset, so the responder adds 400 channel cycles to that
RD's latency (``read_latency_extra``). The read comes back about 420 cycles
after the RD, well after the port has opened again at about 290. The run fails
if ``STATUS`` shows the channel up when the access is taken, because the case
would then not have been reached. The access must get exactly one DRS, and six
MemRd then take the channel's first slots again.

The offset clocks were measured in a copy of the run at 0.999800 and
1.000200 ns over 10,000 edges of ``ch1_clk``.

Results
~~~~~~~

Every run passes on commit 1594ed3, and the three boundary runs also pass with
``+seed=2`` to ``+seed=5``. The table gives the sixteen runs of the bench as
it is now, all passing, ``boundary_gates`` among them. In its four windows
every gate stayed closed for at least 434 cycles in a row (a scheduler gate,
which opens around a refresh), and most for the whole window. The probes saw at most 6 of 8 words in a request
crossing, 5 of 8 in a translation crossing and 15 of 16 in a write-data
crossing. In ``boundary_reset`` between 4 and 7 transfers on each link of each
channel met a crossing that a reset had just closed, and a flush or a core
reset followed every one. The row of ``config`` comes from commit cafb82a,
which added the write latency and tRCD steps to it, and all sixteen runs pass
there. The row of ``backpressure`` comes from commit 088fca0, which added the
step on a read-return line below the last one picked, and all sixteen runs
pass there too.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Requests timed
     - Translation time
   * - ``workload``
     - 17 us
     - 0
     -
   * - ``writes``
     - 11 us
     - 0
     -
   * - ``mixed``
     - 15 us
     - 0
     -
   * - ``remap``
     - 11 us
     - 17
     - 9.045 to 9.975 ns
   * - ``spec``
     - 15 us
     - 42
     - 9.035 to 9.969 ns
   * - ``errors``
     - 10 us
     - 0
     -
   * - ``backpressure``
     - 49 us
     - 9
     - 9.111 to 9.871 ns
   * - ``reset_channel``
     - 13 us
     - 0
     -
   * - ``reset_core``
     - 36 us
     - 2
     - 9.377 to 9.791 ns
   * - ``reset_all``
     - 18 us
     - 0
     -
   * - ``config``
     - 30 us
     - 0
     -
   * - ``order``
     - 25 us
     - 88
     - 8.999 to 9.997 ns
   * - ``boundary_reset``
     - 41 us
     - 3
     - 9.025 to 9.397 ns
   * - ``boundary_hold``
     - 12 us
     - 4
     - 9.375 to 9.975 ns
   * - ``boundary_drift``
     - 58 us
     - 16
     - 9.059 to 9.987 ns
   * - ``boundary_gates``
     - 9 us
     - 16
     - 9.063 to 9.957 ns

The workload still gives 61.66 bytes a cycle of DRS and the write stream 63.94
bytes a cycle, the figures from before the registered boundary. A four-way
stream needs a quarter of each channel's link, well inside the 0.7 requests
and 0.3 lines a cycle that one channel can take.

A first version of ``boundary_reset`` failed with "NDR with tag 2799 and no
MemWr outstanding" and "a port is open or an S2M valid is set during the core
reset". Its reset could start exactly on a ``core_clk`` edge, where the bench
counted the edge as the reset's first and the design took the reset an edge
later. A copy with every start on an edge failed the same way with the same
tag, and the starts now keep 50 ps clear of the edges.

Faults
~~~~~~

Each check was seen to fail on a copy of the RTL with a deliberate fault,
built through the same bench and run on the boundary runs. The copies
were not kept. The first failing line of one run is quoted.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Fault
     - Failing runs
     - First failing line
   * - The tracker takes a translation only after three cycles at the head
       of its crossing (``mc_tracker``)
     - all three
     - ``boundary_drift``: "translation bound: uncontended MemRd tag d537 ...
       reached the tracker of ch0 (slot 5) 12.897 ns after its transfer, more
       than 12 cycles"
   * - The top never flushes channel 0 (``mc_channel_watch``)
     - ``boundary_reset``
     - "ch0 request crossing: a transfer dropped at a closed crossing 16
       cycles ago, and neither a flush nor a core reset followed"
   * - The partition's readies follow the channel state a cycle after
       ``ch_up`` (``mc_core_port``)
     - ``boundary_reset``
     - "ch0 request crossing: valid on the pins while the top's copy of ch_up
       is 0"
   * - The top's request valid is not ANDed with its ready copy
       (``mc_request_pipe``)
     - ``boundary_reset``, ``boundary_drift``
     - ``boundary_drift``: "ch0 request crossing: valid on the pins while the
       top's copy of ready is 0"
   * - P5 no longer drops messages for a channel that the top sees down
       (``mc_remap``)
     - ``boundary_hold``
     - "ch0 issued no column command in 1,000 cycles while ch2 was held in
       reset"
   * - ``wr_used`` takes the Gray read pointer as binary (``mc_cdc_fifo``)
     - all three
     - ``boundary_drift``: "ch0 request crossing idle: -6 free as counted, 0
       held and 0 in flight against a depth of 8", ``boundary_hold``: "ch0
       request crossing: 0 entries counted against 1 held"
   * - A crossing without room no longer keeps the core-side gate open
       (``mc_core_port``)
     - all three
     - ``boundary_drift``: "ch0 write-data crossing: ready is 0 while the
       core-side gate is closed"
   * - Room for one transfer in flight (``IN_FLIGHT`` 1 in ``mc_core_port``)
     - all three
     - ``boundary_drift``: "ch0 write-data crossing: a transfer reaches a full
       FIFO (14 entries, 15 counted)", one line ahead of the RTL's own
       overflow assertion
   * - A regional gate held open: top mutants 7, 13 and 28 and control
       mutant 109 (Mutants and coverage)
     - ``boundary_gates``
     - "gate ch3_scheduler closed for at most 0 cycles in a row while idle
       (round 0)" for mutant 13
   * - Room for two transfers in flight (``IN_FLIGHT`` 2)
     - none
     - No run puts three transfers in flight at the full mark. The request and
       translation crossings never fill, because the tracker takes their words
       as they arrive, and we have not found write traffic that sends a third
       half before the top sees ready fall.

Before the gate rule was checked on its own, the gate fault showed in
``boundary_drift`` only as a hang that the scoreboard caught, with no idle
check firing. The fault on the top's valid passes ``boundary_hold``, whose
traffic seldom finds a ready at 0.

Limits
~~~~~~

The probes name signals inside the design, so signoff's mutants, coverage and
netlist runs do not see these checks. A mutant that only holds a gate open is
therefore caught here and still counted as a survivor by signoff. The translation bound is checked only
where our rule calls a request uncontended, and the rule is conservative, so
the runs with continuous traffic time no request. A room of two transfers in
flight, one short of the specification's three, passes every run. The hold is
on channel 2 alone, and the four channel clocks move together in
``boundary_drift``.

Four-state reset and scan shift simulations
-------------------------------------------

Two Icarus simulations stand beside the bench. They are run with
``make sim-four-state``, ``make sim-scan-mc_channel`` and
``make sim-scan-trachyte_mc`` (``sim/sim.mk``), and each prints one line per
port or chain and a last line ``... PASS`` or ``... FAIL``. A missing tool,
model or database, a compile error or a time-out also fails the target.

Four-state reset
~~~~~~~~~~~~~~~~

The RTL and the SRAM models of ``models/`` are compiled with
``iverilog -g2012`` and start with every flop unknown, since no register has
an initial value. The clocks are those of the bench. Each reset is asserted
at its own time in the first 4 ns, while the state is still unknown, and held
for exactly 32 cycles of its own clock. The run then goes on for 1,000
``core_clk`` cycles with every valid at 0, every ready at 1 and every data
input at 0. ``sim/four_state_top_tb.v`` does this for ``trachyte_mc`` and
``sim/four_state_channel_tb.v`` for ``mc_channel`` alone, where the bench
answers ``cfg_want`` with a load of the reset values as the top would. Ports
are sampled between clock edges, DFI ports on their own channel clock.

.. list-table::
   :header-rows: 1

   * - Rule
     - When
     - Ports
   * - zero
     - from the third edge of the reset until its release
     - ``m2s_req_ready``, ``m2s_wd_ready``, ``remap_upd_ready``,
       ``s2m_drs_valid``, ``s2m_ndr_valid``, ``axil_awready``,
       ``axil_wready``, ``axil_arready`` and every bit of every ``dfiN_``
       port. In the partition its readies, valids and ``ch_up`` in the
       core reset, and the DFI ports, ``cfg_ack`` and ``cfg_want`` in the
       channel reset.
   * - known
     - every sample after the release
     - every valid and ready, ``cfg_phase``, ``axil_bresp``, ``axil_rresp``,
       ``scan_out``, and every DFI output except ``dfi_wrdata``
   * - payload
     - every sample after the release at which its valid is 1
     - DRS tag, data and poison, NDR tag, ``axil_rdata``, ``dfi_wrdata``, and
       in the partition ``rd_line``, ``rd_half``, ``rd_data``, ``cpl_slot``

The AXI4-Lite readies are held to 0 in reset because no port may accept a
transfer while the logic behind it is in reset. An RTL simulation is
optimistic about unknowns. An ``if`` on an unknown condition takes its
``else`` branch, a ``case`` on an unknown state takes its ``default``, and a
flop behind a clock gate with an unknown enable still sees a rising edge.
A register that is left unknown is therefore caught only where the unknown
reaches a port. For example, with the refresh bank index of ``mc_refresh``
left out of the reset, the refresh sequence stops, but every port stays
known, so the run passes.

Power-up starts
~~~~~~~~~~~~~~~

Signoff's ``gatesim`` runs every test on the synthesized and the final
netlists from three random starts and from all ones, with the bench's own
uninitialised variables filled the same way. The same starts on the RTL
(Verilator's ``+verilator+rand+reset+1`` for all ones, ``+verilator+rand+reset+2``
with seeds 1 to 3) showed four faults, in this order:

- From all ones, every channel went without refreshes for the whole run.
  ``cfg_clk`` stands still during a core reset, so ``load_q`` in
  ``mc_config`` kept its power-up 1 until the reset ended, and a channel that
  left its reset first took the unreset fields as a load. Its refresh timer
  started from a ``REF_PHASE`` of 65,535, and the later, real load does not
  restart it. This is a design fault: it would delay the first refresh by
  65,535 cycles after any power-up that leaves ``load_q`` at 1.
  ``cfg_load`` is now ``load_q`` held to 0 while ``cfg_reset`` is 1, which is
  asserted without a clock (``mc_config``; the
  crossing entry names both registers).
- From random starts, the assertion in ``mc_gate_enables`` fired at the
  first edge, reading its own register before any reset. The checker register
  now starts at 0.
- From random starts, the assertions of eight modules fired in the first
  edges, where a reset synchroniser that powers up at 0 sees no falling edge
  of its reset input and passes the reset one edge later than in a mid-run
  reset. Each such checker now starts after four edges in a row with its
  reset held, from a counter that starts at 0. These checker registers serve
  the assertions alone and synthesis removes them with the assertions
  (``chformal -remove``), so the netlists are unchanged by them.
- The bench counted DRS and NDR transfers at the first two edges of the
  first reset, which are meant for a reset in mid-run, and so judged outputs
  of the power-up state. The first reset of a run is now judged from its
  fourth edge.

After these changes the twelve tests pass on the RTL from all four starts
and with the bench's own start (60 runs). The netlists are judged by
``gatesim`` in the levels' whole sign-off runs (``runs/README.rst``).

Scan shift
~~~~~~~~~~

``sim/scan_netlist.tcl`` writes the netlist of a database with
``write_verilog``, reads the chain list that the stitch step wrote next to it,
and writes the chain table and the design instance that ``sim/scan_tb.v``
includes. The platform keeps Verilog models only for its RVT cells, so LVT
and SLVT cells are renamed to their RVT twins, whose logic is the same. The
clock gate ``ICGx1`` and every other cell in the netlists have a model there.
At the top the partition netlist and the SRAM models of ``models/`` are
compiled with the top's netlist, and the partitions' chains are reached
through the top's scan ports.

``scan_en`` is 1 throughout and every clock pin runs at 100 MHz, the channel
clocks at their own phase offsets. The core reset is applied and released
first, because the ``cfg_clk`` divider must run, and the ``cfg_clk`` chain
shifts once every two ``core_clk`` cycles. Each chain gets a 64-bit pattern
(a fixed 16-bit prefix with both values and both transitions, then 48 bits of
a xorshift stream seeded by the chain number) followed by zeros, and
``scan_out[k]`` must repeat the pattern exactly after as many shifts as the
chain list gives flops. Every ``SDFH`` stores the inverse of SI (its
Liberty ``next_state`` and its model agree), so a chain with an odd number of
flops returns the pattern inverted. Every chain of both levels has an even
length.

Icarus spends about 5 us of CPU per flop and clock cycle on these models, and
the longest chains need about 10,300 shifts. A level therefore takes from a
quarter of an hour (``mc_channel``) to about an hour (``trachyte_mc``), and
the scan targets are kept out of CI.

The databases default to the placed ones, ``build/LEVEL/7_place.odb``, and
``SCAN_DB_mc_channel`` and ``SCAN_DB_trachyte_mc`` point the targets at
another database, such as the final one.
