# Trachyte-MC

Trachyte-MC is the speculative-read memory controller of a CXL Type 3
expander, built in ASAP7 at a 1.0 GHz core clock. It takes CXL.mem requests
(MemRd, MemWr, MemSpecRd) on its north edge, maps them through four HDM
decoder ranges onto four 32-bit DDR5-8000 subchannels, and drives each
subchannel's PHY through a DFI port on its south edge. A 2,048-entry remap
table moves retired or migrated 4 KB pages to spares. Every request is sent
to its channel before its remap lookup ends, so the row can open early, and
the channel's tracker replays the request if the translation disagrees.

The top level `trachyte_mc` holds 24 SRAMs (the remap table and the
per-channel write and read-return buffers) and four copies of the channel
partition `mc_channel`, which is hardened once.

![Final top level, run t15: partitions on the south edge, buffer columns and the remap block above them, under the M8 and M9 supply mesh](runs/trachyte_mc_route.png)

## Release state

Release 1.0 (`runs/release_1.0.rst`) is the partition of run p10 and the
top of run t13 on commit 3bc42f7. Its partition is signed off (SIGNOFF PASS,
27 checks, on 5a7728f and 3cfa3af); its top is not: the release run ends in
SIGNOFF FAIL with 23 checks passing, on slack (setup -555.4 ps at SS),
clocks (port skew 101.6 ps), electrical (352 slew pins) and record.

Main has changed since, and every change to the RTL came with a test that
failed before it (`runs/b5_repairs.rst`, `runs/b6_repairs.rst`), at tracker
depths 16 and 48. Among them are the two serious faults of the top: the
read-return buffer now starts its search above the last line that it picked,
and in the bench's read streams at most 65 DRS of a channel pass a returned
read (the interface bounds the wait at 68 DRS), and P1 loads a decode-set register at the same edge
and from the same range copies as its compare register, so a request in
flight during a range write takes either the old or the new decode
(`formal/mc_head_decode.sby` covers the whole decode). The shift
constraints put the case on the scan flops' SE pins, so every scan flop has
a shift setup and hold check.

The partition on main's RTL is signed off: run p14e
(`runs/p14e_partition_rebuild.rst`), `mc_channel` rebuilt from main's files
(7a46add) on a new machine, came out as the earlier builds p14d and p14c
to every reported figure and ends its whole signoff run in SIGNOFF PASS (26
checks; setup +3.5 ps at SS, hold +5.0 ps at FF, shift setup +114.5 ps, 26
of 30 mutants).

The top has not yet been laid out to the end on main's RTL and partition.
`make signoff` from a clean checkout of d4f272a stopped in the top's
repair stage, whose detailed route stopped on pins without an access point
(DRT-1231). Two mends are on main since: the floorplan keeps every SRAM's
pins off the global router's gcell lines, one of which ran 4 nm inside the
pins of column 0's upper SRAMs where every earlier stop lay, and the top's
repair stage routes every signal net again, as the first detailed route
does, in place of the changed nets alone. Neither has yet been through a
top's repair stage.

Run t25 (`runs/t25_top_eco_reroute.rst`; main's RTL on partition p14e,
flow of 7a46add) is placed, treed and routed on t24's die of 533.79 x
309.15 um (165,021 um2): no overflow on its global routes, setup -99.8 ps
and hold -82.7 ps after that stage's repair, 15 violations after its
detailed route. Its repair stage reached +5.0 ps of setup and hold in its
own view (4,922 cells added), but its route of the changed nets, every SRAM
net among them, stopped twice in its third pass on scan flops' pins
without access; its route of every signal net began at 14:02, passed
its first three passes without a stop (46,787, 8,471 and 6,671
violations) and could not end within the session. Run t26 (`runs/t26_top_gcell_clear.rst`;
files of 21087a9) has the mended floorplan (0 of 24 SRAMs with a gcell line
through their pins, against 6 in t25) and reached the global route: setup
-31.8 ps after the tree and -84.4 ps on the global routes after repair,
no overflow. The last top laid out to the end is t15 (RTL of c7f9f02,
flow of 574e341, on partition p10): setup -262.1 ps at SS in signoff's
slack check. The last with a whole signoff run is t13 (3bc42f7, release
1.0). Neither carries the current RTL, shift constraints, partition or
flow, so on a final layout the two faults, the die-area goal and the top's
shift timing are still open.

