# Flat timing of the top and its four partitions in one mode and corner
source [file dirname [info script]]/libraries.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set top_sdc $::env(FLAT_TOP_SDC)
set partition_sdc $::env(FLAT_PARTITION_SDC)
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
set skew_limit 100.0
set trunk_limit 30.0
foreach path [list $top_netlist $partition_netlist $top_spef $partition_spef $top_sdc $partition_sdc] {
    require_file $path
}

# Netlists
suppress_msg 1212
read_corner_libraries $corner
read_verilog $partition_netlist
read_verilog $top_netlist
link_design trachyte_mc
set partitions {}
foreach channel {0 1 2 3} {
    set instance [get_cells -quiet u_ch$channel]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "mc_channel"} {
        stop "u_ch$channel is not an instance of mc_channel"
    }
    lappend partitions u_ch$channel
}

# The top SDC names partition pins as endpoints, which they are in the
# partition's Liberty view but not in the flat netlist. A -from or -to list
# made only of hierarchical pins is passed on as -through instead.
proc hierarchical_pins {objects} {
    if {[llength $objects] == 0} { return 0 }
    set count 0
    foreach object $objects {
        if {[catch {get_property $object is_hierarchical} hierarchical]} { return 0 }
        if {$hierarchical} { incr count }
    }
    if {$count == 0} { return 0 }
    if {$count < [llength $objects]} { stop "exception mixes hierarchical and leaf pins" }
    return 1
}

proc through_hierarchy {command arguments} {
    set words {}
    set before {}
    set middle {}
    set after {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -from - -to {
                set objects [lindex $arguments [incr i]]
                if {[hierarchical_pins $objects]} {
                    if {$word eq "-from"} {
                        lappend before -through $objects
                    } else {
                        lappend after -through $objects
                    }
                } else {
                    lappend words $word $objects
                }
            }
            -through {
                lappend middle -through [lindex $arguments [incr i]]
            }
            default {
                lappend words $word
            }
        }
    }
    # OpenSTA reads each calling frame's command as a list to find the SDC
    # line, so no frame on the way down may hold an expansion
    set call [concat [list $command] $words $before $middle $after]
    uplevel #0 $call
}

foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command sdc_$command
    proc $command {args} "through_hierarchy sdc_$command \$args"
}

# Top constraints
read_sdc $top_sdc

# Partition exceptions, once for each copy. The partition SDC is run in an
# interpreter of its own in which its ports are the copy's pins, its ch_clk
# is the copy's channel clock, and only exceptions take effect. Clocks,
# budgets, drivers, loads and derates are the top's.
proc within {instance command args} {
    current_instance $instance
    set call [concat [list $command] $args]
    set found [uplevel #0 $call]
    current_instance
    return $found
}

proc partition_ports {instance args} {
    set patterns [lindex $args end]
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet $instance/$pattern]
        if {[llength $found] == 0} { stop "partition SDC port $pattern matches no pin of $instance" }
        lappend pins {*}$found
    }
    return $pins
}

proc partition_clocks {channel_clock args} {
    set clocks {}
    foreach name [lindex $args end] {
        switch -- $name {
            core_clk { lappend clocks [get_clocks core_clk] }
            ch_clk { lappend clocks [get_clocks $channel_clock] }
            default { stop "partition SDC clock $name has no flat counterpart" }
        }
    }
    return $clocks
}

proc partition_case {args} {
    if {[hierarchical_pins [lindex $args end]]} return
    set call [concat set_case_analysis $args]
    uplevel #0 $call
}

proc ignored {args} { return {} }

# The signoff helpers only serve port budgets, which the top sets
proc partition_source {child path} {
    if {$path eq "/opt/signoff/sdc.tcl"} return
    require_file $path
    set file [open $path]
    set text [read $file]
    close $file
    $child eval $text
}

proc promote_exceptions {instance channel_clock} {
    global partition_sdc
    set child [interp create]
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
        interp alias $child $command {} $command
    }
    interp alias $child set_disable_timing {} set_disable_timing
    foreach command {get_pins get_cells get_nets} {
        interp alias $child $command {} within $instance $command
    }
    interp alias $child get_ports {} partition_ports $instance
    interp alias $child get_clocks {} partition_clocks $channel_clock
    interp alias $child set_case_analysis {} partition_case
    foreach command {
        create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
        set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
        all_inputs all_outputs all_clocks at_mean_arrival
    } {
        interp alias $child $command {} ignored
    }
    interp alias $child source {} partition_source $child
    $child eval [list set ::clock_tree_built $::clock_tree_built]
    if {[catch {partition_source $child $partition_sdc} message]} {
        stop "partition SDC for $instance: $message"
    }
    interp delete $child
}

