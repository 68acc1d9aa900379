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

![Routed top level, run t12: partitions on the south edge, buffer columns and the remap block above them, under the M8 and M9 supply mesh](runs/trachyte_mc_route.png)

## Release state

Release 1.0 (`runs/release_1.0.rst`) is not signed off. The partition
`mc_channel` is: run p10's layout passes `signoff run --release` (SIGNOFF
PASS, 27 checks) on main at 5a7728f and again at 3cfa3af. The top
`trachyte_mc` is not. Run t12 routed it on p10's views to 139 violations,
and its release run on that layout (main at 5a7728f), without the repair
stage on the routed database, ends in SIGNOFF FAIL: 21 checks pass (the
die-area goal among them), and gatesim, routing, DRC, LVS, slack, clocks,
electrical, levels and record fail. The gate-level simulation failed on the
bench's reset at time 0 and passes with the bench of 945c2a7, and levels
passes once the partition's run is in the same build folder, as `make
signoff` puts it. Every top miss stands in `signoff/pending` with its cause.

The hand-off views of both levels (`make views`) are built and read back
from p10's and t12's final databases. CI passed on a clean clone of 3cfa3af.

## Targets and measured results

Each run has a record in `runs/` and a row in `runs/README.rst`. Top figures
of t8 and t9 are on the frozen RTL (9504371 with 29916a8) and p7's
partition; everything else is on the RTL of 91f400e. Run t12's layout comes
from the flow scripts of 0e87f28, which differ from later commits only in
the partitions' grid (00bbf8b).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| DRS throughput, workload | at least 60 bytes a cycle | 61.00 | bench, 91f400e |
| Partition cells | 100,000 ceiling | 50,611 synthesized, 62,330 routed | p10, 91f400e |
| Top cells | 100,000 ceiling | 51,752 synthesized, 68,609 placed | t12, 91f400e |
| Die area (goal) | at most 170,000 um2 | 168,254 um2 (564.46 x 298.08 um), goal passes in signoff | t12 |
| Channels between partitions | at most 8 um | 7.668 um placed (t13, floorplan of 00bbf8b); 8.004 um in t12 (miss) | t13, t12 |
| Partition utilization | 62% | 61.8% routed (miss, from below) | p10 |
| Partition setup and hold, SS to FF, both modes | 0 ps | +0.6 ps and +3.8 ps at SS (signoff) | p10 |
| Partition insertion delay | 595 ps | core_clk 300.4 ps, ch_clk 351.4 ps routed | p10 |
| Skew within the partition | 80 ps | core_clk 42.1 ps, ch_clk 45.8 ps routed | p10 |
| Partition port skew | 50 ps | 15.9 ps (signoff) | p10 |
| Partition routing, DRC, LVS, grid, IR drop (1%) | no violation | pass (signoff); IR 0.29% | p10 |
| Top placed setup, func | no worse than -50 ps before the tree | -69.6 ps with ideal clocks (miss); -68.3 ps in t13 | t12, t13 |
| Top insertion delay | core_clk 350 ps, cfg_clk 420 ps | 696.6 ps and 619.5 ps routed (miss) | t12 |
| Skew within the top | 80 ps | core_clk 136.3 ps (miss), cfg_clk 39.3 ps, routed | t12 |
| Trunk arrivals at the top's gates | within 30 ps | 47.2 ps over 23 gate parts, routed (miss) | t12 |
| Top static IR drop | 2% a rail | 1.24% on VDD, 1.42% on VSS (signoff release run) | t12 |
| Top port skew | 50 ps | 72.8 ps at SS, 51.8 ps at TT (miss, signoff) | t12 |
| Top routing | no violation | 139 violations after eight passes, 111 of them in one 40 um square of the port band (miss); 23 in t13 | t12, t13 |
| Top setup and hold, routed | 0 ps | setup -303.4 ps at SS (637 endpoints), hold -17.5 ps at SS and -22.0 ps at FF, signoff, without the repair stage (miss) | t12 |
| Top slew and capacitance | 320 ps, Liberty limits | 849 slew pins at SS (worst 565.6 ps), 3 capacitance pins, signoff (miss) | t12 |
| Top DRC and LVS | no violation | 5 of 8 DRC rules fail (15 markers), 19 shorts, signoff (miss) | t12 |
| Flat timing across the levels, func | 0 ps, 100 ps of skew | SS: setup -303.4 ps, hold -17.5 ps, skew 186.5 ps; FF: hold -76.8 ps, skew 124.6 ps (miss) | p10 and t12 |
| Top mutants | 85% | 26 of 30 (86.7%) | b4, 91f400e |

## Closed and open

Closed:
- The partition: SIGNOFF PASS in its release run, 27 checks (p10).
- Bench, mutants and coverage of both levels, the crossing FIFO proof and
  the protocol models.
- Hand-off views of both levels, each read back (`make views`).
- Scan shift of all ten chains on t12's routed netlists (`make
  sim-scan-trachyte_mc`), and the floorplan check on t13's placement.

Open, each with its row in `signoff/pending`:
- `top_insertion_delay`, `top_clock_skew`, `top_trunk_spread`: the
  partition's `core_clk` reaches its flops about 300 ps after its pin and
  the top's trunk reaches the outer partitions' pins at about 270 ps, so the
  top's 350 ps limit is out of reach with this floorplan and partition.
- `top_cts_setup`, `trachyte_mc:slack`: enables of gates from synthesis in
  the port band, and hold at FF without the repair stage.
- `top_routing`, `trachyte_mc:routing`, `trachyte_mc:drc`, `trachyte_mc:lvs`:
  139 violations, most in one square of the port band above column 1.
- `trachyte_mc:electrical`, `trachyte_mc:clocks`, `flat_timing`: slew and
  hold at FF without the repair stage, port skew 72.8 ps.
- `trachyte_mc:record`: `runs/signoff.csv` holds an earlier top run's
  figures until a whole run records t12's or its successor's.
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

It runs the bench, the partition boundary bench, the top's mutants and
coverage, the early sign-off checks and the floorplan check, beside the
partition flow through placement.

| Command | What it does |
|---|---|
| `make flow-LEVEL` | the flow of `mc_channel` or `trachyte_mc` through the GDS |
| `make signoff` | whole `signoff run` of both levels, then the own checks |
| `make views` | the hand-off views of both levels in `build/views/LEVEL`, each read back |
| `make own-checks` | scan shift and four-state simulations, target checks, flat timing |
| `make model`, `make formal` | protocol models, crossing FIFO proof |

The repository's folders: `rtl/` (Verilog of both levels), `models/` (SRAM
models), `tb/` (testbench), `model/` and `formal/`, `constraints/` (SDC per
level and mode), `flow/` (Yosys and OpenROAD scripts), `checks/` (own target
checks), `signoff/` (sign-off configurations and locked limits), `doc/`
(specification, plan, flow, integration notes, review table) and `runs/`
(run table, records and pictures).