The flow needs no ECO script or metal patch beyond its own stages.

CI (`.ci/run`) passed on a clean clone of 9add285 in 39 minutes, beside the
top's repair stage (7a46add: 21 minutes). The top's mutants stay at 24 of 30 (an open row).
Later commits change documents, records, pictures and `signoff/pending`
only.

## Targets and measured results

Each run has a record in `runs/` and a row in `runs/README.rst`. Partition
figures are of run p14e (main's partition RTL and flow files, commit
7a46add) and its whole signoff run (SIGNOFF PASS); p14d's and p14c's were
the same.
Top figures are of runs t26 (main's RTL on p14e, files of 21087a9, to the
global route) and t25 (flow of 7a46add, to its detailed route) up to the
stage that each row names; final top figures are of t15 (RTL of c7f9f02, flow of
574e341, on partition p10; signoff's slack, clocks and electrical checks
only) and t13 (3bc42f7, release 1.0, the last whole signoff run of a top).
Both predate the read-return and decode-set repairs, the current shift
constraints and the current partition.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| DRS throughput, workload | at least 60 bytes a cycle | 63.07 at a PHY read latency of 48 channel cycles with the four channels refreshing apart (63.88 at tracker depth 48) | signoff's bench in p14e's run (7a46add) |
| Partition cells | 100,000 ceiling | 53,214 synthesized (signoff), 66,520 routed (own check) | p14e |
| Top cells | 100,000 ceiling | 76,424 placed before the tree (t26; t25 76,462); 91,984 in t13's final layout and 94,653 in t15's | t26, t25, t13, t15 |
| Die area (goal) | at most 170,000 um2 | 165,021 um2 (533.79 x 309.15 um), t26's and t25's floorplan, not yet measured by signoff; 168,255 um2 in t13, goal passed in signoff | t26 (21087a9), t25, t13 |
| Channels between partitions | at most 8 um | 7.67 um | t13 |
| Partition utilization | 62% | 62.9% routed (own check) | p14e |
| Partition setup and hold, SS to FF, both modes | 0 ps | func setup +3.5 ps at SS, hold +5.0 ps at FF; shift setup +114.5 ps at SS (signoff) | p14e |
| Partition insertion delay | 595 ps | core_clk 318.7 ps, ch_clk 358.4 ps routed (own check) | p14e |
| Skew within the partition | 80 ps | core_clk 61.3 ps, ch_clk 38.5 ps routed (own check) | p14e |
| Partition port skew | 50 ps | clocks check passes (signoff) | p14e |
| Partition routing, DRC, LVS, grid, IR drop (1%) | no violation | routing, DRC, LVS, grid and IR drop pass (signoff) | p14e |
| Top placed setup, func | no worse than -50 ps before the tree | -96.4 ps with ideal clocks (TNS -76,924 ps), worst at the partitions' DFI read inputs, where the ideal clock stands against the partition's own tree (miss); t25 -105.3 ps | t26, t25 |
| Top setup after the tree | 0 ps | -31.8 ps after the tree stage's repair at SS and FF (TNS -1,384.8 ps); t25, placed and treed on the partition's tree views, -65.4 ps (miss) | t26, t25 |
| Top setup on the global routes | 0 ps | -84.4 ps after the stage's repair (TNS -2,685.1 ps), at the DRS relay's data; t25 -99.8 ps (miss) | t26, t25 |
| Top insertion delay | core_clk 350 ps, cfg_clk 420 ps | 639.4 ps and 644.9 ps latest subtree after t26's tree (estimate; t25 661.7 and 675.2 ps); 717.2 ps and 678.3 ps in t15's final layout (miss) | t26, t25, t15 |
| Skew within the top | 80 ps | core_clk 112.0 ps, cfg_clk 37.4 ps in t15's final layout (miss) | t15 |
| Trunk arrivals at the top's gates | within 30 ps | 96.0 ps over 23 gate parts routed in t15 (miss) | t15 |
| Top static IR drop | 2% a rail | 1.22% on VDD, 1.15% on VSS (signoff release run) | t13 |
| Top port skew | 50 ps | 101.6 ps at SS, 71.2 ps at TT, 52.8 ps at FF (miss, signoff) | t13 |
| Top routing, DRC, LVS | no violation | 15 violations after t25's detailed route, before its repair stage (not final); 5 after t24's and 328 after t23's; 0 router violations, 0 DRC markers, no short or open in t13 (signoff) | t25, t24, t23, t13 |
| Top setup and hold, final layout, func | 0 ps | setup -262.1 ps at SS (599 endpoints), -74.6 ps at TT, hold -14.0 ps at FF (signoff --only slack, t15); setup -555.4 ps at SS, hold -27.0 ps at SS and -25.1 ps at FF (signoff, t13) (miss) | t15, t13 |
| Top setup and hold, shift | 0 ps | not measured on a final top under the current shift constraints; +159.0 ps setup and +16.4 ps hold placed with ideal clocks (t26) | t26 |
| Top slew and capacitance | 320 ps, Liberty limits | 284 slew pins at SS (worst 474.9 ps), 41 at TT, 40 at FF (signoff --only electrical, t15) (miss) | t15 |
| Flat timing across the levels, func | 0 ps, 100 ps of skew | t15 with p10: SS setup -305.8 ps, hold -20.4 ps, skew 190.5 ps; FF setup +28.6 ps, hold -32.7 ps, skew 125.4 ps (miss) | t15 |
| Scan shift, all ten chains | every bit | the partition's two chains pass on p14e; all ten passed on t13's final netlists | p14e, t13 |
| Top mutants | 85% | 24 of 30 (80%) on the draw of 28760da (CI) and of 1ffbdd1 (miss) | CI |

