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
top of run t13 on commit 3bc42f7, and it is not signed off. The partition
`mc_channel` is: run p10's layout passes `signoff run --release` (SIGNOFF
PASS, 27 checks) on 5a7728f and again on 3cfa3af. The top `trachyte_mc` is
not. Its release run on t13's final layout (3bc42f7, with the repair stage
on the routed database) ends in SIGNOFF FAIL with 23 checks passing; routing,
DRC and LVS pass every measured item (0 router violations, 0 DRC markers,
no short) and fail only on their pending rows, which are now removed; slack
(setup -555.4 ps at SS), clocks (port skew 101.6 ps), electrical (352 slew
pins) and record (one figure, since recorded) fail. Every top miss stands in
`signoff/pending` with its cause. The hand-off views of both levels (`make
views`) are built and read back from p10's and t13's final databases. CI
(`.ci/run`) passed on a clean clone of b4830ff in 13 minutes; later
commits change documents, records and `signoff/pending` only.

Since the release, main has changed in three steps. The top's write buffer
offers its availability from registers (9a19c62, run t14), and P1's compare
of the head's address against the HDM ranges comes from a register beside the
port head (run t15), each with a proof in `formal/`; the flow keeps enable
muxes on the port's head and skid and P1's registers, gives the virtual PHY
clocks each corner's latency and balances the routed clock trees in the repair
stage. Run t15 (574e341) reached a final top at -262.1 ps of setup at SS.

Then seven faults were repaired, each with a test that failed before its
repair (`runs/b5_repairs.rst`): P1 decodes each request under one range set,
the read-return buffer searches round its lines, the read-data crossing is 32
deep for a PHY read latency of up to 48 cycles, the DFI port drives write data
at WRLAT 0 and 1, a PRE waits for tRCD, the channel state crosses as
Gray-coded register bits, and the shift constraints time every scan flop. A
two-entry relay now sits between the DRS arbiter and the port, and the port's
DRS pin register has two entries that load only while empty, so that
`s2m_drs_ready` reaches no load enable of the wide DRS registers (runs t16e
and t16).

Three more faults were then repaired (`runs/b6_repairs.rst`), each with a
test that failed before its repair at tracker depths 16 and 48: a PRE now
waits while an older MemRd that does not wait for an earlier request to
its line, or the oldest MemWr once its data has reached the channel, hits
the open row of its bank; the channel
line is cut into bank group, bank, column and row in that order, so that a
same-bank refresh holds a quarter of a sequential stream rather than all of
it and the DRS figure holds with the channels' refreshes apart; and the
read-data crossing holds 16 halves behind 32 read credits, which with a
taller partition brings the outline under its goal. The new cut costs the
write stream: a sequential MemWr stream with the refreshes apart gives 39.97
bytes a cycle against 55.94 before (a probe, not a limit of the
specification). The DRS arbiter now keeps its grant in a register, chosen a
cycle ahead, so the 512-bit multiplexer into the relay is selected from flops.

The partition on the current RTL is signed off. Run p14b
(`runs/p14_partition.rst`) lays out `mc_channel` on the partition RTL of
a6d3dff, which takes the command-type decode out of the picker's second
stage, on a core of 122.04 x 134.46 um. Its whole signoff run on a478d14
ends in SIGNOFF PASS (26 checks): setup +0.2 ps at SS, hold +4.9 ps at FF,
26 of 30 mutants caught, and the own target checks and scan shift pass.
That commit's top RTL still held the P1 change described below, which the
partition's sign-off sees only through the bench, and the bench passes
without it at tracker depths 16 and 48. Two
flow changes got it there: the repair stage on the routed database loads
the global router before it repairs, since the tool crashed without that,
and it repairs the input ports' hold with 25 ps of margin, since signoff
measures their input delay from another reference register than the flow.

