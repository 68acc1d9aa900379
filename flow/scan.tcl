# Scan: FLOW_SCAN_STEP=swap after the floorplan, stitch after global placement
source [file dirname [info script]]/kit.tcl
set step $::env(FLOW_SCAN_STEP)
set db [ord::get_db]

source $flow_dir/scan_tools.tcl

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

read_db $out/5_gplace.odb
set block [ord::get_db_block]

set flops [chain_flops]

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

    set names [lmap entry $ordered {lindex $entry 2}]

    # The RTL ties scan_out low; the chain's last flop takes over the port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    link_chain $chain $clock [[$block findBTerm "scan_in\[$chain\]"] getNet] $port $names $report
    remove_dead_drivers $tie_net
}
close $report

write_db $out/6_stitch.odb
