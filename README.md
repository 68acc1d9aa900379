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

Since the release, main changes the top's RTL in two places, each with a
proof in `formal/`: the write buffer offers its availability from registers
(9a19c62, run t14), and P1's compare of the head's address against the HDM
ranges comes from a register beside the port head (run t15). The flow
changes in three: synthesis keeps enable muxes on the port's head and skid
registers, P1's registers and the remap update register; the virtual PHY
clocks take each corner's latency; and the repair stage on the routed
database reads the extraction over placement estimates and first balances
the regional clock trees on the routed clock nets. Run t15 on all of it
(commit 574e341) reaches a final layout with 0 routing violations at -262.1
ps of setup and +6.4 ps of hold at SS on the flow's extraction (t13: -555.4
and -27.0 ps in signoff); flat timing reads -305.8 ps at SS and a hold miss
of -32.7 ps at FF. A `signoff run --only slack,clocks,electrical` on t15
confirms -262.1 ps at SS (599 endpoints), -74.6 ps at TT and a hold miss of
14.0 ps at FF on 5 endpoints, with 284 slew pins at SS; its clocks check had
not finished when this was written. No whole signoff run has been made on
t15, so release 1.0 stays t13. CI (`.ci/run`) passed on a clean clone of 574e341 in 13 minutes;
later commits change documents, records and `signoff/pending` only. The
top's mutants, 25 of 30 against a bar of 85%, stand open in
`signoff/pending`.

## Targets and measured results

Each run has a record in `runs/` and a row in `runs/README.rst`. Partition
figures are on the RTL of 91f400e; top figures of t13 on 91f400e with the
flow scripts of 3bc42f7, of t14 on 9a19c62, and of t15 on c7f9f02's RTL
with the flow scripts of 574e341 (the flow's own extraction and the own
checks; t15 has had no signoff run).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| DRS throughput, workload | at least 60 bytes a cycle | 61.00 (also on 9a19c62) | bench, 91f400e |
| Partition cells | 100,000 ceiling | 50,611 synthesized, 62,330 routed | p10, 91f400e |
| Top cells | 100,000 ceiling | 51,724 synthesized, 91,984 placed in the final layout (t13); 53,724 and 94,653 (t15) | t13, t15 |
| Die area (goal) | at most 170,000 um2 | 168,255 um2 (564.46 x 298.08 um), goal passes in signoff | t13 |
| Channels between partitions | at most 8 um | 7.67 um | t13 |
| Partition utilization | 62% | 61.8% routed (miss, from below) | p10 |
| Partition setup and hold, SS to FF, both modes | 0 ps | +0.6 ps and +3.8 ps at SS (signoff) | p10 |
| Partition insertion delay | 595 ps | core_clk 300.4 ps, ch_clk 351.4 ps routed | p10 |
| Skew within the partition | 80 ps | core_clk 42.1 ps, ch_clk 45.8 ps routed | p10 |
| Partition port skew | 50 ps | 15.9 ps (signoff) | p10 |
| Partition routing, DRC, LVS, grid, IR drop (1%) | no violation | pass (signoff); IR 0.29% | p10 |
| Top placed setup, func | no worse than -50 ps before the tree | -69.5 ps with ideal clocks, on the DFI input budget (miss); -15.7 ps in the core_clk group in t14 | t13, t14 |
| Top setup after the tree | 0 ps | -319.4 ps (t13), -306.0 ps (t14), -112.3 ps (t15) (miss) | t13, t14, t15 |
| Top setup on the global routes | 0 ps | -303.0 ps (t13), -254.0 ps (t14, 9a19c62), -160.5 ps (t15, c7f9f02) (miss) | t13, t14, t15 |
| Top insertion delay | core_clk 350 ps, cfg_clk 420 ps | 792.1 ps and 651.9 ps (t13), 717.2 ps and 678.3 ps (t15) in the final layout (miss) | t13, t15 |
| Skew within the top | 80 ps | core_clk 230.2 ps (t13), 112.0 ps (t15) (miss); cfg_clk 31.2 ps (t13), 37.4 ps (t15) | t13, t15 |
| Trunk arrivals at the top's gates | within 30 ps | 111.2 ps (t13), 96.0 ps (t15) over 23 gate parts routed (miss); 17.0 ps after t15's tree | t13, t15 |
| Top static IR drop | 2% a rail | 1.22% on VDD, 1.15% on VSS (signoff release run) | t13 |
| Top port skew | 50 ps | 101.6 ps at SS, 71.2 ps at TT, 52.8 ps at FF (miss, signoff) | t13 |
| Top routing, DRC, LVS | no violation | 0 router violations, 0 DRC markers, no short or open (signoff) | t13 |
| Top setup and hold, final layout | 0 ps | setup -555.4 ps at SS (555 endpoints), hold -27.0 ps at SS and -25.1 ps at FF (signoff, t13); setup -262.1 ps at SS (599 endpoints), -74.6 ps at TT, hold -14.0 ps at FF (signoff --only slack, t15) (miss) | t13, t15 |
| Top slew and capacitance | 320 ps, Liberty limits | 352 slew pins at SS (worst 619.6 ps), no capacitance pin (signoff, t13); 284 slew pins at SS (worst 474.9 ps), 41 at TT, 40 at FF (signoff --only electrical, t15) (miss) | t13, t15 |
| Flat timing across the levels, func | 0 ps, 100 ps of skew | t13: SS setup -555.4 ps, hold -27.0 ps, skew 239.6 ps; FF hold -76.8 ps. t15: SS setup -305.8 ps, hold -20.4 ps, skew 190.5 ps; FF setup +28.6 ps, hold -32.7 ps, skew 125.4 ps (miss) | p10 with t13, t15 |
| Scan shift, all ten chains | every bit | pass on the final netlists | t13 |
| Top mutants | 85% | 26 of 30 (86.7%) on 91f400e; 25 of 30 (83.3%) on the draws of 9a19c62 and c7f9f02 (miss) | b4, t14, t15 |

