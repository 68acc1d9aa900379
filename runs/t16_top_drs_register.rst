Run t16: the top early, on the two-entry DRS pin register
=========================================================

Run t16 places the top on commit 2b7d81a, whose port holds its DRS pin
register as two entries that load only while empty, against views of the
partition of run p12 written from p12's global-route database with
parasitics estimated from placement (``FLOW_VIEW_SOURCE=9_groute`` in
``flow/abstract.tcl``). Like t16e it is an estimate: the views are not those
of the routed partition, and the abstract of a database without signal
routes blocks fewer layers than the routed one, so the run was carried to
global routing only and then stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - t16e (mended relay, one-entry pin register)
     - t16
   * - cells synthesized
     - not recorded
     - 57,782 (390 gates from synthesis)
   * - placed, func, SS, ideal clocks
     - -174.9 ps (DFI input budget), core_clk group -50.1 ps
     - -80.0 ps (DFI input budget, ``dfi_rddata_valid``), core_clk group
       -63.2 ps (a write-buffer SRAM's ``wd_in`` from the port's write data
       register), then ``s2m_drs_data`` at -27.8 ps
   * - placed, shift
     - +352.3 ps
     - +335.6 ps
   * - after the tree, SS alone (sta on ``8_cts.odb``)
     - -232.3 ps (-285.4 ps at the DRS register's gates from
       ``s2m_drs_ready``)
     - -170.3 ps setup, -47.9 ps hold
   * - hold buffers at the tree
     - 14,047
     - 13,820 (the flow's SS and FF session: -202.8 to -153.1 ps)
   * - global routes, before and after repair (SS and FF session)
     - not run
     - -380.2 and -146.0 ps setup, -140.4 and -147.7 ps hold, no overflow

``s2m_drs_ready`` no longer reaches a gate's enable. Placed with ideal
clocks, the output ``s2m_drs_data[433]`` missed by 27.8 ps: one register,
``drs_out_q``, selected the 529 output multiplexers across the port band
through five buffers in 444 ps. Commit e748690 gives each 64-bit half
section its own copy of that pointer.

After the tree the worst endpoints were the enables of clock gates that the
tree stage had moved beside their leaves, whose enable nets were left with
slews of 1,345 to 1,837 ps (for example ``_52259__clone36/ENA`` from a read
buffer's ``stage_poison_q``, -170.3 ps, with an enable setup of 259.6 ps).
The tree stage repairs hold and setup but not slew; the global-route stage's
``repair_design`` mended 604 slew and 12 capacitance pins, which took setup
from -380.2 to -147.0 ps before its timing repair:

.. code-block:: text

   [INFO RSZ-0034] Found 604 slew violations.
   [INFO RSZ-0036] Found 12 capacitance violations.
   [INFO RSZ-0038] Inserted 977 buffers in 572 nets.
       0* | ... | -147.007 | ... | u_pipe.below_q\[2\]$_DFF_P_/D
    final | ... | -109.059 | ... | u_pipe.below_q\[2\]$_DFF_P_/D

The stage's report then reads -146.0 ps at SS, at the relay's data register
from the poison queue's read pointer through the arbiter's grant, which
fans out to the 2,048 data multiplexers of the four channels and crosses the
die (about 1,000 ps of data): the grant depends on registers only, but the
multiplexer spans the columns. P1's range compare (``u_pipe.below_q``) and
the write-buffer SRAMs' data inputs follow.

The tree's core_clk gates came out within 331.0 to 348.1 ps at their trunk
ends and their leaves within 575.5 to 681.3 ps (``cts_latency.txt``); the
partitions' ``core_clk`` pins at 301.4 to 313.2 ps.

Not run on t16: detailed routing, the repair stage, signoff.
