Run d1: tracker depth 16
========================

``TRACKER_DEPTH`` went from 32 to 16, the depth that brings the channel
partition nearest its planned size (about 49,000 cells at 16 against about
64,000 at 32 in the first synthesis). With only the define changed, the
bench of commit c617c21 gave a workload figure of 61.02 bytes a cycle (61.66
at 32) and four runs failed:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - First message
     - Cause
   * - ``mixed``
     - ``SPEC_DROP_COUNT 77, expected at most 21``
     - drop bound counted only from 24 held slots
   * - ``remap``
     - ``request of a line chain not accepted within 1000 cycles``
     - 32 links a channel behind a withheld beat
   * - ``spec``
     - ``request that holds a slot not accepted within 500 cycles``
     - 24 holders, then 31, behind withheld beats
   * - ``order``
     - ``SPEC_DROP_COUNT 29, expected at most 8``
     - as ``mixed``

All four are bounds of the bench written for 32 slots. The design did not
fail at 16, and the RTL is unchanged apart from the define. We found this
with a probe bound into a copy of the bench (not kept) that printed the
slot pools and the tracker of channel 0 at the first failure, and the slot
pool at every MemSpecRd that P1 dropped.

In ``remap`` each channel gets a MemWr whose beat the bench holds back and 31
MemRd of the same line, and the beat is only let go once all 128 requests
have been accepted. At depth 16 channel 0's 17th request can never get a
slot. At the timeout all 16 slots of channel 0 were held. Slot 8 held the
MemWr, waiting for its write data, and the other 15 held MemRd, each waiting
for the column command of the link before it (8, 9, 0 to 7, then 10 to 15).
P0 held channel 0's 17th MemRd with no free slot (P1 slot flags ``1110``)
while ``m2s_wd_ready`` was 1, so the design would have taken the beat. No
slot waited on anything that needs a slot. Every link waits on the beat, and
only the bench's own sequence makes the beat wait for the port. With the
beat let go at the timeout in a scratch copy, the remaining 112 requests were
accepted, both chains drained and no other error came. ``spec`` is the same
case: its first 24 holders start with 16 MemWr whose beats are held, and
these took all 16 slots (16 beats owed at the port), so the MemRd in 17th
place waited at P0 for good.

In ``mixed`` and ``order`` the bench counts a MemSpecRd as one that may be
dropped only while it sees 24 slots of its channel held, which is 32 less a
margin of 8 for completions on their way back. At 16 a channel rarely looks
that full to the bench. At every drop the probe found the channel out of
slots at P1. In ``mixed`` 61 of the 77 drops met all 16 slots held and 16 met
15 held, with the 16th freed by a completion in the cycle before and not yet
in the pool's prefetch register. In ``order`` the split was 15 and 14 of 29.
Away from resets, a completion took at most 5.0 ns from the command on the
DFI to the slot pool in all twelve runs, and no more than 4 completions of a
channel were on their way at once.

The fix is in the bench and the specification. The interface specification
now says that a slot is free again within 8 cycles of the command that
completes its request, from which the bench's margin of 8 follows, because a
channel issues at most one command a cycle. The bench reads
``TRACKER_DEPTH`` from ``rtl/trachyte_defs.vh`` and derives the drop bound,
the line chain and the ``spec`` holders from it, as the testbench document
sets out under "Bounds set by the tracker depth". No time limit was raised
and no check was removed. At depth 32 the bench issues exactly what it did
before.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 32, bench of c617c21
     - 16, bench of c617c21
     - 16, bench of 4fd2561
     - 32, bench of 4fd2561
   * - runs passing
     - 12 of 12
     - 8 of 12
     - 12 of 12
     - 12 of 12
   * - ``bench_drs_bytes_per_cycle``
     - 61.66
     - 61.02
     - 61.02
     - 61.66
   * - ``bench_write_bytes_per_cycle``
     - 63.94
     - 63.94
     - 63.94
     - 63.94
   * - ``mixed``: ``SPEC_DROP_COUNT`` (bound)
     - 45
     - 77 (21)
     - 77 (177)
     - 45 (89)
   * - ``order``: ``SPEC_DROP_COUNT`` (bound)
     - 24
     - 29 (8)
     - 29 (52)
     - 24 (31)
   * - bench check time
     - 497 s
     - not run in signoff
     - 561 s
     - 587 s

The runs on commit 4fd2561 and the run at 32 on c617c21 are signoff's
``--only lock,design,bench``, the one at 32 on 4fd2561 from a copy of the
checkout with the define changed. At 32 the new bench ends every run at the
same time and with the same counters as the old one. The runs at 16 on the
old bench are our own Verilator build with signoff's seed.

Not checked here: depth 48 was not run, and at depths above 32 the 32 row
misses of ``order`` no longer fill every slot. The mutants, coverage and
gate-level checks were not run at 16. Both mutant draws were made at 32,
and three partition mutants and one hand-made top survivor name tracker
entries that do not exist at 16. Top mutant 19, applied again by hand at 16,
is still caught by ``spec``. The partition was not synthesized again at 16,
so its size is still the first synthesis's 49,176 cells on earlier RTL.
