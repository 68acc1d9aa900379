# ASAP7 Liberty of one corner, the same files as the flow's kit, read in place
proc read_corner_libraries {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[string map [list * ${vt}_${corner}_nldm] $group]
        }
    }
    read_liberty $lib_dir/fakeram7_64x256.lib
    read_liberty $lib_dir/fakeram_256x64.lib
}

# Stop with a message and status 1
proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

proc require_file {path} {
    if {![file readable $path]} { stop "cannot read $path" }
}

# Parasitics of a database without routing, estimated as the clock tree stage
# of the flow does: the placement layers of the level, clock wires on M5
proc estimate_placement_parasitics {level args} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    source [file dirname [info script]]/../flow/settings_$level.tcl
    set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement {*}$args
}
