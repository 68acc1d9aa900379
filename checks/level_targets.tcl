# Clock and layout targets of one level that sign-off does not judge
source [file dirname [info script]]/libraries.tcl
set level $::env(CHECKS_LEVEL)
set database $::env(CHECKS_DB)
set sdc $::env(CHECKS_SDC)
set spef $::env(CHECKS_SPEF)
set ::clock_tree_built $::env(CHECKS_CLOCK_TREE)
require_file $database
require_file $sdc

# Limits of the specification
if {$level eq "mc_channel"} {
    set latency_limits {core_clk 595 ch_clk 595}
    # the core gate is split in two along its band by the tree stage
    set gate_pattern {^u_(core|tracker|scheduler|dfi)_gate\.gate(_part[0-9]+)?$}
    set gate_count 5
} elseif {$level eq "trachyte_mc"} {
    set latency_limits {core_clk 350 cfg_clk 420}
    # eight of the ten gates are split along x by the tree stage, into 24 parts
    set gate_pattern {^u_gate_[a-z0-9]+\.gate(_part[0-9]+)?$}
    set gate_count 24
} else {
    stop "unknown level $level"
}
set trunk_limit 30.0
set skew_limit 80.0
set gated_limit 85.0
set slvt_limit 28.0
set utilization_limit 62.0
set channel_limit 8.0

# Database, constraints and parasitics at the slow corner
suppress_message STA 1212
read_corner_libraries SS
if {$level eq "trachyte_mc"} {
    set partition_lib $::env(CHECKS_PARTITION_LIB)
    require_file $partition_lib
    read_liberty $partition_lib
}
read_db $database
read_sdc $sdc
if {$spef eq ""} {
    estimate_placement_parasitics $level
    puts "note  parasitics estimated from placement"
} else {
    require_file $spef
    read_spef $spef
}
set block [ord::get_db_block]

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
proc um {value} { ord::dbu_to_microns $value }
proc percent {part whole} { expr {$whole ? 100.0 * $part / $whole : 0.0} }

# Cell mix
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$type eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set slvt_share [percent $slvt $cells]
judge [expr {$cells > 0 && $slvt_share <= $slvt_limit}] \
    [format "SLVT %d of %d cells (%.1f%%, limit %.0f%%)" $slvt $cells $slvt_share $slvt_limit]

# Utilization, and the channels between partitions
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [percent $cell_area $free_area]
set utilization_text [format "utilization %.1f%% (%.0f um2 of cells on %.0f um2 of core outside macros)" \
    $utilization $cell_area $free_area]
if {$level eq "mc_channel"} {
    judge [expr {$utilization >= $utilization_limit}] "$utilization_text, target $utilization_limit%"
} else {
    puts "info  $utilization_text"
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mc_channel"} {
            set box [$inst getBBox]
            lappend partitions [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    judge [expr {[llength $partitions] == 4}] "4 partitions placed ([llength $partitions])"
    set partitions [lsort -integer -index 1 $partitions]
    for {set i 1} {$i < [llength $partitions]} {incr i} {
        lassign [lindex $partitions [expr {$i - 1}]] west_name - west_right west_bottom west_top
        lassign [lindex $partitions $i] east_name east_left - east_bottom east_top
        set side_by_side [expr {$east_bottom < $west_top && $west_bottom < $east_top}]
        set gap [um [expr {$east_left - $west_right}]]
        judge [expr {$side_by_side && $gap >= 0 && $gap <= $channel_limit}] \
            [format "channel %s to %s %.2f um (limit %.0f um)" $west_name $east_name $gap $channel_limit]
    }

    # SRAM pins against the global router's gcell lines in x: the detailed
    # router works in boxes of whole gcells, and a line through a pin let
    # the repair stage's route stop on it (flow/macros_trachyte_mc.tcl)
    set gcells [$block getGCellGrid]
    if {$gcells eq "NULL"} {
        judge 0 "the database holds the global router's gcell grid"
    } else {
        set lines [$gcells getGridX]
        set srams 0
        set crossed {}
        foreach inst [$block getInsts] {
            if {![string match fakeram* [[$inst getMaster] getName]]} continue
            incr srams
            set low {}
            set high {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                set box [$iterm getBBox]
                if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
                if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
            }
            foreach line $lines {
                if {$line >= $low && $line <= $high} {
                    lappend crossed [format "%s (%.3f um)" [$inst getName] [um $line]]
                    break
                }
            }
        }
        judge [expr {$srams == 24 && [llength $lines] > 0 && [llength $crossed] == 0}] \
            "gcell lines in x through SRAM pins: [llength $crossed] of $srams SRAMs[expr {[llength $crossed] ? ": [join $crossed {, }]" : ""}]"
    }
}

# Regional gates, found by instance name
set gates {}
foreach inst [$block getInsts] {
    if {[regexp $gate_pattern [$inst getName]]} { lappend gates $inst }
}
judge [expr {[llength $gates] == $gate_count}] "$gate_count regional gates found ([llength $gates])"
set gate_names [lmap gate $gates { $gate getName }]

# Flops behind a regional gate: the clock pin is traced back through
# buffers, inverters and the bank gates of synthesis
proc gate_behind {net} {
    global gate_names gate_of_net
    if {$net eq "NULL"} { return "" }
    set name [$net getName]
    if {[dict exists $gate_of_net $name]} { return [dict get $gate_of_net $name] }
    set found ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] in $gate_names} {
            set found [$inst getName]
        } elseif {[string match ICG* $master]} {
            set found [gate_behind [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set found [gate_behind [[$inst findITerm A] getNet]]
        }
    }
    dict set gate_of_net $name $found
    return $found
}
set gate_of_net [dict create]