The top has not been laid out to the end on the current RTL, so every final
top figure below is of t13 or t15, on older RTL and an older partition. Run
t19 (`runs/t19_top_p14.rst`) took the top on p14's views to the tree with a
die of 533.79 x 309.15 um (165,021 um2, goal 170,000 um2) and was stopped in
the global routes. Its RTL let P1 decide the port head's pop from registers
beside it (b32ed6e). With that change every placement of the same flow and
views spread each regional gate's loads over boxes up to twice as wide as
t18e's, so the tree needed two to three times the balancing pads and the
global router's overflow iterations took 5 to 20 minutes each. Without it
(the top RTL of a6af09c, now main's again) the placement on p14b's views
reads -108.3 ps with ideal clocks at the port head, 74,444 cells and t18e's
boxes, and run t20e took it through the tree and the global routes: no
overflow, -279.3 ps after the stage's repair at the port head's pop through
P1, hold -134.7 ps, DFI outputs -16.6 ps. CI (`.ci/run`) passed on a clean clone of 28760da in 13 minutes (top
mutants 24 of 30, an open row); later commits change documents, records and
`signoff/pending` only.

## Targets and measured results

Each run has a record in `runs/` and a row in `runs/README.rst`. Partition
figures are of run p14b (the partition RTL of a6d3dff, which is main's, with
the repair stage of 69a9199) and its whole signoff run on a478d14 (SIGNOFF
PASS); top figures of
t13 on 91f400e with the flow scripts of 3bc42f7, of t14 on 9a19c62, of t15 on
c7f9f02's RTL with the flow scripts of 574e341 (the flow's own extraction and
the own checks; t15 has had no whole signoff run), and of the early runs t16e
and t16 (estimates on views of the partition before routing) and t19 (its
floorplan). No top has been laid out to the end on the partition of p12 or
later, or on the repaired RTL.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| DRS throughput, workload | at least 60 bytes a cycle | 63.07 at a PHY read latency of 48 channel cycles with the four channels refreshing apart (63.88 at tracker depth 48); 57.48 before the new line cut (b6) | bench on main's RTL (top of a6af09c); signoff's bench on a478d14 |
| Partition cells | 100,000 ceiling | 53,214 synthesized (signoff), 68,398 routed | p14b |
| Top cells | 100,000 ceiling | 51,724 synthesized, 91,984 placed in the final layout (t13); 53,724 and 94,653 (t15); 58,325 synthesized and 75,968 placed before the tree (t17); 58,477 synthesized (t18e); 74,444 placed before the tree (t20e) | t13, t15, t17, t18e, t20e |
| Die area (goal) | at most 170,000 um2 | 165,021 um2 (533.79 x 309.15 um) on p14's partition, floorplan of t19 (not yet measured by signoff); 197,048 um2 on the partition of p11 and p12 (miss); 168,255 um2 in t13, goal passed in signoff | t19 (1c5903f), t16e, t13 |
| Channels between partitions | at most 8 um | 7.67 um | t13 |
| Partition utilization | 62% | 63.0% routed (own check) | p14b |
| Partition setup and hold, SS to FF, both modes | 0 ps | setup +0.2 ps at func SS, hold +4.9 ps at FF (signoff) | p14b (a478d14) |
| Partition insertion delay | 595 ps | core_clk 312.1 ps, ch_clk 352.7 ps routed (own check) | p14b |
| Skew within the partition | 80 ps | core_clk 54.3 ps, ch_clk 34.5 ps routed (own check) | p14b |
| Partition port skew | 50 ps | clocks check passes (signoff) | p14b |
| Partition routing, DRC, LVS, grid, IR drop (1%) | no violation | routing, DRC, LVS, grid and IR drop pass (signoff) | p14b |
| Top placed setup, func | no worse than -50 ps before the tree | -69.5 ps with ideal clocks, on the DFI input budget (miss); -15.7 ps in the core_clk group in t14 | t13, t14 |
| Top setup after the tree | 0 ps | -319.4 ps (t13), -306.0 ps (t14), -112.3 ps (t15), -271.0 ps (t16e, estimate on a relay since mended), -170.3 ps at SS alone (t16, estimate), -311.8 ps at SS alone (t17, a gate enable before the global-route stage's slew repair), -159.2 ps at SS alone (t18e, estimate on p13's tree views), -146.6 ps after the tree stage's repair at SS and FF (t20e, p14b's final views) (miss) | t13, t14, t15, t16e, t16, t17, t18e, t20e |
| Top setup on the global routes | 0 ps | -303.0 ps (t13), -254.0 ps (t14, 9a19c62), -160.5 ps (t15, c7f9f02), -146.0 ps (t16, 2b7d81a, estimate on p12's global-route views), -251.0 ps (t17, a4cfa13, on p12's routed views), -200.5 ps (t18e, ebf7574, estimate on p13's tree views; the port's skid register), -279.3 ps (t20e, a6af09c, on p14b's final views; the port head's pop) (miss) | t13, t14, t15, t16, t17, t18e, t20e |
| Top insertion delay | core_clk 350 ps, cfg_clk 420 ps | 792.1 ps and 651.9 ps (t13), 717.2 ps and 678.3 ps (t15) in the final layout (miss) | t13, t15 |
| Skew within the top | 80 ps | core_clk 230.2 ps (t13), 112.0 ps (t15) (miss); cfg_clk 31.2 ps (t13), 37.4 ps (t15) | t13, t15 |
| Trunk arrivals at the top's gates | within 30 ps | 111.2 ps (t13), 96.0 ps (t15) over 23 gate parts routed (miss); 17.0 ps after t15's tree | t13, t15 |
| Top static IR drop | 2% a rail | 1.22% on VDD, 1.15% on VSS (signoff release run) | t13 |
| Top port skew | 50 ps | 101.6 ps at SS, 71.2 ps at TT, 52.8 ps at FF (miss, signoff) | t13 |
| Top routing, DRC, LVS | no violation | 0 router violations, 0 DRC markers, no short or open (signoff) | t13 |
| Top setup and hold, final layout | 0 ps | setup -555.4 ps at SS (555 endpoints), hold -27.0 ps at SS and -25.1 ps at FF (signoff, t13); setup -262.1 ps at SS (599 endpoints), -74.6 ps at TT, hold -14.0 ps at FF (signoff --only slack, t15) (miss) | t13, t15 |
| Top slew and capacitance | 320 ps, Liberty limits | 352 slew pins at SS (worst 619.6 ps), no capacitance pin (signoff, t13); 284 slew pins at SS (worst 474.9 ps), 41 at TT, 40 at FF (signoff --only electrical, t15) (miss) | t13, t15 |
| Flat timing across the levels, func | 0 ps, 100 ps of skew | t13: SS setup -555.4 ps, hold -27.0 ps, skew 239.6 ps; FF hold -76.8 ps. t15: SS setup -305.8 ps, hold -20.4 ps, skew 190.5 ps; FF setup +28.6 ps, hold -32.7 ps, skew 125.4 ps (miss) | p10 with t13, t15 |
| Scan shift, all ten chains | every bit | pass on the final netlists (t13); the partition's two chains pass on p14b | t13, p14b |
| Top mutants | 85% | 26 of 30 (86.7%) on 91f400e; 25 of 30 (83.3%) on the draws of 9a19c62, c7f9f02 and 4bff41e; 24 of 30 (80%) on 5af39c4; 23 of 30 (76.7%) on e748690; 24 of 30 (80%) on b487333; 22 of 30 (73.3%) on ebf7574; 24 of 30 (80%) on 1ffbdd1 and on 28760da (miss) | b4, t14, t15, CI |

