Design review
=============

The plan was reviewed before design work started, by working concrete cases
through it and recomputing its budgets. Each finding below has a failing case
that was shown step by step, and the plan was changed where a fix is given.
High severity means wrong data, a lost or extra message, or a hang. Medium
means a missed throughput, size or timing target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - At power-up the request valids are 0, so the remap and buffer gates stay
       closed through reset and their flops keep power-up values. The first
       request then writes a random translation and slot into a channel FIFO.
     - high
     - Every regional gate of a domain is held open while that domain's reset
       is asserted. The minimum reset length counts the enable register and
       the gated edges.
     - four-state reset simulation, reset_all, reset_core, reset_channel
     - closed: the four-state reset simulation passes at both levels since commit 01d6054, which fixed the AXI4-Lite handshakes that it found unknown in reset; the reset runs pass
   * - DR-2
     - After 13 transfers a channel reset clears only the read pointer of the
       request FIFO. The channel sees 13 entries in a depth-8 FIFO and replays
       requests under slots that the top has reused.
     - high
     - Each crossing clears both pointers under one reset, and both sides keep
       valid and ready low until both are released (refined by R2-4). The
       top starts its slot clean-up when the core side sees the channel reset.
     - formal/mc_cdc_fifo.sby, reset_channel, reset_core, reset_all
     - closed at e11cedb
   * - DR-3
     - A RD issues in cycle k and a row hit in another bank group, marked
       ready in the same cycle, issues in k+1, 4 nCK later against tCCD_S of
       8 nCK. An entry rewritten in cycle k also issues in k+1 on its old
       ready bit, and a mark in the cycle of its column command gives a second
       column command.
     - high
     - The select stage checks the channel-wide timings against the previous
       cycle's command and masks entries written in the previous cycle. A
       column command selected in the cycle of a mark wins.
     - model/pipeline.m, workload, mixed, remap
     - closed at e11cedb
   * - DR-4
     - Way w maps K1 to S1 and a MemWr to K1 waits in the tracker with S1. An
       update writes K2 to S2 into way w and names only K2, so the MemWr still
       goes to S1 and a later MemRd of K1 misses the acknowledged data.
     - high
     - An update reads its way before writing it. If the way held another
       valid key, an unmap of the old key goes to its channel ahead of the
       map of the new key.
     - model/messages.m, remap
     - closed at e11cedb
   * - DR-5
     - A MemSpecRd that follows the read rules either sends a DRS that
       CXL.mem does not expect or never frees its slot, and 32 such entries
       stall the channel.
     - high
     - A MemSpecRd takes no buffer line, stays outside line order, issues no
       column command or S2M message, and frees its slot once its ACT has
       issued or is not needed.
     - spec, model/messages.m
     - closed at e11cedb
   * - DR-6
     - A 1-way sequential read stream returns one 256-bit half per channel
       cycle. Writing each half separately while DRS reads finished lines
       needs 1.5 SRAM cycles per cycle, and the depth-8 read-data crossing
       overflows within 16 cycles.
     - high
     - The lower half is held in a register and both halves are written in
       one cycle. Writes have priority over DRS reads, and the crossing is
       never written while full.
     - workload, backpressure
     - closed at e11cedb
   * - DR-7
     - In the 4-way read stream an all-bank refresh blocks a channel for about
       310 ns. Its 32 slots fill in 128 cycles, P1 stalls every channel, and
       with four unaligned refresh timers DRS falls to 49 to 53 bytes per
       cycle.
     - medium
     - Same-bank refresh (REFsb), and an address map with the bank group bits
       directly above the line offset.
     - workload
     - closed: the workload gives 61.66 bytes a cycle (commit c46dda7 on)
   * - DR-8
     - Write data is needed about 14 channel cycles after the WR. With an
       8-entry write-data FIFO, writes reach at most about 39 of 64 bytes per
       cycle.
     - medium
     - A 16-entry FIFO. A WR may issue once its whole line is in the FIFO
       beyond the lines owed to earlier WRs, and the FIFO is popped at the
       DFI write-data time.
     - writes
     - closed at e11cedb
   * - DR-9
     - With the MemWr header held at P0 until its beat is present, a beat
       three or more cycles late pushes the translation past 12 cycles without
       contention.
     - medium
     - The header does not wait. Beats pair with headers in order, and the
       NDR waits for both.
     - writes
     - closed at e11cedb
   * - DR-10
     - One gate for the 440 um port band leaves its end registers about
       215 um from the gate. At SS they arrive at 350 to 370 ps over a 170 ps
       trunk.
     - high
     - Four port band regions of about 110 um, a 190 ps trunk budget and a
       130 ps leaf budget.
     - clock tree trunk report, insertion delay script
     - open
   * - DR-11
     - Enable registers beside the gates would be clocked at about 170 ps
       while the valids feeding them arrive at 320 ps (150 ps of skew against
       80 ps). ``cfg_clk`` flops at 400 ps would start every path to
       ``core_clk`` flops with the whole 80 ps used.
     - medium
     - Enable registers sit on a free-running branch balanced with the
       leaves. The divider is tapped early so that ``cfg_clk`` flops land
       within 40 ps of ``core_clk`` flops.
     - skew script, signoff timing of ``cfg_clk`` to ``core_clk`` paths at SS
       and FF
     - open
   * - DR-12
     - A RD for read-return line 0 issues and a short core reset follows. The
       data returns after release, when line 0 belongs to a new MemRd, and a
       DRS leaves with the new tag and the old data.
     - high
     - On a core reset the channel marks every issued read as discarded,
       drops its data, and acknowledges the reset only when no discarded read
       is left.
     - reset_core
     - closed at e11cedb
   * - DR-13
     - A configuration toggle is back at 0 after an even number of writes, and
       a channel reset alone then runs with default timings. Two close writes
       can also be captured half updated.
     - high
     - A four-phase load per channel, requested by the channel after its
       reset. The fields are held and the write response waits until the
       channels have loaded (refined by R2-5).
     - config, reset_channel, reset_core
     - closed at e11cedb
   * - DR-14
     - Tag and state for 256 read-return lines, registered ports and slot
       pools come to about 9,000 flops in the top, about 21,000 cells against
       the 16,000 estimate. SRAM inputs also need hold cells after the clock
       tree.
     - medium, estimate only
     - The top is recounted at the first synthesis and its planned size
       corrected. SRAM clock pins are placed about 50 ps early. The locked
       ceilings stay at twice the estimates.
     - synthesis cell count, hold cell count on SRAM inputs
     - open

