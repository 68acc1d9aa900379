# Channel partition settings, by stage. Names start with their stage, which
# lets make rerun only the stages whose settings changed.

# Synthesis
set synth_abc_delay 700

# Floorplan. The tree, hold and repair buffers added a quarter to the
# scan netlist's area in run p4, which ended at 66% from a core sized for 62%.
# With the own tree and a hold margin of 5 ps they added less: run p9 ended
# at 57.3% from a core sized with a growth of 1.25, which puts the growth at
# about 1.15, and run p13 grew by 1.14 and ended at 61.8%.
set floorplan_utilization 0.62
set floorplan_growth 1.14
# Height over width. The top's outline is four partitions wide and one
# partition plus two SRAM rows and the port band high, so a partition taller
# than wide makes the smaller die: 1.1 against 0.95 takes about 6,000 um2 off
# the outline at the same core area.
set floorplan_aspect 1.1
set floorplan_margin 2.16
set floorplan_macro_halo 2.16
set floorplan_tap_distance 40

# Scan chains by clock
set scan_chains {core_clk 0 ch_clk 1}

# Power grid
set pdn_strap_pitch 5.4
set pdn_strap_offset 2.7

# Placement
set place_signal_layers M2-M5
set place_clock_layers M4-M5
# The picker's age matrix overflowed M2 and M4 at 0.68 (run p5)
set place_density 0.60
set place_max_fanout 24
set place_reweight_overflow 50
set place_setup_margin 20

# Clock tree. Each trunk runs from its source to the regional gates listed.
set cts_trunks {
    core_clk {u_core_gate.gate}
    ch_clk {u_tracker_gate.gate u_scheduler_gate.gate u_dfi_gate.gate}
}
set cts_sources {core_clk core_clk ch_clk ch_clk}
# The core side's 5,400 registers are more than one tree reaches in 130 ps,
# so its gate is split into a west and an east part of the band
set cts_gate_splits {u_core_gate.gate 2}
set cts_blocks {}
set cts_block_tap_offset 4
set cts_buffer BUFx12f_ASAP7_75t_SL
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_pad_buffer BUFx2_ASAP7_75t_L
set cts_pad_delay 20
set cts_gate_sizes {8 ICGx2_ASAP7_75t_L 64 ICGx3_ASAP7_75t_L 100000 ICGx5_ASAP7_75t_L}
set cts_wire_layer M5
# The core gates beside the core_clk pin: 42 ps from the pin, leaves at 268
# to 297 ps and 1,785 hold buffers, against 100 ps, 280 to 309 ps and 2,093
# with the gates amid their leaves (run p10)
set cts_gates_at_source {core_clk}
set cts_trunk_step 80
set cts_trunk_shared 0
set cts_trunk_hubs {}
set cts_tree_builder own
set cts_cluster_size 16
set cts_branch_size 8
set cts_branch_diameter 60
set cts_gate_clone_diameter 20
set cts_cluster_diameter 20
set cts_leaf_span 30
# Run p10 read its constraints once, before the balance; the top reads
# them again after it
set cts_reread_constraints 0
set cts_hold_margin 5
set cts_setup_margin 10

# Routing
set route_signal_layers M2-M5
set route_clock_layers M4-M5
# Holding more of M2 back for pin access (0.35 to 0.5) gave more overflow on
# run p5's placement, not less
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set route_end_iter 24
set route_repair_tns 100
set route_setup_iterations 100000
set route_setup_margin 5
set route_corners {SS FF}
set route_hold_repair 1
set route_hold_margin 5

# Repair on the routed database
set eco_repair 1
set eco_hold_margin 5
set eco_setup_margin 5
set eco_access_retries 3
set eco_congestion_iterations 100
# The partition of release 1.0 (run p10) was repaired on the extraction
# alone, and keeps that, so that its signed-off database is what the
# committed scripts rebuild. The top repairs with estimates under the
# extraction (flow/eco.tcl). The global router loads the routed nets ahead
# of the repair (eco_incremental).
set eco_parasitics extracted
set eco_incremental 1
set eco_port_hold_margin 25
set eco_port_hold_groups {core core_inputs channel dfi_inputs}
set eco_clock_balance 0
