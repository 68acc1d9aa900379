# The mean register arrival of each clock of a routed level at one corner, on
# its final database and SPEF: the figures behind the top's virtual PHY clock
# latency at each corner (constraints/trachyte_mc.func.sdc). Prints one line
# a clock and fails on a clock that reaches no register.
source [file dirname [info script]]/libraries.tcl
set level $::env(MEANS_LEVEL)
set corner $::env(MEANS_CORNER)
set db $::env(MEANS_DB)
set spef $::env(MEANS_SPEF)
require_file $db
require_file $spef
read_corner_libraries $corner
read_db $db
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
read_spef $spef
foreach clock [lsort [lmap c [get_clocks *] { get_property $c name }]] {
    if {[get_property [get_clocks $clock] is_virtual]} continue
    set mean [mean_clock_arrival $clock]
    if {$mean == 0.0} { stop "$clock reaches no register at $corner" }
    puts [format "clock_means %s %s %-10s %8.1f" $level $corner $clock $mean]
}