Second review
-------------

A second review of the revised plan found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R2-1
     - A channel reset dropped a MemWr that was still waiting for its beat.
       Every later beat then paired with the wrong write.
     - high
     - A pairing record keeps MemWr headers in order. A write dropped by a
       reset stays in it marked dropped, still takes its beat, and then gets
       its NDR.
     - reset_channel, writes
     - closed at e11cedb
   * - R2-2
     - A core reset cleared the write-data FIFO while WR commands already on
       the DFI still had to send their data.
     - high
     - The channel side drains the FIFO for issued WRs before the crossing is
       cleared.
     - reset_core, formal/mc_cdc_fifo.sby
     - closed at e11cedb
   * - R2-3
     - The remap valid bits are in SRAM, which reset does not clear, and old
       mappings survived a core reset.
     - high
     - After every core reset the table is written empty before any request
       or update is accepted.
     - reset_core, remap
     - closed at e11cedb
   * - R2-4
     - A reset of one domain changed valid, ready and pointers asynchronously
       in the other domain while it was running.
     - high
     - Each side synchronises the other side's reset, masks valid and ready
       from a register, and clears its pointer only after both sides have
       seen the reset.
     - formal/mc_cdc_fifo.sby, reset_channel, reset_core, reset_all
     - closed at e11cedb
   * - R2-5
     - A configuration write waited for every channel to load and hung while a
       channel was held in reset.
     - high
     - The write waits only for channels out of reset. A channel that enters
       reset is dropped from the wait and loads after release.
     - config, reset_channel
     - closed at e11cedb
   * - R2-6
     - The AXI4-Lite ports ran on an internal divided clock. A master outside
       could not tell which ``core_clk`` edge was the capture edge.
     - high
     - The ``cfg_phase`` output marks the ``cfg_clk`` edges, and the divider
       starts in a defined phase after reset.
     - config, signoff timing of the ``axil_`` ports
     - open

Third review
------------

