Run s1: four-state reset and scan shift simulations
==================================================

The first runs of ``make sim-four-state`` and ``make sim-scan-LEVEL``, on the
RTL of commit 7aec977 and on the placed databases of runs p3 and t2
(``SCAN_DB_LEVEL`` pointed at them). The partition passes both
simulations. The top fails the four-state check on its AXI4-Lite port and
the scan shift of its ``cfg_clk`` chain.

Four-state reset
----------------

.. code-block:: text

   four-state: zero     axil_awready                  1       31       31 4.000
   four-state: zero     axil_wready                   1       31       31 4.000
   four-state: zero     axil_arready                  1       31       31 4.000
   four-state: known    axil_awready                  1      999        3 35.000
   four-state: known    axil_wready                   1      999        3 35.000
   four-state: known    axil_bvalid                   1      999        3 35.000
   four-state: known    axil_arready                  1      999        3 35.000
   four-state: known    axil_rvalid                   1      999        3 35.000
   FOUR-STATE FAIL (8 of 99 rows)

The core reset was low from 2.237 to 34.237 ns. The three AXI4-Lite readies
are unknown at every sample of the reset, and the readies and both valids
stay unknown for three ``core_clk`` cycles after the release. Every other
row of the top, and all 39 rows of the partition, pass. The partition raises
``ch_up`` and ``req_ready`` 18 cycles after the core release. The RTL of
commit bdaba1b gives the same rows.

The cause is that ``cfg_clk`` does not run while the core reset is asserted.
The divider holds ``cfg_clk_q`` at 0 while ``core_reset_q`` is 1, but
``mc_axil_slave`` resets its handshake registers synchronously on
``config_clk``. From power-up they therefore keep their unknown value through
the whole reset. The enable of the gate ``u_gate_config`` comes from a
``cfg_clk`` register as well, so the first ``cfg_clk`` edge after the release
is itself unknown at ``config_clk``. In this simulation the registers clear on
that edge, because Icarus counts a 0 to X change as a rising edge. In silicon
they may clear only on the second edge. The first edge is the one at which a
master aligned to ``cfg_phase`` first samples the port (37.5 ns here), so it
can see a write or read address taken, or a response, that never happened.
After a later core reset the same registers keep the value they had when the
reset came, for example a pending ``bvalid``. The RTL is not changed on this
branch. Either ``cfg_clk`` keeps running in reset, or the handshake outputs
and the gate enable are forced while ``cfg_reset`` is 1.

Scan shift
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
     - Result
   * - ``mc_channel``
     - 0
     - ``core_clk``
     - 5,300
     - pass
   * - ``mc_channel``
     - 1
     - ``ch_clk``
     - 10,214
     - pass
   * - ``trachyte_mc``
     - 0
     - ``core_clk``
     - 10,568
     - pass
   * - ``trachyte_mc``
     - 1
     - ``cfg_clk``
     - 612
     - FAIL, ``scan_out[1]`` unknown
   * - ``trachyte_mc``
     - 2, 4, 6, 8
     - ``core_clk``
     - 5,300 each
     - pass
   * - ``trachyte_mc``
     - 3, 5, 7, 9
     - ``ch0_clk`` to ``ch3_clk``
     - 10,214 each
     - pass

Every passing chain returned its pattern (for example ``29 ones, 14 rises,
14 falls`` on partition chain 0) after exactly its listed length, with no
wrong bit. The partitions' chains pass through the top as well. The top's
``cfg_clk`` chain fails:

.. code-block:: text

   scan: chain 1 bit 0 after 612 shifts: scan_out x, expected 0
   scan: chain 1, clock 0 / 2, 612 flops: 64 bits out (0 ones, 0 rises, 0 falls), 65 wrong: FAIL

The divider register ``u_cfg_divider.core_reset_q`` is swapped to an SDFH
and stitched into chain 0, because ``flow/scan.tcl`` leaves out only
``cfg_clk_q`` of the divider. In shift mode it holds scan data instead of the
reset, and the divider computes ``cfg_clk_q <= ~core_reset_q & ~cfg_clk_q``.
``cfg_clk_q`` has no reset of its own, so it stays unknown until a 1 of the
shifted data reaches ``core_reset_q`` (flop 4,949 of chain 0 in the later
top), and after that ``cfg_clk`` stops whenever a 1 passes through. The
``cfg_clk`` flops therefore never take a known value. The fix belongs to the
scan stage, which should leave ``core_reset_q`` out as well. We did not
change it on this branch. A run of the later top with the output of that
flop forced to follow ``core_reset_sync``, as it would off the chain, gave
680 ``cfg_clk`` edges and passed chain 1:

