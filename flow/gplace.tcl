# Global placement, timing driven
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/place_tools.tcl
read_db $out/4_pdn.odb
restrict_cells
read_sdc constraints/$level.func.sdc

# scan_en stays free here, so that the shift paths are timed and repaired
# along with the functional ones. It switches only between shift bursts, so
# its own paths get a bound of half a shift cycle rather than the functional
# budget, which leaves the shift mode's 40% input budget room.
unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
set_max_fanout $place_max_fanout [current_design]


# One timing reweight at half overflow, instead of the default two, keeps
# the stage inside the time CI allows. With timing 0 the placement is driven
# by wire length alone.
proc place_global {{timing 1}} {
    global place_density place_reweight_overflow
    if {$timing} {
        global_placement -timing_driven -density $place_density \
            -timing_driven_net_reweight_overflow $place_reweight_overflow
    } else {
        global_placement -density $place_density
    }
}

source $platform/setRC.tcl
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
place_global

# Register groups gathered into their boxes, in the order that the first
# placement gave them, and held there while the rest is placed again around
# them, by wire length: the first placement's timing reweight and the
# resizer's changes are kept. Timing driven again, the second placement of
# the top came out far apart on partition views a few picoseconds apart
# (runs t21 and t23: -95.6 and -367.7 ps with ideal clocks, the latter with
# the remap lookup and the DRS relay's data spread over 250 um); by wire
# length it read -96.4 ps on t23's views. The global placer's own regions could not serve: each region's free
# area came out negative, since it counted every placement blockage of the
# core as its own (GPL-0017), and the placement diverged (GPL-0307).
if {[info exists place_groups] && [llength $place_groups] > 0} {
    set gathered {}
    foreach {name box patterns} $place_groups {
        puts "place group $name"
        lappend gathered {*}[place_gather $box $patterns]
    }
    place_global 0
    foreach inst $gathered {
        $inst setPlacementStatus PLACED
    }
}
report_design_area

# Partial blockages cap the density of global placement only. The legaliser
# takes every blockage as a full one and could not place 86 cells out of
# the top's column bands (DPL-0036), so they end here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
write_db $out/5_gplace.odb