The clock plan, the partition boundary and the sizes were reviewed again
after the routed runs of the frozen RTL (partition p7, top t8 and t9), with
the same method.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-15
     - The outer partitions' ``core_clk`` pins are 300 to 370 um of wire from
       the port. RVT ``BUFx16f`` repeaters on M7 give about 0.45 ps/um at SS
       with OCV, so the trunk reaches those pins at 173 to 205 ps, and a
       5,600-flop core side under one RVT gate adds about 208 ps. Partition
       flops land at 380 to 413 ps, and with the top held to 350 ps the
       100 ps cross-level limit leaves 7 ps for the top's leaf spread.
     - high
     - Every trunk buffer, regional gate and tree buffer is LVT or SLVT, the
       trunk runs on M6 and M7 with repeaters about 150 um apart, the core
       side is split into two regions, the pin-to-gate figure comes from the
       floorplan, and the partition pin may move toward the die's centre with
       partitions 2 and 3 mirrored.
     - own insertion, skew and trunk-spread checks, flat timing, the budget
       table in the plan (Clock plan)
     - open
   * - DR-16
     - A RD issues at channel cycle k, ``core_rst_n`` is asserted at k+2 and
       released at k+12, and the channel acknowledges only after its
       discarded read returns at about k+22. A ready reset to 0, or credits
       restored when the top leaves reset, allows a transfer at k+13 into a
       FIFO whose sides still hold valid and ready low. The MemRd in the first
       cycle after release takes slot 0 and never reaches the tracker, so its
       tag gets no DRS.
     - high
     - The registered ready carries the FIFO's own state (room, and both
       sides released, as seen in the partition). It never rises with the
       top's reset alone.
     - boundary_reset in the partition boundary bench: each reset at its
       minimum length in every cycle of a stream into a partition, an access
       in the first cycle that the port takes one, and this case at the
       minimum length
     - closed: boundary_reset passes (commit 1594ed3)
   * - DR-17
     - A one-bit credit pulse per advance of the synchronised read pointer
       loses a credit when the pointer moves by two between core samples. A
       write stream at 100 ppm offset loses its 16 credits within a few
       hundred microseconds, after which no WR issues.
     - high
     - No credits. The ready compares pointers every cycle, so nothing can be
       lost (interface specification, Channel partition boundary).
     - boundary_drift in the partition boundary bench: a write stream with
       each ``ch_clk`` 200 ppm fast and then slow, checking free entries,
       occupancy and transfers in flight against the depth whenever the
       crossing is idle
     - closed: boundary_drift passes (commit 1594ed3)
   * - DR-18
     - ``cfg_clk`` rises with core edges 0, 2 and 4. A flop on the
       ``cfg_clk`` leaves changes only on those edges, so it cannot mark the
       phase, and a ``core_clk`` flop fed from the divider flop sees the
       early tap's lead as hold skew (-289.8 ps at SS in run t9).
     - medium
     - ``cfg_phase`` is a ``core_clk`` register fed by the XOR of a toggle on
       the ``cfg_clk`` leaves and a ``core_clk`` copy of it. The divider flop
       is part of the clock network and is left out of the flop skew and
       insertion figures.
     - config run (``cfg_phase`` against the ``cfg_clk`` edges after each
       reset), routed hold of the ``cfg_phase`` path
     - open: the RTL change (f30bc22) and its bench checks pass, and the
       level check leaves the divider flop out of the figures; the routed
       hold of the new path waits for the top's next run

Review of the partition boundary
--------------------------------

