# Core-side band along the north edge
#
# Every register and clock gate on core_clk goes into a fence along the north
# edge, beside the core_clk pin and the top's buses. That is the write side of
# the core-to-channel crossings, the read side of the channel-to-core ones, the
# core port and their synchronisers. The band is sized from their area at
# place_band_density. It is laid here rather than in the floorplan, because
# the scan stage replaces every flop and a group keeps the old instances.

source $flow_dir/clock_tools.tcl
set block [ord::get_db_block]

proc core_side_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lappend cells $inst
        if {[is_gate $inst]} { set cells [concat $cells [core_side_cells [[$inst findITerm GCLK] getNet]]] }
    }
    return $cells
}

set core_cells [lsort -unique [core_side_cells [[$block findBTerm core_clk] getNet]]]
set band_area 0.0
foreach inst $core_cells {
    set master [$inst getMaster]
    set band_area [expr {$band_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set band_width [expr {[ord::dbu_to_microns [$core dx]]}]
set row_height 0.27
set band_height [expr {$row_height * ceil($band_area / $place_band_density / $band_width / $row_height)}]
set band_top [ord::dbu_to_microns [$core yMax]]
set band_bottom [expr {$band_top - $band_height}]
puts [format "regions: core side %d cells, %.0f um2, band %.2f um from y %.2f" \
    [llength $core_cells] $band_area $band_height $band_bottom]

set region [odb::dbRegion_create $block core_side]
odb::dbBox_create $region [$core xMin] [ord::microns_to_dbu $band_bottom] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region core_side]
foreach inst $core_cells { $group addInst $inst }