## Closed and open

Closed:
- The partition: SIGNOFF PASS in its release run, 27 checks (p10).
- The top's routing, DRC and LVS on t13's final layout, and its gate-level
  simulation, levels, IR drop and die-area goal (release run).
- Bench and coverage of both levels, the partition's mutants, the crossing
  FIFO proof, the write buffer's proof, the proof of P1's range compare
  register and the protocol models.
- Hand-off views of both levels, each read back (`make views`).
- Scan shift of all ten chains on t13's final netlists (`make
  sim-scan-trachyte_mc`), and the floorplan check on t13's placement.

Open, each with its row in `signoff/pending`:
- `top_insertion_delay`, `top_clock_skew`, `top_trunk_spread`,
  `trachyte_mc:clocks`: the partition's `core_clk` reaches its flops about
  300 ps after its pin and the top's trunk reaches the outer partitions'
  pins at about 300 ps, so the top's 350 ps limit is out of reach with this
  floorplan and partition; the routed trunk comes out later than its
  estimate (t15: 17.0 ps of spread after the tree, 96.0 ps routed), and the
  repair stage's routed balance evens the gates' means but not the leaves
  below them (t15: skew 112.0 ps, against 230.2 ps in t13).
- `top_cts_setup`, `trachyte_mc:slack`: the top misses setup by 112.3 ps
  after the tree, 160.5 ps on the global routes and 262.1 ps on the final
  layout of run t15 (t13: 319.4, 303.0 and 555.4 ps), where P1's advance
  no longer leads. The worst paths carry the read buffers' DRS lines across
  the die into the port's DRS data register: the crossing has no register
  between the columns and the port band (1,067 ps of data), and the leaves
  below a port section's gate are clocked about 100 ps before the column's.
  The repair stage's own route still costs about 130 ps (t15: -130.9 ps
  before it, -262.1 ps after).
- `trachyte_mc:electrical`, `trachyte_mc:clocks`: t13's release figures
  (352 slew pins, port skew 101.6 ps); t15 has 284 slew pins at SS
  (signoff --only); its port skew was not measured by the time of writing.
- `flat_timing`: t15 at SS -305.8 ps setup, -20.4 ps hold, 190.5 ps of
  skew across the levels; at FF -32.7 ps hold (a partition's scan input and
  the port's write data register). The DFI outputs no longer miss hold at
  FF now that the virtual PHY clocks take each corner's latency.
- `trachyte_mc:mutants:all`: the new draw's survivors 6 and 8 need tests
  that show them at the ports.
- `partition_utilization`: 61.8% against 62% (own check).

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
mutants and coverage, the early sign-off checks and the floorplan check,
beside the partition flow through placement.

| Command | What it does |
|---|---|
| `make flow-LEVEL` | the flow of `mc_channel` or `trachyte_mc` through the GDS |
| `make signoff` | whole `signoff run` of both levels, then the own checks |
| `make views` | the hand-off views of both levels in `build/views/LEVEL`, each read back |
| `make own-checks` | scan shift and four-state simulations, target checks, flat timing |
| `make model`, `make formal` | protocol models, proofs of the crossing FIFO, of the write buffer's availability registers and of P1's range compare register |

The repository's folders: `rtl/` (Verilog of both levels), `models/` (SRAM
models), `tb/` (testbench), `model/` and `formal/`, `constraints/` (SDC per
level and mode), `flow/` (Yosys and OpenROAD scripts), `checks/` (own target
checks), `signoff/` (sign-off configurations and locked limits), `doc/`
(specification, plan, flow, integration notes, review table) and `runs/`
(run table, records and pictures).