The registered partition boundary (interface specification, Channel partition
boundary) was reviewed before its RTL was written, from the requirements and
the changed specification alone, by working the full FIFO, each side's reset
in every cycle of the ready loop, scan shift and the translation bound through
cycle by cycle. A credit count per crossing was the alternative. It was not
taken because its counter would put the top's pipeline advance back on the
path to a register in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - B-1
     - A room of 3 counts the transfers in flight only if the top's valid is
       its offer ANDed with its registered ready at the pin. With a launch
       register after the AND, a ninth request enters an 8-deep FIFO that is
       not being read, and a seventeenth half enters the write-data FIFO.
     - high
     - The specification says that valid is the offer ANDed with ``ready_seen``
       with no register after it, and names the three transfers that the room
       covers. The partition asserts that no transfer reaches a full FIFO.
     - crossing FIFO proof (the write side's count is never below the true
       count), the partition's overflow assertions in every bench run, the
       full-FIFO check of the partition boundary bench
     - open
   * - B-2
     - If the ready, ``ch_up`` and configuration handshake registers sit behind
       the core-side gate, they stop moving once it closes: no channel comes up
       after a core reset, a configuration write hangs, and a ready left low
       after a burst never rises.
     - high
     - These registers and the input registers run on the free-running
       ``core_clk``, and a crossing with ready 0 while the channel is up keeps
       the gate open. The top's read and completion input registers run on the
       column clock, whose gate is open while the column has reads or slots
       outstanding, and an assertion checks that no read or completion arrives
       at a closed column gate.
     - reset_core, config, every bench run (assertions)
     - open
   * - B-3
     - A request, translation or update for a channel that goes down, decided
       at P1 while the top's copy of ``ch_up`` was still 1, waits at P2 or P5
       for a ready that stays 0 while the channel is held in reset, and stalls
       every channel.
     - high
     - P2 and P5 already drop every message for a channel whose ``ch_up`` copy
       is 0, and the write buffer drops its lines, so the pipeline waits at
       most the one cycle between ``ready_seen`` and ``ch_up`` falling. The
       specification now says so.
     - reset_channel, boundary_hold (a channel held in reset for 10,000
       cycles under traffic and updates to all four)
     - closed: both pass (commit 1594ed3)
   * - B-4
     - The input register adds a cycle to the translation path. By the plan's
       stage table the registered compare is at edge 11, and 12 with the worst
       phase of the crossing, which uses the spare cycle of the 12-cycle bound.
     - medium
     - The stage table and the derivation are updated. The bound still holds,
       with no cycle in hand.
     - translation bound of the partition boundary bench on every
       uncontended request
     - closed: 8.985 to 9.997 ns in every run (commit 1594ed3)
   * - B-5
     - With 3 entries held for transfers in flight, a stream into one channel's
       request or translation FIFO runs at about 0.7 transfers a cycle, and
       write data at about 0.3 lines a cycle, against 1.0 and 0.36 before.
     - medium
     - No change of depth. A four-way interleaved stream needs 0.25 in each
       channel. The specification gives the per-channel rates, and the workload
       and write stream are measured again.
     - workload, writes
     - closed: 61.66 and 63.94 bytes a cycle at depth 32, as before the
       change (commit 1594ed3); 61.00 and 63.94 at depth 16 (commit 91f400e)
   * - B-6
     - The top's input registers add about 1,100 flops and the partition's
       about 620. The top already stood over its earlier size bar.
     - medium
     - The ceilings are now 100,000 cells at both levels. The new registers are
       counted at the next synthesis.
     - synthesis cell counts
     - open
   * - B-7
     - After scan shift without a reset, an input register can hold a valid and
       the ready register a 1 from shifted data, and the first functional edge
       writes a request that the top never sent.
     - low
     - The specification requires both resets for their minimum length in
       ``func`` after shift and before any transfer.
     - scan shift simulation (reset after the shift)
     - open
   * - B-8
     - Written as ``DEPTH - used - pending >= 3`` in unsigned arithmetic, an
       overfull FIFO wraps to a large room and ready rises again.
     - low
     - The RTL compares ``used + pending <= DEPTH - 3``.
     - partition overflow assertions
     - closed
   * - B-9
     - The plan's stage table, gate-enable paragraph and the specification's
       transfer list still described the combinational ready.
     - low
     - Both documents updated with this change.

     - closed

Findings during implementation
------------------------------