foreach instance $partitions {
    promote_exceptions $instance ch[string index $instance end]_clk
}

# Parasitics, after the SDC's loads
read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $partition_spef
}

# Results
set failures 0
proc judge {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}
proc ps {seconds} { expr {$seconds * 1e12} }

set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} { incr unclocked }
}
judge [expr {$unclocked == 0}] "every register clock pin has a clock ($unclocked without)"

# A clock pin can name its clock while no edge reaches it, as behind a gate
# held shut by a constant, so each flop's data pin must also be timed. In
# shift that is SI of each scan flop, in func D.
set data_pin [expr {$mode eq "shift" ? "SI" : "D"}]
set flops 0
set untimed {}
foreach register [all_registers -edge_triggered] {
    set pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == $data_pin"]
    if {[llength $pin] != 1} continue
    incr flops
    if {[get_property $pin slack_max] eq "INF" || [get_property $pin slack_min] eq "INF"} {
        lappend untimed [get_full_name $pin]
    }
}
judge [expr {$flops > 0 && [llength $untimed] == 0}] \
    "every $data_pin of $flops flops has setup and hold checks ([llength $untimed] without[expr {[llength $untimed] ? ", such as [lindex $untimed 0]" : ""}])"

set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
puts [format "figure setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    $setup_wns $setup_tns $hold_wns $hold_tns]
judge [expr {$setup_wns >= 0}] [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
judge [expr {$hold_wns >= 0}] [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# Clock arrivals across the hierarchy
proc arrival {pin} { get_property $pin arrival_max_rise }

proc in_partition {name} { regexp {^u_ch[0-3]/} $name }

if {$::clock_tree_built} {
    set top_arrivals {}
    set partition_arrivals {}
    foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $instance ref_name]]} continue
        # The divider flop that makes cfg_clk is part of the clock network
        if {[string match *cfg_clk_q* [get_full_name $instance]]} continue
        if {[in_partition [get_full_name $pin]]} {
            lappend partition_arrivals [arrival $pin]
        } else {
            lappend top_arrivals [arrival $pin]
        }
    }
    if {[llength $top_arrivals] == 0 || [llength $partition_arrivals] == 0} {
        judge 0 "core_clk reaches flops at both levels"
    } else {
        set top_low [tcl::mathfunc::min {*}$top_arrivals]
        set top_high [tcl::mathfunc::max {*}$top_arrivals]
        set partition_low [tcl::mathfunc::min {*}$partition_arrivals]
        set partition_high [tcl::mathfunc::max {*}$partition_arrivals]
        set skew [expr {max($top_high - $partition_low, $partition_high - $top_low)}]
        puts [format "figure core_clk_top_ps %.1f..%.1f core_clk_partition_ps %.1f..%.1f" \
            $top_low $top_high $partition_low $partition_high]
        judge [expr {$skew <= $skew_limit}] [format \
            "core_clk skew between top and partition flops %.1f ps (limit %.0f, %d top and %d partition flops)" \
            $skew $skew_limit [llength $top_arrivals] [llength $partition_arrivals]]
    }

    set gates [get_cells -quiet {u_gate_*.gate u_gate_*.gate_part* u_ch*/u_core_gate.gate u_ch*/u_core_gate.gate_part1
        u_ch*/u_tracker_gate.gate u_ch*/u_scheduler_gate.gate u_ch*/u_dfi_gate.gate}]
    judge [expr {[llength $gates] == 44}] "44 regional gates found ([llength $gates])"
    set domains [dict create]
    foreach gate $gates {
        set pin [get_pins [get_full_name $gate]/CLK]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            judge 0 "[get_full_name $pin] is reached by one clock ([llength $clocks])"
            continue
        }
        dict lappend domains [get_name [lindex $clocks 0]] [list [get_full_name $gate] [arrival $pin]]
    }
    foreach clock [lsort [dict keys $domains]] {
        set arrivals [lsort -real -index 1 [dict get $domains $clock]]
        set early [lindex $arrivals 0]
        set late [lindex $arrivals end]
        set spread [expr {[lindex $late 1] - [lindex $early 1]}]
        judge [expr {$spread <= $trunk_limit}] [format \
            "%s trunk spread %.1f ps over %d gates (limit %.0f, %s %.1f to %s %.1f)" \
            $clock $spread [llength $arrivals] $trunk_limit \
            [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1]]
    }
} else {
    judge 0 "clock skew and trunk arrivals need a clock tree (ideal clocks)"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1

if {$failures} {
    puts "flat timing $mode $corner: $failures failed"
    exit 1
}
puts "flat timing $mode $corner: all passed"
