# Slew, setup and hold repair on the routed database, at SS and FF on the
# extracted parasitics, with the nets that the repair changes estimated.
# A level whose eco_repair setting is 0 passes its routed database on as it is.
set level $::env(FLOW_LEVEL)
source [file dirname [info script]]/settings_$level.tcl
if {!$eco_repair} {
    file copy -force build/$level/10_route.odb build/$level/10_eco.odb
    exit
}
set kit_corners {SS FF}
source [file dirname [info script]]/kit.tcl
set script [info script]
set step main
if {[info exists ::env(FLOW_ECO_STEP)]} { set step $::env(FLOW_ECO_STEP) }

# Extraction and detailed routing run in sessions of their own. Extraction
# rewrites the wires that it reads, after which the router found over a
# million violations on nets that the repair had not touched. A route that
# stops with an error leaves the router's state behind, and a second route
# in the same session then counted some three thousand violations that the
# written database does not have.
proc run_step {name} {
    global script
    exec env FLOW_ECO_STEP=$name openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
}

# Parasitics of the routed wires
if {$step eq "extract"} {
    read_db $out/10_route.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/10_eco_route.spef
    exit
}

# Detailed route of the changed nets
# The router stops with DRT-1231 when a part of the die that it routes holds
# a pin but none of the pin's access points (the router's source, where it
# sets up a part's pins). On a routed net it finds the pin from the wire
# that ends on it, so a pin whose access points the stage's session puts
# elsewhere than the first route's wire ends can stop it (runs t23 and t24,
# and the route of commit d4f272a: all on column 0's upper buffer SRAMs).
# The nets on the pins of the masters in eco_reroute_masters therefore lose
# their wires before the route (below). A stop of this kind that is left
# takes the wires off every net on the stopped pin's instance where that is
# a macro, or off the pin's net, and the session ends with status 2 so that
# the route is started again, at most eco_access_retries times. The start
# after those ("reroute") takes the wires off every signal net and routes
# them all again on their global routes.
if {$step in {route reroute}} {
    read_db $out/10_eco_placed.odb
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set block [ord::get_db_block]
    if {$step eq "reroute"} {
        set count 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
        puts "eco: $count signal nets lose their wires and are routed again on their global routes"
    }
    if {[catch {
        tee -variable route_log [list detailed_route -droute_end_iter $route_end_iter \
            -output_drc $out/eco_drc.rpt -output_maze $out/eco_maze.log -verbose 1]
    } message]} {
        set nets {}
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$split > 0 && $inst ne "NULL"} {
                if {[[$inst getMaster] isBlock]} {
                    foreach iterm [$inst getITerms] { lappend nets [$iterm getNet] }
                } else {
                    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
                    if {$iterm ne "NULL"} { lappend nets [$iterm getNet] }
                }
            } elseif {[set bterm [$block findBTerm $pin]] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
        set nets [lsort -unique [lsearch -all -inline -not -exact $nets NULL]]
        set nets [lmap net $nets { if {[$net isSpecial]} continue; set net }]
        if {[llength $nets] == 0 || $step eq "reroute"} { error $message }
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts "eco: [llength $nets] nets on pins without access lose their wires"
        write_db $out/10_eco_placed.odb
        exit 2
    }
    check_antennas
    write_db $out/10_eco.odb
    exit
}

run_step extract
read_db $out/10_route.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ASAP7 has one set of extraction rules for every corner, so one SPEF serves
# both. With eco_parasitics "hybrid" (the default) every net is first
# estimated from placement and then given its extracted parasitics, so that
# the nets that the repair creates or changes are estimated again from
# placement while every other net keeps its extraction. With "extracted" the
# extraction alone is read, and a net that the repair creates has no wire
# (run t13: such nets cost up to 336 ps once routed). With "placement" every
# net is estimated (run t13e).
if {![info exists eco_parasitics]} { set eco_parasitics hybrid }
if {$eco_parasitics in {hybrid placement}} {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
}
if {$eco_parasitics in {hybrid extracted}} {
    foreach lib_corner $kit_corners {
        read_spef -corner $lib_corner $out/10_eco_route.spef
    }
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Cells and net pins before repair
set block [ord::get_db_block]
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
}