## Closed and open

Closed:
- The partition on main's RTL, run p14b: SIGNOFF PASS of its whole signoff
  run on a478d14 (26 checks; setup +0.2 ps, hold +4.9 ps; mutants 26 of
  30), own target checks, scan shift of both chains (`make
  sim-scan-mc_channel`) and its hand-off views, read back. Release 1.0's
  partition p10 and p12 (before the repairs of b6) passed in full too.
- The interface specification's lowest channel clock (400 MHz) and its PRE
  rule, which names the older requests that hold a row; the design review's
  R4-1 is closed by that limit.
- The three repairs of `runs/b6_repairs.rst` in the RTL and bench, each with
  a sequence that failed before the repair and passes after it at tracker
  depths 16 and 48, and the interface specification's line cut, PRE rule,
  channel clock limit and refresh-phase statement.
- The seven repairs of `runs/b5_repairs.rst`, each with a bench sequence (or,
  for the channel state crossing, `make check-sync-inputs`) that failed
  before the repair and passes after it at tracker depths 16 and 48; the
  interface specification's statements of when a request takes its decode,
  the read-return bound, the largest PHY read latency, legal timing values,
  refresh, channel clocks and the flush.
- The DRS pin register of two entries (`s2m_drs_ready` reaches no load
  enable of the wide DRS registers) and the registered DRS grant, with the
  bench passing.
- The top's routing, DRC and LVS on t13's final layout, and its gate-level
  simulation, levels, IR drop and die-area goal (release run of t13).
