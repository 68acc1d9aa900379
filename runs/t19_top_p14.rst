Run t19: the top on p14's routed views (stopped)
================================================

Run t19 took the top through placement and the tree on commit 1c5903f, whose
top RTL is that of b32ed6e (P1 decides the pop from its own registers), on
views of partition p14's final layout before the input-port hold repair of
p14b. It was stopped in the global-route stage. Run t19e is the same RTL on
views of p14 written after its tree (``FLOW_VIEW_SOURCE=8_cts``), with the
virtual PHY clocks at the older latency; it was stopped in the same stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - t18e (ebf7574, p13's tree views)
     - t19e (b32ed6e, p14's tree views)
     - t19 (1c5903f, p14's final views)
   * - die
     - 535.52 x 309.42 um
     - 533.79 x 309.15 um
     - 533.79 x 309.15 um (165,021 um2)
   * - placed, func SS, ideal clocks
     - not recorded
     - -174.9 ps (``u_pipe.above_q`` from the request pins), 81,513 cells
     - -969.5 ps (column 3's write-buffer flags), 87,147 cells
   * - tree: pads added in three balancing rounds (core_clk)
     - 1,294, 732, 590 (spread 45.7 ps left)
     - 3,407, 1,211, 1,044 (86.2 ps left)
     - 4,143, 1,505, 1,412 (143.4 ps left)
   * - tree: hold buffers, setup after the stage's repair
     - 15,551
     - 10,720, -559.5 ps
     - 7,765, -967.5 ps
   * - clock nets in the global router
     - 4,889
     - 9,920
     - 12,455
   * - global routes
     - 24 minutes for the stage, 11 extra iterations
     - stopped in extra iteration 12
     - stopped in extra iteration 11 after 77 minutes

The port's skid register, the worst path of t18e on the global routes, is
not among the five worst ``core_clk`` endpoints of t19e after placement. It
has not been judged on the global routes.

Two things went wrong and neither cause is known yet. First, both t19 runs
needed two to three times the balancing pads of t18e, and every pad chain
is a clock net with its wider routing rule, which is why each of the global
router's overflow iterations took 5 to 20 minutes on one thread. Second,
t19's placement pulled column 3's write-buffer flag logic apart: its worst
path, ``used_q[3]`` to ``used_q[62]`` inside one buffer, ran through 1.8 ns
of gates and wire buffers after the tree, with the launch clock 224 ps after
the capture clock:

.. code-block:: text

   Startpoint: g_column[3].u_write_buffer.used_q[3]$_SDFF_PP0_
   Endpoint: g_column[3].u_write_buffer.used_q[62]$_SDFF_PP0_
                        873.61  873.61   clock network delay (propagated)
                               2678.27   data arrival time
                        650.01 1650.01   clock network delay (propagated)
                               -1072.79   slack (VIOLATED)

t19e and t19 differ only in the views and in 6 ps of PHY clock latency.
Two more placements of the same synthesized netlist were made to tell them
apart:

.. list-table::
   :header-rows: 1

   * - Placement
     - Views
     - PHY clock latency at SS
     - Placed, func SS
   * - t19e
     - p14's tree database
     - 350 ps
     - -174.9 ps, ``u_pipe.above_q``
   * - trial B
     - p14's tree database
     - 356 ps
     - -174.9 ps, ``u_pipe.above_q``
   * - trial A
     - p14b's final database
     - 350 ps
     - -199.0 ps, ``u_port.head_q``
   * - t19
     - p14's final database
     - 356 ps
     - -969.5 ps, column 3's write-buffer flags

The latency alone changes nothing, and the final views of p14b give a
placement like t19e's. t19's is an outlier of the timing-driven placement
on nearly the same inputs, so its write-buffer figure says more about the
placer's sensitivity than about the RTL. Trial A's worst path is the pop
decision again, now from ``req_ready_seen[2]``, the register of channel 2's
request-FIFO ready, through about 300 ps of wire into P1, and from the pop
through a 16-load buffer into the head's load enables:

.. code-block:: text

   Startpoint: req_ready_seen[2]$_SDFF_PP0_
   Endpoint: u_port.head_q[52]$_DFFE_PP_
        1   14.49   66.17  243.63 ^ wire32057/Y (BUFx12_ASAP7_75t_R)
        1   14.78   71.35  314.98 ^ wire32056/Y (BUFx12_ASAP7_75t_R)
       16   50.14   34.05  952.58 v place9160/Y (BUFx10_ASAP7_75t_SL)
        1    5.70  168.39 1120.97 ^ _87333_/Y (AOI21x1_ASAP7_75t_L)
                       -198.99   slack (VIOLATED)

Trial A was taken on through the tree, where it needed as many pads as
t19e (2,841 tree buffers on 806 nets and 3,243, 1,214 and 925 pads, against
1,447 on 514 nets and 1,294, 732 and 590 pads in t18e). Its placement
spreads the loads of each regional gate over a wider box than t18e's did,
with the same number of loads (from the placed databases):

.. list-table::
   :header-rows: 1

   * - Gate
     - Loads
     - t18e
     - trial A
   * - ``u_gate_column1.gate``
     - 903
     - 133.1 x 133.4 um
     - 289.2 x 151.7 um
   * - ``u_gate_column2.gate``
     - 903
     - 273.0 x 148.8 um
     - 355.2 x 150.7 um
   * - ``u_gate_port2.gate``
     - 490
     - 352.2 x 132.3 um
     - 491.4 x 141.5 um
   * - ``u_gate_config.gate``
     - 91
     - 41.1 x 48.6 um
     - 136.6 x 142.3 um

Wider boxes need longer trees, the likely cause of the extra buffers and
pads, though no run has tested that. Two more placements on p14b's final
views and the same flow scripts found what spreads them. With the top RTL
of ebf7574 (t18e's) and of a6af09c (the DRS arbiter's select with the
poison folded in), the boxes are t18e's again. With b32ed6e, which lets P1
decide the pop from opcode and channel registers of its own, loaded from
the request pins and the skid, they are wide:

.. list-table::
   :header-rows: 1

   * - Top RTL
     - Placed, func SS
     - Cells placed
     - ``u_gate_column1.gate`` loads
     - ``u_gate_config.gate`` loads
   * - ebf7574
     - -130.1 ps
     - 74,391
     - 135.3 x 133.9 um
     - 44.2 x 49.1 um
   * - a6af09c
     - -108.3 ps (``u_port.head_q``)
     - 74,444
     - 134.7 x 133.9 um
     - 42.1 x 46.7 um
   * - b32ed6e (trial A)
     - -199.0 ps (``u_port.head_q``)
     - 81,539
     - 289.2 x 151.7 um
     - 136.6 x 142.3 um

Synthesis gave the same area within 3 um2 either way, so the difference
comes from placement, whose timing-driven passes added some 7,000 buffers
more with the change. The change was taken out of main (the top RTL is that
of a6af09c again), and its proof and check with it. How it spreads the
columns was not found.

These are ideal-clock figures after placement, where t18e's port paths read
about -200 ps on the global routes too. Not run: the global routes of any
of these placements, detailed routing, the repair stage, signoff and the own
checks.

Run t20e: main's top on p14b
----------------------------

The placement on a6af09c's top RTL and p14b's final views (with the
constraints of a6af09c, whose PHY clock latency is 6 ps below main's) was
taken on through the tree and the global routes as run t20e. Its tree is
t18e's again: 1,447 tree buffers on 514 nets, 1,511, 726 and 566 pads,
15,607 hold buffers, -146.6 ps setup and -140.6 ps hold after the tree's
repair. The global routes had no overflow after 11 extra iterations (9
minutes of routing, 27 for the stage), and read -207.9 ps before the
stage's repair and -279.3 ps after it, hold -134.7 ps. The worst path is the
port head's pop, as in t18e, from ``u_port.head_q[18]`` through P1 to the
head's load enables (t18e: -200.5 ps to the skid). The DFI outputs miss by
up to 16.6 ps (t18e: 37.9 ps). Not run: detailed routing, the repair stage,
signoff and the own checks.

