# Balance of the regional clock trees on the routed database, sourced by
# flow/eco.tcl once the extraction is read and before the repair. The tree
# stage balances the regional gates' subtrees on estimated clock wires; once
# routed they spread further (run t13: core_clk registers from 562.0 ps in
# the port band to 792.1 ps in column 1's read buffer, against 640 to 665 ps
# after the tree). Each regional gate's mean leaf arrival is moved towards
# one target by whole pads: pads are added after an early gate, as the tree
# stage adds them, and a late gate loses pads from the chains that only it
# hangs on, the pads between its output and its subtree first and then those
# ahead of its tap. The target is the midpoint of the gates' means, or the
# lowest mean that the latest gate can reach if that is later.
#
# Only the nets at a changed pad change; eco.tcl routes them again with the
# repair's nets, and the repair times them on placement estimates.

source $flow_dir/clock_tools.tcl
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_pad {inst} {
    regexp {^(cts|eco_clock)_pad_} [$inst getName]
}

proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} { return "" }
    return [lindex $loads 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Pads that only this gate hangs on: the chain after its GCLK, then the
# chain ahead of its CLK up to the first net with another load
proc removable_pads {gate} {
    global block
    set inst [$block findInst $gate]
    set pads {}
    set net [[$inst findITerm GCLK] getNet]
    while {[set load [single_load $net]] ne "" && [is_pad [$load getInst]]} {
        lappend pads [$load getInst]
        set net [[[$load getInst] findITerm Y] getNet]
    }
    set net [[$inst findITerm CLK] getNet]
    while {[single_load $net] ne ""} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set up [$driver getInst]
        if {[is_pad $up]} {
            lappend pads $up
        } elseif {![is_buffer $up]} {
            break
        }
        set net [[$up findITerm A] getNet]
    }
    return $pads
}

# A pad leaves the tree through the resizer, so that the parasitics of the
# nets it joins are estimated again; edits made straight in the database
# left the estimator with nets it had not updated, and the next repair
# stopped on EST-0104 (run t15). remove_buffers strips every buffer of the
# design when its argument is empty or matches nothing, so the name is
# checked first.
proc remove_pad {inst} {
    global block
    set name [$inst getName]
    if {$name eq "" || [$block findInst $name] eq "NULL" || ![is_pad $inst]} {
        error "eco: no pad named '$name' to remove"
    }
    remove_buffers $name
}

set eco_clock_pads 0
proc add_pads {gate count} {
    global block cts_pad_buffer eco_clock_pads
    set inst [$block findInst $gate]
    set net [[$inst findITerm GCLK] getNet]
    set box [$inst getBBox]
    for {set i 0} {$i < $count} {incr i} {
        incr eco_clock_pads
        insert_buffer -buffer_cell $cts_pad_buffer -net [$net getName] -location [list \
            [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}]] \
            -buffer_name eco_clock_pad_$eco_clock_pads -net_name eco_clock_pad_net_$eco_clock_pads
    }
}

proc gate_mean {gate} {
    global block
    set arrivals {}
    foreach iterm [leaves_below [[[$block findInst $gate] findITerm GCLK] getNet]] {
        set time [arrival $iterm]
        if {$time ne "" && $time ne "INF"} { lappend arrivals $time }
    }
    if {![llength $arrivals]} { return "" }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc regional_gates {clock} {
    global block cts_trunks
    set gates {}
    foreach gate [dict get $cts_trunks $clock] {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {$name eq $gate || [string match ${gate}_part* $name]} { lappend gates $name }
        }
    }
    return [lsort $gates]
}

# The pads' delay on the extraction
proc routed_pad_delay {} {
    global block cts_pad_delay
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match cts_pad_* [$inst getName]]} continue
        set in [arrival [$inst findITerm A]]
        set out [arrival [$inst findITerm Y]]
        if {$in eq "" || $out eq "" || $in eq "INF" || $out eq "INF"} continue
        set sum [expr {$sum + $out - $in}]
        incr count
    }
    if {$count == 0} { return $cts_pad_delay }
    expr {$sum / $count}
}

set block [ord::get_db_block]
set pad_delay [routed_pad_delay]
set report [open $out/eco_clock_balance.txt w]
puts $report [format "routed pad delay %.1f ps" $pad_delay]
puts $report [format "%-28s %10s %10s %8s %8s" gate mean_ps target_ps removable change]
foreach clock $eco_clock_balance_clocks {
    set gates [regional_gates $clock]
    set means {}
    set lowest {}
    foreach gate $gates {
        set mean [gate_mean $gate]
        if {$mean eq ""} { error "eco: no leaf arrival below $gate" }
        dict set means $gate $mean
        set removable [removable_pads $gate]
        dict set lowest $gate [expr {$mean - [llength $removable] * $pad_delay}]
    }
    set values [dict values $means]
    set target [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
    set target [tcl::mathfunc::max $target {*}[dict values $lowest]]
    foreach gate $gates {
        set mean [dict get $means $gate]
        set removable [removable_pads $gate]
        set steps [expr {round(($target - $mean) / $pad_delay)}]
        if {$steps > 0} {
            add_pads $gate $steps
        } elseif {$steps < 0} {
            set steps [expr {max($steps, -[llength $removable])}]
            foreach inst [lrange $removable 0 [expr {-$steps - 1}]] { remove_pad $inst }
        }
        puts $report [format "%-28s %10.1f %10.1f %8d %+8d" $gate $mean $target [llength $removable] $steps]
    }
}
close $report
puts "eco: routed clock balance, [exec cat $out/eco_clock_balance.txt]"