.. code-block:: text

   scan: chain 1, clock 0 / 2, 612 flops: 65 bits out (28 ones, 15 rises, 15 falls), 0 wrong: pass

All chains have an even number of flops, so none returns the pattern
inverted. Note that the implementation flow document says that QN follows
SI. The model and the Liberty ``next_state`` of ``SDFHx1`` both store the
inverse of SI, so each flop inverts, and a chain of odd length would invert
end to end.

The partition simulation took 14 minutes of CPU and the top 63 minutes,
far above the few minutes we aim for. Icarus evaluates the user-defined
primitives of every ``SDFH`` model at both edges of every cycle, about 5 us a
flop and cycle, and a chain of 10,214 flops needs 10,278 shifts. A run per
clock domain would cut the wall time of the top by about half at the same
CPU time, and a compiled simulator would be needed to go further. Verilator
5.046 accepts the cell models, but its build of the partition netlist had
not finished after half an hour and was stopped.

Later placement
---------------

Both levels were placed again from newer RTL while these runs were going
(partition database of 05:35, top database of 06:15). The partition's chains
keep their lengths and pass again, with the final form of ``sim/scan_tb.v``
(12 minutes of CPU). The top's chain 0 grew to 12,708 flops. It passes with
every partition chain, and chain 1 fails as before (73 minutes of CPU):

.. code-block:: text

   scan: chain 1, clock 0 / 2, 612 flops: 65 bits out (0 ones, 0 rises, 0 falls), 65 wrong: FAIL
   scan: chain 0, clock 0 / 1, 12708 flops: 65 bits out (29 ones, 14 rises, 14 falls), 0 wrong: pass
   SCAN FAIL

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result
   * - ``sim-four-state``
     - ``SIM_RTL_REPLACE=tests/cases/four_state/mc_dfi_port.v``, with
       ``write_count`` left out of the reset
     - FAIL at both levels, ``dfi_wrdata_en`` unknown from the first sample
       after release (999 of 1,002 samples in the partition)
   * - ``sim-scan-mc_channel``
     - the placed partition with the SI pin of flop 5,108 of chain 1 open,
       written by ``tests/cases/scan/cut_link.tcl``
     - FAIL, ``scan_out[1]`` unknown at all 65 compared bits, chain 0 passes
   * - ``sim-scan-mc_channel``
     - ``SCAN_DB_mc_channel=build/mc_channel/10_final.odb``, which does not
       exist yet
     - make stops with ``No rule to make target``

The cut-link case is run with::

    CASE_DB=build/mc_channel/7_place.odb CASE_OUT=build/sim/cases/cut_link \
        openroad -no_init -exit tests/cases/scan/cut_link.tcl
    make sim-scan-mc_channel SIM_BUILD=build/sim/cases/cut_link/sim \
        SCAN_DB_mc_channel=build/sim/cases/cut_link/7_place.odb

Two other unreset registers were tried before ``write_count`` and both
passed. With the ``state`` register of ``mc_channel_reset`` left out of the
reset, the unknown state falls into the ``default`` branch, which returns it
to ``LINK``. With the bank index of ``mc_refresh`` left out, the refresh
sequence stops for good, but every port stays known. Both show that the RTL
four-state check is optimistic.

After the fixes
---------------

Both faults that these runs found were fixed afterwards. Commit 01d6054
holds the AXI4-Lite handshakes at 0 from the synchronised reset and opens
the configuration gate while ``cfg_reset`` is set, and ``make
sim-four-state`` then passed at both levels (99 checks at the top, 39 in
the partition). Commit af38d46 takes the divider's reset register off the
scan chains. The scan simulation of the top then passed on every chain on
the placement of the top in run t3 (RTL of commit 2df18bc, partition chains
from the clock tree database of run p4), 65 bits out of each, chain 1 with
612 flops included:

.. code-block:: text

   scan: chain 1, clock 0 / 2, 612 flops: 65 bits out (28 ones, 15 rises, 15 falls), 0 wrong: pass
   scan: chain 0, clock 0 / 1, 12707 flops: 65 bits out (36 ones, 14 rises, 14 falls), 0 wrong: pass
   SCAN PASS

That run took about an hour and a half of Icarus on a shared machine.

Not checked
-----------

- The four-state run covers one sequence, every reset from power-up at its
  minimum length, with quiet ports. Each reset alone, resets in mid-traffic
  and unknown data inputs are left to the bench or not run.
- The scan simulations use zero delays on the placed netlists, before the
  clock tree and hold repair, so they show connection, order and polarity,
  not timing.
- Icarus reports ``sorry: ifnone with an edge-sensitive path is not
  supported`` three times for the model of ``DFFASRHQNx1`` (the reset
  synchronisers). Specify blocks are not used in these runs.
