# Balance of the clock trees that flow/cts.tcl built. The tree builder
# balances each listed net on its own, so a gated subtree ends later than the
# free branch beside it by the gate's delay and its own depth. Subtrees are
# padded at their roots, a gate's CLK or a buffer's input, with buffers whose
# delay is measured after each round.

set pad_count 0
set pads {}

# The mean delay of the pads placed so far, once the timer has them
set pad_delay $cts_pad_delay

# Trunk arrivals first: the taps of one clock are padded to the latest gate.
# A partition's clock pin counts as a gate that sees the edge its own
# pin-to-gate latency (cts_block_latency) after the pin, so that the
# partition's gates land with the top's.
if {![info exists cts_block_latency]} { set cts_block_latency {} }
proc trunk_ends {clock gates} {
    global block cts_blocks cts_block_latency
    set ends {}
    foreach gate $gates {
        lappend ends [list [[$block findInst $gate] findITerm CLK] $gate 0]
    }
    if {[dict exists $cts_block_latency $clock] && [dict exists $cts_blocks $clock]} {
        set latency [dict get $cts_block_latency $clock]
        foreach name [dict get $cts_blocks $clock] {
            lassign [split $name /] instance terminal
            set inst [$block findInst $instance]
            if {![[$inst getMaster] isBlock]} continue
            lappend ends [list [$inst findITerm $terminal] "" $latency]
        }
    }
    return $ends
}
proc end_arrival {end} {
    lassign $end pin gate latency
    if {$gate ne ""} { return [gate_arrival $gate] }
    expr {[arrival $pin] + $latency}
}
foreach round {1 2} {
    foreach {clock gates} $cts_trunks {
        set ends [trunk_ends $clock $gates]
        if {![llength $ends]} continue
        set latest [tcl::mathfunc::max {*}[lmap end $ends {end_arrival $end}]]
        foreach end $ends {
            set count [expr {int(($latest - [end_arrival $end]) / $pad_delay + 0.3)}]
            if {$count < 1} continue
            foreach iterm [[[lindex $end 0] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { pad [[$iterm getInst] findITerm A] $count }
            }
        }
    }
    estimate_parasitics -placement
    measure_pads
}

# Then each subtree against the latest mean of its clock. A regional gate's
# own subtree is padded after the gate, so that the trunk arrivals stay
# balanced.
set regional_nets {}
foreach {clock gates} $cts_trunks {
    foreach gate $gates {
        lappend regional_nets [[[[$block findInst $gate] findITerm GCLK] getNet] getName]
    }
}
# A clock listed in cts_follow is balanced to the latest subtree of the
# clock that it follows where that is later than its own, so that its flops
# land with the other clock's (the top's cfg_clk with core_clk). The clock
# followed comes first in cts_trunks.
if {![info exists cts_follow]} { set cts_follow {} }
set subtree_targets [dict create]
foreach {clock gates} $cts_trunks {
    set roots {}
    foreach gate $gates {
        lappend roots [[[$block findInst $gate] findITerm GCLK] getNet]
    }
    foreach {gate free} $free_nets {
        if {[lsearch -exact $gates $gate] >= 0} { lappend roots [$block findNet $free] }
    }
    if {![llength $roots]} continue
    foreach round {1 2 3} {
        set means {}
        foreach net [subtree_nets $roots] {
            set mean [direct_mean $net]
            if {$mean ne ""} { lappend means $mean }
        }
        set target [tcl::mathfunc::max {*}$means]
        set spread [expr {$target - [tcl::mathfunc::min {*}$means]}]
        if {[dict exists $cts_follow $clock]} {
            set leader [dict get $cts_follow $clock]
            if {![dict exists $subtree_targets $leader]} {
                error "cts_follow: $clock follows $leader, which is not balanced before it"
            }
            set target [expr {max($target, [dict get $subtree_targets $leader])}]
        }
        set before $pad_count
        set ::needs {}
        foreach root $roots {
            need $root $target
            pad_tree $root 0
        }
        estimate_parasitics -placement
        measure_pads
        puts [format "cts: %s round %d, latest subtree %.1f ps, spread %.1f ps, %d pads of %.1f ps" \
            $clock $round $target $spread [expr {$pad_count - $before}] $pad_delay]
    }
    dict set subtree_targets $clock $target
}

# Latency at each regional gate, and the spread of the leaves
set report [open $out/cts_latency.txt w]
puts $report [format "%-28s %-10s %10s %12s %12s" gate clock trunk_ps leaves_min leaves_max]
foreach {clock gates} $cts_trunks {
    foreach gate $gates {
        set arrivals [lmap iterm [leaves_below [[[$block findInst $gate] findITerm GCLK] getNet]] {
            arrival $iterm
        }]
        puts $report [format "%-28s %-10s %10.1f %12.1f %12.1f" $gate $clock [gate_arrival $gate] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
foreach {clock names} $cts_blocks {
    foreach name $names {
        lassign [split $name /] instance terminal
        set inst [$block findInst $instance]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        puts $report [format "%-28s %-10s %10.1f %12s %12s" $name $clock [arrival [$inst findITerm $terminal]] - -]
    }
}
close $report
report_clock_skew
report_clock_latency

