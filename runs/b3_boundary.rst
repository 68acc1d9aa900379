Run b3: the registered partition boundary
=========================================

Every failing setup path of the routed top in runs t8 and t9 (-546.0 and
-649.0 ps at SS) started at a partition's ``req_ready`` or ``xlt_ready``,
about 810 ps after the partition's ``core_clk`` pin, and ran through the
request pipeline's advance to the enables of clock gates from synthesis.
The RTL change of commit f50887b moves every partition output onto a flop
beside its pin and every input into a flop near its pin, and the top now
uses only its own registered copies of the partition's outputs (interface
specification, Channel partition boundary). The choice between a ready that
keeps room for transfers in flight and a credit count was reviewed before the
RTL was written (review table, B-1 to B-9).

.. code-block:: text

   run t8, signoff timing/func/SS/setup.rpt
   Startpoint: u_ch3 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: _76909__clone3
                       0.0085    0.0004    0.2949 ^ u_ch3/core_clk (mc_channel)
        1    3.0980    0.0230    0.8169    1.1118 v u_ch3/xlt_ready (mc_channel)
                                           2.0051   data arrival time
                                           1.4591   data required time
                                          -0.5460   slack (VIOLATED)

Bench and proof
---------------

The bench at ``TRACKER_DEPTH`` 32, on the new RTL (``signoff run
signoff/trachyte_mc.toml --only lock,design,bench -j 4``):

.. code-block:: text

   PASS  bench        19 of 19 items passed, 469 s
   figures: bench_drs_bytes_per_cycle=61.66 bench_write_bytes_per_cycle=63.94

Both figures are those of the frozen RTL. The workload is limited by the
DRAM timing and refresh, and the write stream by the port, so the added
cycle in each crossing does not show in either. The partition's new
assertions (no transfer into a full FIFO, no input register holding a word
while the core-side gate is closed) and the top's (no read or completion at a
closed column gate) held in every run.

The crossing FIFO proof (``make formal``, abc pdr) gains one property: while
the write side is open, its count of entries in use is never below the true
count and never above the depth, which is what the registered ready relies
on. It passes in 7 min 44 s with the other properties. On a copy of the RTL
whose count skips the Gray-to-binary conversion of the synchronised read
pointer, the proof fails on that property:

.. code-block:: text

   summary: failed assertion mc_cdc_fifo_props._witness_.check_372 at mc_cdc_fifo_props.sv:174.7-174.53 step 57
   DONE (FAIL, rc=2)

Not run yet on the new RTL: the runs that the review asks for (each reset in
every cycle of the ready loop, a channel held in reset under traffic, the
write stream with ``ch_clk`` 200 ppm off, the translation latency assertion),
the mutants and the gate-level simulation.
