# Placed timing in one mode (FLOW_MODE), appended to place_timing.txt
source [file dirname [info script]]/kit.tcl
set mode $::env(FLOW_MODE)
read_db $out/7_place.odb
read_sdc constraints/$level.$mode.sdc

source $platform/setRC.tcl
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
estimate_parasitics -placement

set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set total [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
set report [open $out/place_timing.txt a]
puts $report [format "%-6s %10s %12s %10s" $mode $setup $total $hold]
if {$mode eq "func"} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    puts $report [format "slvt %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format end > $out/place_timing_$mode.txt
report_checks -path_delay max -fields {slew cap fanout} >> $out/place_timing_$mode.txt