# Repair, with the exceptions of the earlier stages
source $flow_dir/repair_tools.tcl
source $flow_dir/route_tools.tcl
repair_scope
remove_fillers

# With eco_incremental set, the global router loads the routed nets before
# the repair, and routes the changed nets again at the end in the same
# session. Without it, the partition's setup repair stopped on a signal 11
# in its first cell swap (run p14, twice, with either parasitics setting):
# the resizer's swap reached the global router's database callback with
# nets that the router had not loaded.
if {![info exists eco_incremental]} { set eco_incremental 0 }
if {$eco_incremental} {
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    hold_pin_strips
    global_route -start_incremental
}

# The regional clock trees balanced on the extraction first, where the
# level asks for it (flow/clock_rebalance.tcl)
if {[info exists eco_clock_balance] && $eco_clock_balance} {
    source $flow_dir/clock_rebalance.tcl
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# On the extraction alone nothing is estimated, so the resizer warns
# (EST-0027), and a net that it creates has no wire until the next
# extraction: setup repair then only resizes and swaps cells and pins. With
# the estimates under the extraction it may also buffer and clone. Hold
# repair keeps setup slack where it is (no -allow_setup_violations).
repair_design
if {$eco_parasitics eq "extracted"} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
} else {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
        -skip_buffer_removal
}
report_worst_slack -max
# Input ports: signoff measures their hold against the early arrival at
# the register that it finds nearest its mean, on its own extraction. For
# p14 that register's early arrival stood 17.6 ps below the one that the
# flow's session picked, and signoff found 131 input paths up to 7.2 ps
# short that the flow read at +10 ps and more. eco_port_hold_margin lowers
# the listed groups' minimum input delay by that much for the hold repair
# alone; each group is the name of the SDC's reference variable and of its
# port list.
if {[info exists eco_port_hold_margin]} {
    foreach {reference ports} $eco_port_hold_groups {
        set_input_delay {*}[set ::$reference] -min [expr {-$eco_port_hold_margin}] [set ::$ports]
    }
}
repair_timing -hold -hold_margin $eco_hold_margin
if {[info exists eco_port_hold_margin]} {
    foreach {reference ports} $eco_port_hold_groups {
        set_input_delay {*}[set ::$reference] -min 0 [set ::$ports]
    }
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Changed nets
# A net whose pins changed, or that reaches a new, resized or moved cell,
# loses its wires and is routed again on its new guides
set changed [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
# Nets on the pins of the masters in eco_reroute_masters, routed again to
# the access points of this stage's route (see the route step above)
set macro_nets 0
if {[info exists eco_reroute_masters]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $eco_reroute_masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
            dict set changed [$net getName] $net
            incr macro_nets
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco: $added cells added, [dict size $changed] nets to route again, $macro_nets of them only for their macro pins"

# Global routes for the nets without wires, with the capacity held back as
# in the global route stage. The router counts none of the wires already
# there, in this mode or the incremental one, and some of the top's changed
# nets stayed over capacity after 50 extra iterations (38 minutes). It stops
# at eco_congestion_iterations and leaves what overflow is left to the
# detailed router. The incremental mode had not finished the same nets after
# an hour.
if {$eco_incremental} {
    global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
} else {
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    hold_pin_strips
    global_route -congestion_iterations $eco_congestion_iterations -allow_congestion \
        -congestion_report_file $out/congestion_eco.rpt -verbose
}
write_db $out/10_eco_placed.odb

set attempt 0
while {[catch {run_step [expr {$attempt <= $eco_access_retries ? "route" : "reroute"}]}]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 2 || $attempt > $eco_access_retries} {
        error "eco: detailed route failed"
    }
    incr attempt
}
