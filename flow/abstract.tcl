# Views of the partition for the top: the abstract LEF, and a timing model of
# the corner FLOW_CORNER. Each corner has a session of its own, because a
# session with several corners gives every view the slow corner's
# clock-to-output. The views come from the routed partition with its SPEF,
# or for an early start of the top from the checkpoint that
# FLOW_VIEW_SOURCE names (8_cts, with parasitics estimated from placement).
source [file dirname [info script]]/kit.tcl
set source 11_final
if {[info exists ::env(FLOW_VIEW_SOURCE)]} { set source $::env(FLOW_VIEW_SOURCE) }
read_db $out/$source.odb
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# write_timing_model counts a port's driving cell into every arc, so the
# constraints are read without one. The clock tree is in, so each arc holds
# the partition's own clock latency.
set ::timing_model_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
if {$source eq "11_final"} {
    read_spef $out/11_final.spef
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set view ${level}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $level $out/$view.lib

# The mean register arrival of each clock, which the top's constraints take
# as the latency behind a partition pin
if {$corner eq "SS"} {
    set handle [open $out/clock_means.txt w]
    foreach clock [get_clocks *] {
        set name [get_property $clock name]
        puts $handle [format "%-10s %8.1f" $name [mean_clock_arrival $name]]
    }
    close $handle
}