set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    lappend flops $inst
}
set gated 0
set gate_loads [dict create]
foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set gate [gate_behind [$clock_pin getNet]]
    if {$gate ne ""} {
        incr gated
        dict incr gate_loads $gate
    }
}
foreach gate [lsort $gate_names] {
    set count [expr {[dict exists $gate_loads $gate] ? [dict get $gate_loads $gate] : 0}]
    puts "info  $gate drives $count flops"
}
set gated_share [percent $gated [llength $flops]]
judge [expr {$gated_share >= $gated_limit}] \
    [format "%d of %d flops behind a regional gate (%.1f%%, limit %.0f%%)" \
        $gated [llength $flops] $gated_share $gated_limit]

# The flop that divides a generated clock (cfg_clk at the top) is part of the
# clock network, not a leaf: the trunk taps it early on purpose, so it is
# left out of the insertion and skew figures below. It is found from the
# clock's source pin, back through buffers and inverters.
proc source_flop {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    while {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set inst $driver
    }
    return [$inst getName]
}
set flop_names [lmap flop $flops { $flop getName }]
set clock_network {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set source [lindex [get_property $clock sources] 0]
    set flop [source_flop $source]
    if {$flop in $flop_names} {
        lappend clock_network $flop
        judge 1 "$flop divides [get_name $clock], so it is left out of the insertion and skew figures as part of the clock network"
    } else {
        judge 0 "no flop divides [get_name $clock] behind [get_full_name $source], so its divider cannot be left out of the figures"
    }
}

# Insertion delay and trunk arrivals, late edge at SS with the SDC's derates
proc arrival {pin} { get_property $pin arrival_max_rise }

if {$::clock_tree_built} {
    foreach {clock limit} $latency_limits {
        set latest 0.0
        set latest_pin ""
        set earliest ""
        set earliest_pin ""
        set count 0
        foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock] || [$inst getName] in $clock_network} continue
            incr count
            set time [arrival $pin]
            if {$time > $latest} {
                set latest $time
                set latest_pin [get_full_name $pin]
            }
            if {$earliest eq "" || $time < $earliest} {
                set earliest $time
                set earliest_pin [get_full_name $pin]
            }
        }
        judge [expr {$count > 0 && $latest <= $limit}] [format \
            "%s insertion delay %.1f ps at %s (limit %d ps, %d flops)" $clock $latest $latest_pin $limit $count]

        # Skew within the level: the spread of the register arrivals, on
        # every register whether or not a path joins them, so it is the
        # pessimistic reading of the target
        if {$count > 0} {
            judge [expr {$latest - $earliest <= $skew_limit}] [format \
                "%s skew %.1f ps, %s at %.1f ps to %s (limit %.0f ps)" $clock \
                [expr {$latest - $earliest}] $earliest_pin $earliest $latest_pin $skew_limit]
        }
    }

    set domains [dict create]
    foreach gate $gates {
        set pin [get_pins [$gate getName]/CLK]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            judge 0 "[$gate getName]/CLK is reached by one clock ([llength $clocks])"
            continue
        }
        set time [arrival $pin]
        puts [format "info  %s/CLK %s arrival %.1f ps" [$gate getName] [get_name [lindex $clocks 0]] $time]
        dict lappend domains [get_name [lindex $clocks 0]] [list [$gate getName] $time]
    }
    foreach clock [lsort [dict keys $domains]] {
        set arrivals [lsort -real -index 1 [dict get $domains $clock]]
        set spread [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
        judge [expr {$spread <= $trunk_limit}] [format \
            "%s trunk spread %.1f ps over %d gates (limit %.0f ps)" $clock $spread [llength $arrivals] $trunk_limit]
    }
} else {
    judge 0 "insertion delay and trunk arrivals need a clock tree (ideal clocks)"
}

if {$failures} {
    puts "$level targets: $failures failed"
    exit 1
}
puts "$level targets: all passed"
