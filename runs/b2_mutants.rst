Run b2: mutant survivors and coverage
=====================================

The last mutant run of the top caught 17 of the 30 mutants drawn over all
modules, against a bar of 26 (85%). Its control set passed with 18 of 20. The
RTL has not changed since commit e11cedb, and neither has the draw, so we
answered the survivors with bench changes only and ran the same 50 mutants
again. Each survivor was first tried on its own, against the mutated netlist
of that run, with the runs that were meant to catch it.

Most survivors came from cases that the bench never made. Range 3 was never
programmed for 2 ways, no write stream met a full NDR queue through range 3, no channel was reset after its 56th
read-return line had been used, and ``SPEC_DROP_COUNT`` only had an upper
bound. A lone MemSpecRd never let a column gate close while it held a slot,
the AXI4-Lite master kept its write data steady after the handshake, and the
open-row latency was only timed long after the previous read's DRAM gaps had
run out. The row-hit pass limit was the weakest case. With the bank idle, the
waiting MemRd simply closed the row before any hit arrived, so it was passed
0 times, and the 16-pass limit was never reached.

.. list-table::
   :header-rows: 1
   :widths: 8 34 18 40

   * - Mutant
     - Change
     - Run that fails
     - First message
   * - 2
     - line 55 of column 3's read buffer never leaves ``open_q``
     - ``reset_channel``
     - ``DRS with tag e37f that no outstanding MemRd holds``
   * - 3
     - range 3 lets a MemWr past a full NDR queue
     - ``backpressure``
     - ``NDR for tag 33ee overtakes MemWr tag 6d0e``
   * - 4
     - range 3 squeezes a 2-way offset as 4-way
     - ``mixed``
     - ``RD at ch2 bg6 ba1 row c800 col 7 matches no outstanding MemRd``
   * - 5
     - AXI4-Lite write data captured when ``w_take`` is low
     - ``config``
     - ``register 018 reads 001b03a4, expected 00020a52``
   * - 6
     - entry 1 of channel 1 counts passes to other banks
     - ``order``
     - ``40 younger row hits passed the MemRd to a closed row of ch1``
   * - 10
     - tCCD_L of channel 3 gains 64 on every other cycle
     - ``order``
     - ``RD ... to an open row of an idle channel took 17.043 ns``
   * - 14
     - column 0's slot pool reports idle while it holds slots
     - ``spec``
     - ``traffic did not drain in 20000 cycles (157 queued)``
   * - 29
     - ``SPEC_DROP_COUNT`` never counts
     - ``spec``
     - ``SPEC_DROP_COUNT rose by 0 for 8 MemSpecRd to ch0 with every slot
       held``

For the pass limit the bench now counts, for each waiting MemRd, only the
column commands of younger requests to its bank, and the stream of row hits
starts one to four requests ahead of the waiting MemRd, so its RD to PRE gap
keeps the row open. The runs that do these things are listed in the
testbench document, section "Runs".

Five survivors of the main set and two of the control set change nothing
that the ports show. The reasons are in the testbench document, section
"Mutants and coverage". We found no RTL bug.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - mutants, all modules
     - 17 of 30 (56.7%)
     - 25 of 30 (83.3%)
   * - mutants, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - line coverage
     - 99.66% (1,189 of 1,193)
     - 99.83% (1,191 of 1,193)
   * - branch coverage
     - 99.68% (624 of 626)
     - 99.84% (625 of 626)
   * - simulated time, twelve runs
     - 141 us
     - 187 us
   * - bench runs, sum of wall times (``bench`` check)
     - 20.2 s
     - 27.2 s
   * - mutant check
     - 1,388 s at -j 6
     - 1,658 s at -j 4
   * - coverage check
     - 451 s at -j 4
     - 854 s at -j 4

The coverage figures come from ``make coverage-trachyte_mc``, before on
commit 7aec977 and after on 84579e1. The same check on 50c8b8b gives the same
figures in 600 s. Coverage was already above the bar of
90% before these changes. The double core reset in
``reset_all`` reached the last branch of ``mc_channel_reset.v`` (a core reset
while a channel waits in its configuration state). Line 234 of
``mc_tracker.v`` stays uncovered.

The final mutant run (commit 921fe45, ``signoff run signoff/trachyte_mc.toml
--only lock,mutants -j 4``) reports:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1658 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

It still misses the bar by one mutant. The five survivors of the main set
(12, 21, 24, 27, 28) are all among those that no port can show, and we know
of no honest test that would catch another. An earlier run on commit 84579e1
caught 23, because mutant 6 was not yet caught and mutant 10 is caught only
when the first of two prompt reads loads the long gap, which six rounds per
channel now make likely (it was caught with four of five seeds).

Of the 1,658 s, about 3 minutes went to reading and mutating the RTL, 8.5
minutes to building the mutated bench, and 16 minutes to the mutant runs and
proofs, on a machine shared with other jobs. The bench check took 528 s at
each level (8.5 minutes of it the build) and the coverage check 854 s, both
at -j 4 beside other runs. With mutants and coverage beside the flow, a CI
run will therefore still take longer than its aim of 20 minutes. Two changes
shorten the mutant run without weakening it, and both are in this change:
the watchdogs now stop a hung run at about twice its normal
length (they were at 40,000 to 70,000 cycles, so the eight hung mutants of
the final run each saved up to 30,000 cycles of netlist simulation), and each
survivor that is answered no longer runs all twelve runs. The build of the
mutated bench and the proofs are the sign-off tool's own. The extra cases
make the twelve runs 33% longer in simulated time, which every survivor pays
in full.

Not checked: the survivors listed as changing nothing are argued, not
proved, because signoff's proof does not finish on this design.
