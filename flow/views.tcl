# Hand-off abstract and timing model of a routed level, one corner a session
source [file dirname [info script]]/kit.tcl
read_db $out/11_final.odb
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Parasitics and constraints
# write_timing_model counts a port's driving cell into every arc. The top's
# constraints set one in every case, so they are read from a copy without that
# command.
set ::timing_model_view 1
set ::clock_tree_built 1
read_spef $out/11_final.spef
set sdc_file [open constraints/$level.func.sdc]
set constraints [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} [read $sdc_file] {}]
close $sdc_file
if {[string first set_driving_cell $constraints] >= 0} {
    error "views: set_driving_cell is left in the constraints of $level"
}
set view ${level}_[string tolower $corner]
set model_sdc $out/${view}_model.sdc
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file $constraints
close $sdc_file
read_sdc $model_sdc

write_timing_model -library_name $view -cell_name $level $out/$view.lib