## Closed and open

Closed:
- The partition on main's RTL, run p14e: SIGNOFF PASS of its whole signoff
  run (26 checks; setup +3.5 ps at SS, hold +5.0 ps at FF; mutants 26 of
  30), own target checks, and scan shift of both chains (`make
  sim-scan-mc_channel`). Release 1.0's partition p10 passed in full too.
- The two serious faults of the top in the RTL and bench: the read-return
  order (a returned read waited as long as a read stream lasted) and the
  range decode during a RANGE_BASE write (a request could take a mixed
  decode). Each has the bench sequence of `runs/b5_repairs.rst` that failed
  before its repair and passes after it at tracker depths 16 and 48, and
  `formal/mc_head_decode.sby` proves the whole decode. Neither is signed off
  at the top yet (see below).
- The other repairs of `runs/b5_repairs.rst` and `runs/b6_repairs.rst`,
  each with a test that failed before the repair and passes after it at
  tracker depths 16 and 48, and the interface specification's statements
  that go with them; the DRS pin register of two entries and the registered
  DRS grant.
- The interface specification's lowest channel clock (400 MHz) and its PRE
  rule; the design review's R4-1 is closed by that limit.
- Bench and coverage of both levels, the partition's mutants, the crossing
  FIFO proof, the write buffer's proof, the proof of P1's head decode and
  the protocol models.
- Hand-off views of both levels, each read back (`make views`), on p10 and
  t13, and of the partition on p14b; not yet on p14d.

Open, each with its row in `signoff/pending` where signoff judges it:
- The top on main's RTL and partition p14e, and with it the sign-off of
  the two serious faults above, the die-area goal and the top's shift
  timing: run t26, on the current floorplan, reached the global route;
  then come its detailed route, repair stage, final layout and whole
  signoff run. t25's detailed route ended with 15 violations (t24: 5, t23:
  328), and its repair stage did not end within the session.
- `top_cts_setup`, `trachyte_mc:slack`: t26 misses setup by 31.8 ps after
  the tree and 84.4 ps on the global routes (t25: 65.4 and 99.8 ps, t23:
  35.2 and 53.8 ps); t15's
  final top missed by 262.1 ps at SS and t13's by 555.4 ps.
- `trachyte_mc:goals`: the die of t26's floorplan is 165,021 um2 against
  170,000 um2, and signoff's goal check has not yet measured it.
- `top_insertion_delay`, `top_clock_skew`, `top_trunk_spread`,
  `trachyte_mc:clocks`: the partition's `core_clk` reaches its flops about
  300 ps after its pin and the top's trunk reaches the outer partitions'
  pins at about 300 ps, so the top's 350 ps limit is out of reach with this
  floorplan and partition (t26's latest core_clk subtree 639.4 ps after the
  tree); the routed trunk came out later than its estimate in t15 (17.0 ps
  of spread after the tree, 96.0 ps routed), and t15's skew was 112.0 ps.
