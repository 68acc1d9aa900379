Run b5: seven repairs to the RTL and constraints
================================================

Simulation of the RTL of commit bb05668 at ``TRACKER_DEPTH`` 16 and 48 and a
reading of the constraints and waivers found six faults in the RTL and one
in the shift constraints. Each repair below has a test that was run on the
RTL before the repair and failed, and passes after it at both depths. The
bench had to stay at twelve runs, so the new sequences sit at the end of
existing runs (``doc/testbench.rst``). Each was also run with only its own
repair undone in a copy of the final tree, and failed there too.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Fault
     - Cause
     - Repair
     - Test, and its line before the repair
   * - A range base written under traffic gave a request the hit of the old
       range and the offset of the new one (a MemWr landed on another
       address's line)
     - P1's compare register held the compare against the range copies of
       the previous edge, while the decode took the other fields from the
       copies of the current one
     - A decode-set register loads from the same copies on the same edge as
       the compare register (92 flops), so each request is decoded under one
       range set. The proof of the head decode now covers the whole decode
       (k-induction, about 35 s).
     - ``errors`` ends with RANGE_BASE(1) and RANGE_CTRL(1) rewritten under a
       request a cycle: ``RD at ch1 bg4 ba0 row 0640 col 20 matches no
       outstanding MemRd`` (old decode row 0xA40, new one unmapped)
   * - A read could wait in its read-return line for as long as the read
       stream lasted
     - The buffer read the lowest complete line first, and the free pool
       hands out the lowest free line, so low lines recycled
     - The search goes round the buffer from the line after the last one
       read, still ending in the registered candidate
     - ``backpressure`` ends with two streams (DRS ready 60% and 100%) that
       allow at most 68 DRS of the channel after a read's data returned:
       ``69 DRS of channel 3 sent since its data returned, and still none
       for it``
   * - The DRS figure fell to 52.9 bytes a cycle at a PHY read latency of 24
     - 16 half-line credits cover a credit loop of about 34 cycles
     - The read-data crossing is 32 deep (``RD_FIFO_DEPTH``), and the
       specification states 60 bytes a cycle up to a read latency of 48
     - ``workload`` runs its responder at 48 and fails below 60: ``read
       stream at a PHY read latency of 48 delivers 31.93 DRS bytes per
       cycle, under 60``
   * - WRLAT 0 or 1 drove the write data 256 cycles late
     - The due cycle WR + WRLAT - 1 was compared only from the next cycle
     - The lower half waits in the output register; WRLAT 1 takes its enable
       from the command register, WRLAT 0 decodes it there, and only WRLAT 2
       and above use the due queue
     - ``config`` ends with WRLAT 1, 0, 2, 128 and 255: ``ch0: no write
       data WRLAT after the WR at ch0 bg2 ba1 row 00c8 col 0``
   * - With tRCD above tRAS two requests to one bank activated and
       precharged their rows for ever
     - A younger request's PRE was offered once tRAS allowed, while tRCD
       still held the older request's column command
     - A PRE also waits for the bank's tRCD, so the column command and the
       PRE become ready together and the column command wins
     - ``config`` then runs (tRCD, tRAS) of (33, 32), (40, 32), (64, 32),
       (32, 32), (24, 8) and (130, 5): ``traffic did not drain in 3000
       cycles``
   * - Decodes of the two-bit channel state went into a synchroniser
     - ``state == RUN`` and ``state == CONFIG`` fed ``u_state_sync``, and
       DRAIN to LINK changed both bits
     - The states are Gray coded, a reset in RUN passes through DRAIN, and
       the state bits themselves cross; the waiver names a true reason
     - ``make check-sync-inputs`` (every first stage of a synchroniser takes
       its D from a register or a pin): ``u_reset.u_state_sync.stage1_q[2]
       (D) takes u_dfi_port.run from $eq ... not from a register or a
       port``. A bench assertion that no edge changes both state bits failed
       on the old encoding in all twelve runs.
   * - Shift timing checked about a tenth of the flops
     - ``set_case_analysis 1`` on ``scan_en`` held SE of every ICG at 1, and
       OpenSTA then passes no clock edge through the gate
     - The shift constraints hold SE of the scan flops at 1 and time
       ``scan_en`` as an input
     - On the placed partition with the new crossing depth, 17,689 of
       18,281 scan flops had no check on SI with the old constraints (slack
       INF), none with the new ones. Flat timing now fails when a flop's data
       pin has no setup or hold check.

While the new sequences were folded into the twelve runs, the bench's
refresh check was found to take the smaller of the old and new tREFIsb for
400 ns after a timing load, which made it expect a REFsb that the channel
correctly scheduled from the value in force. The check now takes the larger
value in that window.

Results after the repairs
-------------------------

.. code-block:: text

   signoff run signoff/trachyte_mc.toml --only lock,design,bench -j 3 (depth 16)
   PASS  bench        19 of 19 items passed
   figures: bench_drs_bytes_per_cycle=61.31

.. list-table::
   :header-rows: 1

   * - PHY read latency (channel cycles)
     - 12
     - 24
     - 48
     - 52
   * - DRS bytes a cycle, crossing 16 deep
     - 61.32
     - 52.94
     - 31.93
     - not run
   * - DRS bytes a cycle, crossing 32 deep
     - 61.32
     - 61.32
     - 61.31
     - 59.30

At ``TRACKER_DEPTH`` 48 the twelve runs pass and the workload gives 62.86
bytes a cycle. The twelve runs took 24.5 s of simulation at depth 16 and
40.1 s at depth 48 on a loaded machine, against the 40 s that signoff asks
for in all.

Not checked here: mutants and coverage of the new draw (see the run table),
gate-level simulation, and the refresh check's four-tREFIsb deadline while
``config`` loads new timing every 1,100 to 2,200 cycles, since every load
restarts it. A RANGE_SIZE rewritten under traffic is not tested.
