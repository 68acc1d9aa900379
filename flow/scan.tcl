# Scan: FLOW_SCAN_STEP=swap after the floorplan, stitch after global placement
source [file dirname [info script]]/kit.tcl
set step $::env(FLOW_SCAN_STEP)
set db [ord::get_db]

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

if {$step eq "swap"} {
    read_db $out/2_floorplan.odb
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
        if {[left_out $name]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH"

    # Gates from synthesis open in shift, as the regional ones do
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_pin [$inst findITerm SE]
        if {[$test_pin getNet] eq $scan_enable} continue
        set tie_net [$test_pin getNet]
        $test_pin disconnect
        $test_pin connect $scan_enable
        if {$tie_net ne "NULL"} { remove_dead_drivers $tie_net }
        incr joined
    }
    puts "scan: $joined clock gates joined to scan_en"
    write_db $out/3_scan.odb
    exit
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
set domains [dict create]

read_db $out/5_gplace.odb
set block [ord::get_db_block]

# Flops by chain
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

# Order by location: bands of ten rows, alternately west to east and back, so
# that each link is short and the chain starts and ends at the west edge
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set report [open $out/scan_chains.txt w]
foreach {clock chain} $scan_chains {
    set ordered {}
    foreach entry [dict get $flops $chain] {
        lassign $entry name x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $row $key $name]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set names {}
    foreach entry $ordered {
        set name [lindex $entry 2]
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        lappend names $name
    }

    # The RTL ties scan_out low; the chain's last flop takes over the port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dead_drivers $tie_net

    puts $report "chain $chain clock $clock length [llength $names]"
    puts $report "  scan_in\[$chain\]"
    foreach name $names { puts $report "  [string map {\\ {}} $name]" }
    puts $report "  scan_out\[$chain\]"
    puts "scan: chain $chain ($clock) has [llength $names] flops"
}
close $report

write_db $out/6_stitch.odb
