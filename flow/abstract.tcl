# Views of the routed partition for the top: the abstract LEF, and a timing
# model of the corner FLOW_CORNER. Each corner has a session of its own,
# because a session with several corners gives every view the slow corner's
# clock-to-output.
source [file dirname [info script]]/kit.tcl
read_db $out/11_final.odb
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# write_timing_model counts a port's driving cell into every arc, so the
# constraints are read without one. The clock tree is in, so each arc holds
# the partition's own clock latency.
set ::timing_model_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
read_spef $out/11_final.spef
set view ${level}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $level $out/$view.lib