These were found by the protocol models and by the first synthesis and
testbench runs, and changed the plan in the same way as the review findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - I-1
     - A channel may issue a RD only while the read-data crossing has room for
       both halves of every RD in flight. With the PHY's read latency of about
       18 cycles the credit loop is about 28 cycles, so a depth of 8 held a
       channel to 0.146 lines a cycle against the 0.234 that 60 bytes a cycle
       needs.
     - high
     - The channel holds 32 read credits, for a PHY read latency up to 48
       channel cycles. The crossing itself is 16 deep, since its core side
       pops every cycle (R4-1).
     - workload (at a PHY read latency of 48)
     - closed: 16 credits gave 52.9 bytes a cycle at a read latency of 24;
       32 give 63.1 at 48 with the channels refreshing apart (bench, ebf7574)
   * - I-2
     - The picker's stage 2 checked only channel-wide gaps against the last
       command, so a bank's ready bit was stale for one cycle. A RD followed
       in the next cycle by a PRE to the same bank broke tRTP.
     - high
     - Stage 2 drops the ready bits of the bank that took a command in the
       previous cycle.
     - ``model/pipeline.m``, order
     - closed at e11cedb
   * - I-3
     - Row hits could pass a request that waits for another row of the same
       bank forever.
     - medium
     - A waiting request is passed by at most 16 column commands.
     - ``model/pipeline.m``, order
     - closed at e11cedb
   * - I-4
     - A MemSpecRd whose slot was freed on its early ACT let its translation
       land in a reused slot.
     - high
     - A MemSpecRd is released only after its translation has arrived.
     - ``model/messages.m``, spec
     - closed at e11cedb
   * - I-5
     - The partition's core-side ready waited for its own clock gate, which
       only opened when a valid arrived, while the top raised valid only after
       ready. Every channel deadlocked after the first idle spell.
     - high
     - The ready no longer depends on the gate. A transfer that meets a closed
       gate is held in a register on the free-running clock.
     - every bench run
     - closed at e11cedb
   * - I-6
     - ``cfg_clk`` stands still during a core reset, so the top's load
       strobe kept its power-up value until the reset ended. From all ones a
       channel that left its own reset first took the unreset fields as a
       load and started its refresh timer from a phase of 65,535: no bank was
       refreshed for the whole run.
     - high
     - The strobe is held to 0 while ``cfg_reset``, which is asserted
       without a clock, is 1.
     - signoff ``gatesim`` from all ones and random starts; the RTL from the
       same starts (``doc/testbench.rst``, power-up starts)
     - closed at 29916a8: gatesim passes from every start on the partition
       of run p7 and the top of run t7

Review of the line cut, the read credits and the PRE rule
---------------------------------------------------------

The three repairs of ``runs/b6_repairs.rst`` change the architecture, so
they were reviewed in the same way before any layout was judged on them, by
working cases through the RTL and a small cycle model of the channel.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 24 12 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R4-1
     - A read-data crossing of 16 entries behind 32 credits overflows if its
       core side stops popping while halves are still on their way. Worked
       through at equal clock frequencies and any phase, for core and
       channel resets alone and together and the flush handshake: room
       returns about six channel cycles after a push, and a core reset adds
       at most three pushes before ``run`` falls. No overflow was found. With
       a channel clock near 25 MHz and a 32 ns core reset, the write side
       closes one channel edge before ``run`` falls, and a returning half
       meets no room. The half belongs to the reset core side.
     - low
     - The interface specification sets the lowest channel clock at
       400 MHz, which excludes the 25 MHz case. The DFI port asserts room on
       every push.
     - every bench run; a four-entry crossing fails ``workload`` (b6)
     - closed by the 400 MHz limit
   * - R4-2
     - Under the new line cut a sequential MemWr stream meets the refreshed
       bank index within 32 lines at every REFsb. Writes reach the DRAM in
       acceptance order, so the write head waits from 66 cycles before the
       REFsb until tRFCsb has passed, the channel's slots fill and the port
       stops. The cycle model gave 57 bytes a cycle with the refreshes in
       step and 36 with them apart.
     - medium
     - None yet. The specification sets no write figure; reads need the cut.
     - probe in ``runs/b6_repairs.rst``: 39.97 against 55.94 bytes a cycle
     - open
   * - R4-3
     - A MemWr to row 0x10 with its beat held back, then a MemRd to row 0x20
       of the same bank. The new PRE rule counted the MemWr as an older row
       hit, so the MemRd waited for the beat, and a host that built the beat
       from the MemRd's data would hang. Before the rule the MemWr's ACT took
       the row back after every PRE.
     - medium
     - A write counts as an older row hit only as the write head with its
       line in the crossing. The interface specification forbids a beat
       that waits for a later request of the channel.
     - none in the bench
     - open (a MemWr without its beat can still take an ACT)

DR-10, DR-11, DR-14 and R2-6 wait for the clock tree and a whole sign-off
run that passes, and DR-15 and DR-18 for the changes that they ask for.

A row is marked closed only when every run in its last column passes on the
current design, and it goes back to open when a later change touches its
fix.
