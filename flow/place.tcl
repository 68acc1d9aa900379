# Repair and detailed placement
source [file dirname [info script]]/kit.tcl
read_db $out/6_stitch.odb
restrict_cells
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
set_max_fanout $place_max_fanout [current_design]


source $platform/setRC.tcl
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
estimate_parasitics -placement

# A buffer beside every port, so that no port meets logic directly (sign-off
# fails a bare port), then electrical repair in RVT and LVT
buffer_ports
repair_design

# Setup repair may also swap in SLVT, which it takes only on the paths that
# need it
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -repair_tns 0 -setup_margin $place_setup_margin
report_worst_slack -max
report_tns

# Legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $out/7_place.odb