- Bench and coverage of both levels, the partition's mutants, the crossing
  FIFO proof, the write buffer's proof, the proof of P1's head decode and the
  protocol models.
- Hand-off views of both levels, each read back (`make views`), on p10 and
  t13, and of the partition on p14b.
- Scan shift of all ten chains on t13's final netlists, and of the
  partition's two chains on p14b.

Open, each with its row in `signoff/pending` where signoff judges it:
- The top on the current RTL and partition: no top has been laid out to
  the end on them, so every final top figure below is of t13 or t15, on
  older RTL and an older partition, and flat timing has not been run on p12
  or later. Run t19 was stopped in its global routes on RTL with a P1
  change that has since been taken out. The port head's pop, which t18e
  missed by 200.5 ps on the global routes, misses by 279.3 ps there in t20e
  on main's top RTL and p14b (`runs/t19_top_p14.rst`).
- `trachyte_mc:goals`: the row stays until a top on the current partition
  passes signoff's goal check. t19's floorplan gives 165,021 um2; p11 and
  p12 gave 197,048 um2.
- A request at its pass limit holds the column commands of every younger
  request of its channel, not only those to its bank (a probe gave 146
  cycles between two row hits to another bank group). The specification
  bounds neither wait (`doc/testbench.rst`, partition mutants).
- The write stream with the channels' refreshes apart: 39.97 bytes a cycle
  under the new line cut against 55.94 before (probe in
  `runs/b6_repairs.rst`). Writes reach the DRAM in acceptance order, so each
  same-bank refresh now holds the write head. The specification sets no
  write figure.
- Not mended, found by review (`runs/b6_repairs.rst`): a MemWr without its
  beat can still take an ACT, so a host that holds a beat until a later
  MemRd of the channel completes can stall that MemRd (the interface
  specification forbids that host behaviour).
- `top_insertion_delay`, `top_clock_skew`, `top_trunk_spread`,
  `trachyte_mc:clocks`: the partition's `core_clk` reaches its flops about
  300 ps after its pin and the top's trunk reaches the outer partitions'
  pins at about 300 ps, so the top's 350 ps limit is out of reach with this
  floorplan and partition; the routed trunk comes out later than its
  estimate (t15: 17.0 ps of spread after the tree, 96.0 ps routed), and the
  repair stage's routed balance evens the gates' means but not the leaves
  below them (t15: skew 112.0 ps, against 230.2 ps in t13).
- `top_cts_setup`, `trachyte_mc:slack`: the top missed setup by 112.3 ps
  after the tree, 160.5 ps on the global routes and 262.1 ps on the final
  layout of run t15. The relay and the two-entry DRS pin register took the
  DRS lines and `s2m_drs_ready` off its worst paths; on t17's global routes
  the worst, -251.0 ps (t16, an estimate: -146.0 ps), is the DRS arbiter's grant fanning out
  to the data multiplexers of the four columns into the relay, then P1's
  range compare and the write-buffer SRAMs' data inputs. After the tree the
  enables of clock gates that the tree stage moved beside their leaves carry
  slews of over 1 ns until the global-route stage's `repair_design`.
- `trachyte_mc:electrical`, `trachyte_mc:clocks`: t13's release figures
  (352 slew pins, port skew 101.6 ps); t15 had 284 slew pins at SS.
- `flat_timing`: t15 at SS -305.8 ps setup, -20.4 ps hold, 190.5 ps of
  skew across the levels; at FF -32.7 ps hold. Flat timing now also fails
  when a flop's data pin has no setup or hold check.
- `trachyte_mc:mutants:all`: 24 of 30 on the draw of 28760da (CI), the
  survivors of 1ffbdd1's draw (24 of 30);
  survivors 93 and 99 change only how long a crossing's flush takes. 24 of 30
  on the draw of b487333 (CI).
  Survivor 12 of the draw on e748690 is caught since the `backpressure`
  step on a line below the last one picked fills the buffer's stage first.
  Survivors 6, 7, 13 and 28 only hold regional gates open and fail
  `boundary_gates` on copies of the RTL; 20 drops a term that the picker's
  count of ready write lines always covers, and 8 changes no output of the
  write buffer under its callers' checks (a k-induction run on a copy of the
  buffer, outside the repository).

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