- `trachyte_mc:electrical`: t15 had 284 slew pins at SS.
- `flat_timing`: not run on a top of the current partition; t15 with p10
  missed at SS by 305.8 ps of setup and 20.4 ps of hold with 190.5 ps of
  skew across the levels.
- `trachyte_mc:mutants:all`: 24 of 30 on the draw of 28760da (CI). Survivors
  6, 7, 13 and 28 only hold regional gates open and fail `boundary_gates` on
  copies of the RTL; 20 drops a term that the picker's count of ready write
  lines always covers; 8 changes no output of the write buffer under its
  callers' checks (a k-induction run on a copy of the buffer, outside the
  repository); control survivors 93 and 99 change only how long a
  crossing's flush takes.
- A request at its pass limit holds the column commands of every younger
  request of its channel, not only those to its bank (a probe gave 146
  cycles between two row hits to another bank group). The specification
  bounds neither wait (`doc/testbench.rst`, partition mutants).
- The write stream with the channels' refreshes apart: 39.97 bytes a cycle
  under the current line cut against 55.94 before (probe in
  `runs/b6_repairs.rst`). The specification sets no write figure.
- Not mended, found by review (`runs/b6_repairs.rst`): a MemWr without its
  beat can still take an ACT, so a host that holds a beat until a later
  MemRd of the channel completes can stall that MemRd (the interface
  specification forbids that host behaviour).
- The partition's global-route stage did not repeat p14's result on the
  same files and thread count (p14c: 113 hold buffers against 119), so a
  rebuild of the partition is a new layout that needs its own signoff run.
  p14d repeated p14c to every reported figure.
- The repair stage's detailed route stopped on pins without an access point
  (DRT-1231): five SRAM pins in t23 and t24 and one in a run of commit
  d4f272a, all on column 0's upper buffer SRAMs, and in t25, after every
  net on an SRAM pin had lost its wires, a scan flop's SE pin beside the
  repair's new cells. The router raises it when a part of the die that it
  routes holds a pin, found from a wire that ends on it, but none of the
  pin's access points. A gcell line, and so an edge of the router's boxes,
  ran 4 nm inside those SRAM pins; the floorplan now keeps every SRAM's pins
  0.1 um off the gcell lines, and `make checks-trachyte_mc` judges it (6 of
  24 SRAMs crossed on t25's global-route database). At the top the stage
  now routes every signal net again on its own global routes, as the first
  detailed route does (`eco_access_retries` -1; `flow/eco.tcl`,
  `doc/flow.rst`). Neither change has been through a top's repair stage
  yet, so this stays open.
- The global router's region adjustment on M3 and M4 along the buffer
  SRAMs gave those layers 11 and 9 times their capacity, and the repair
  after it stalled (first try of t24); the strips hold back M5 only.
- The top's timing-driven placement came out far apart on nearly the same
  inputs (`runs/t23_top_p14c.rst`); the flow's second placement by wire
  length read -96.4 ps on t23's views and, placed on p14d's tree views,
  -105.3 ps on the final views (t24).

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, SBY with Z3, KLayout's Python module,
rumur (for `make model` only) and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench, the partition boundary bench, the proofs, the top's
mutants and coverage, the check that every synchroniser takes its input
straight from a register or a pin, the early sign-off checks and the
floorplan check, beside the partition flow through placement.

| Command | What it does |
|---|---|
| `make flow-LEVEL` | the flow of `mc_channel` or `trachyte_mc` through the GDS |
| `make signoff` | whole `signoff run` of both levels, then the own checks |
| `make views` | the hand-off views of both levels in `build/views/LEVEL`, each read back |
| `make own-checks` | scan shift and four-state simulations, target checks, flat timing |
| `make model`, `make formal` | protocol models, proofs of the crossing FIFO, of the write buffer's availability registers and of P1's head decode |

The repository's folders: `rtl/` (Verilog of both levels), `models/` (SRAM
models), `tb/` (testbench), `model/` and `formal/`, `constraints/` (SDC per
level and mode), `flow/` (Yosys and OpenROAD scripts), `checks/` (own target
checks), `signoff/` (sign-off configurations and locked limits), `doc/`
(specification, plan, flow, integration notes, review table) and `runs/`
(run table, records and pictures).
