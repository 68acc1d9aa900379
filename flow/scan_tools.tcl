# Scan chain procedures for flow/scan.tcl and flow/cts.tcl

# Synchroniser stages and the cfg_clk divider stay out of the chains. Flops
# with an asynchronous set or reset have no scan twin, so they stay out too.
proc left_out {name} {
    regexp {stage1_q|stage2_q|cfg_clk_q|u_cfg_divider\.core_reset_q} $name
}

# Tie cells and buffers left without a load, then their nets
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
    set inputs {}
    foreach inst $drivers {
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_drivers $input }
}

# Clock domain of a clock net: follow it back through buffers and gates to a
# clock port, or to the divider flop of cfg_clk
proc clock_domain {net} {
    global domains
    set name [$net getName]
    if {[dict exists $domains $name]} { return [dict get $domains $name] }
    set domain ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set domain [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$domain eq "" && $driver ne ""} {
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match *cfg_clk_q* [$source getName]]} {
            set domain cfg_clk
        } elseif {[string match ICG* $master]} {
            set domain [clock_domain [[$source findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set domain [clock_domain [[$source findITerm A] getNet]]
        }
    }
    dict set domains $name $domain
    return $domain
}

# Buffers left without a load once a scan input has moved, back to the first
# cell that is not a buffer
proc remove_dead_buffers {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { remove_dead_buffers $input }
}

# Links one chain through the flops named, in order, from the net that
# scan_in feeds to the pin that drives scan_out, and lists it in the report
proc link_chain {chain clock start_net end_pin names report} {
    global block
    set previous $start_net
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $end_pin connect $previous

    puts $report "chain $chain clock $clock length [llength $names]"
    puts $report "  scan_in\[$chain\]"
    foreach name $names { puts $report "  [string map {\\ {}} $name]" }
    puts $report "  scan_out\[$chain\]"
    puts "scan: chain $chain ($clock) has [llength $names] flops"
}

# Scan flops by chain, each as {name x y}, with chains by clock as
# scan_chains gives them
proc chain_flops {} {
    global block scan_chains domains
    set domains [dict create]
    set flops [dict create]
    foreach {clock chain} $scan_chains {
        dict set flops $chain {}
    }
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_domain [[$inst findITerm CLK] getNet]]
        if {![dict exists $scan_chains $clock]} {
            error "scan: [$inst getName] is clocked from '$clock', which has no chain"
        }
        lassign [$inst getLocation] x y
        dict lappend flops [dict get $scan_chains $clock] [list [$inst getName] $x $y]
    }
    return $flops
}

# Region of a clock net: the first net upstream that regions names (a
# regional gate's output or a free-running branch), or ""
proc clock_region {net regions} {
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $regions $name]} { return [dict get $regions $name] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Nearest-neighbour order of items {x y ...} from the point (x, y)
proc nearest_order {items x y} {
    set ordered {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend ordered $item
        set items [lreplace $items $best $best]
        lassign $item x y
    }
    return $ordered
}

# Chains again once the tree is built: region by region from west to east,
# leaf net by leaf net within a region, so that most links join flops on one
# leaf and need no hold buffer. regions maps each region's root net name to
# its label.
proc restitch_by_leaf {regions report_path} {
    global block scan_chains
    set flops [chain_flops]
    set report [open $report_path w]
    foreach {clock chain} $scan_chains {
        # Chain ends: after the scan_in port buffer, and before the scan_out one
        set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set loads [lmap iterm [$start getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set start [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set end $port
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set end [[$iterm getInst] findITerm A]
            }
        }

        # Old links
        set old_nets [list [[$end getNet] getName]]
        $end disconnect
        set groups [dict create]
        foreach entry [dict get $flops $chain] {
            lassign $entry name x y
            set inst [$block findInst $name]
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} { lappend old_nets [[$scan_input getNet] getName] }
            $scan_input disconnect
            set leaf [[$inst findITerm CLK] getNet]
            set region [clock_region $leaf $regions]
            dict lappend groups $region [list $x $y $name [$leaf getName]]
        }

        # Regions by the x of their centre
        set region_order {}
        dict for {region members} $groups {
            set sum 0
            foreach member $members { incr sum [lindex $member 0] }
            lappend region_order [list [expr {$sum / [llength $members]}] $region]
        }
        set names {}
        set core [$block getCoreArea]
        set x [$core xMin]
        set y [$core yMin]
        foreach entry [lsort -integer -index 0 $region_order] {
            set region [lindex $entry 1]
            set leaves [dict create]
            foreach member [dict get $groups $region] { dict lappend leaves [lindex $member 3] $member }
            set centres {}
            dict for {leaf members} $leaves {
                set sum_x 0
                set sum_y 0
                foreach member $members {
                    incr sum_x [lindex $member 0]
                    incr sum_y [lindex $member 1]
                }
                lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
            }
            foreach centre [nearest_order $centres $x $y] {
                foreach member [nearest_order [dict get $leaves [lindex $centre 2]] $x $y] {
                    lappend names [lindex $member 2]
                    lassign $member x y
                }
            }
        }
        link_chain $chain $clock $start $end $names $report
        foreach name [lsort -unique $old_nets] {
            set net [$block findNet $name]
            if {$net ne "NULL"} { remove_dead_buffers $net }
        }
    }
    close $report
}
