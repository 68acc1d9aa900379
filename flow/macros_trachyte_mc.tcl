# Partitions, buffer columns and the remap block. The partitions sit on the
# south edge with their DFI pins facing the PHYs. Each buffer column sits above
# its partition, the read pair next to the partition and the write pair above
# it, and each pair faces a central channel that holds the column's buffer
# control. The remap block sits between columns 1 and 2, on the way from the
# request port to the partitions.

proc um {value} { ord::dbu_to_microns $value }
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]

# Partitions sit a strip above the south edge, whose rows hold the top's own
# buffers on the DFI, channel clock and channel reset ports below them
set partition_bottom [expr {$row_height * ceil(($core_bottom + $floorplan_port_strip) / $row_height)}]

# Partitions
set partition_width [um [[[ord::get_db] findMaster mc_channel] getWidth]]
set partition_height [um [[[ord::get_db] findMaster mc_channel] getHeight]]
# Each one starts the gap after its neighbour's actual edge, rounded down to
# a grid of 0.432 um, which holds both the 0.054 um sites and the 0.048 um
# track pitch that place_macro rounds a location up to. Rounded to the sites
# alone, the channels of run t12 grew to 8.004 um.
set macro_grid 0.432
set x $core_left
foreach channel {0 1 2 3} {
    place_macro -macro_name u_ch$channel -location [list $x $partition_bottom] -orientation R0
    set right [um [[[$block findInst u_ch$channel] getBBox] xMax]]
    set x [expr {$macro_grid * floor(($right + $floorplan_partition_gap) / $macro_grid)}]
}

# SRAMs by role, from their instance names
set buffers {}
set ways {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {g_column\[(\d)\]\.u_(read|write)_buffer\.u_(lower|upper)\.} $name -> column kind half]} {
        dict set buffers $column $kind $half [$inst getName]
    } elseif {[regexp {u_remap\.g_way\[(\d)\]\.} $name -> way]} {
        dict set ways $way [$inst getName]
    }
}
if {[dict size $buffers] != 4 || [dict size $ways] != 8} {
    error "macros: expected 4 buffer columns and 8 remap ways, found [dict size $buffers] and [dict size $ways]"
}

# A pair: the left SRAM mirrored so that both pin edges face the channel
# between them
set buffer_width 33.25
set buffer_height 46.8
set way_width 16.72
proc place_pair {left right x y width channel} {
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    place_macro -macro_name $right -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

# Pin edges off the global router's gcell lines. The detailed router works
# in boxes of whole gcells and, on a routed net, takes only the access
# points of a pin that lie in the box holding the wire end on the pin: where
# a gcell line in x ran through an SRAM's pins (36 nm deep on M4), a wire
# end on the pin's outer 4 nm lay in another box than its access points,
# and the repair stage's route stopped on a pin without access (DRT-1231,
# column 0's upper SRAMs in runs t23 to t25). A pair at x has its pins at
# [x + width - depth, x + width] (mirrored) and [x + width + channel,
# x + width + channel + depth]; the pair moves by the smallest step, in
# either direction, that leaves floorplan_gcell_clearance um between every
# gcell line (every floorplan_gcell um from the die's origin) and both pin
# spans.
set pin_depth 0.036
proc clear_of_gcells {x width channel} {
    global floorplan_gcell floorplan_gcell_clearance pin_depth
    set grid [ord::microns_to_dbu $floorplan_gcell]
    set clearance [ord::microns_to_dbu $floorplan_gcell_clearance]
    set spans [list [expr {$width - $pin_depth}] $width \
        [expr {$width + $channel}] [expr {$width + $channel + $pin_depth}]]
    for {set step 0} {$step < $grid} {incr step} {
        foreach shift [list $step [expr {-$step}]] {
            set clear 1
            foreach {low high} $spans {
                set low [expr {[ord::microns_to_dbu [expr {$x + $low}]] + $shift - $clearance}]
                set high [expr {[ord::microns_to_dbu [expr {$x + $high}]] + $shift + $clearance}]
                # a line k * grid with low <= k * grid <= high
                if {($high / $grid) * $grid >= $low} { set clear 0 }
            }
            if {$clear} { return [expr {$x + [ord::dbu_to_microns $shift]}] }
        }
    }
    error "macros: no position near x = $x keeps the pins of a pair clear of the gcell lines"
}

# Columns over their partitions' data pins. The wd_data and rd_data pins lie
# east of the partition's centre, and a channel placed over their mean keeps
# the data bits from running sideways along the column gap. Columns 1 and 2
# give way equally to the remap block between them.
set data_sum 0.0
set data_count 0
foreach mterm [[[ord::get_db] findMaster mc_channel] getMTerms] {
    if {![regexp {^(wd|rd)_data\[} [$mterm getName]]} continue
    set box [$mterm getBBox]
    set data_sum [expr {$data_sum + [um [expr {[$box xMin] + [$box xMax]}]] / 2}]
    incr data_count
}
set data_offset [expr {$data_sum / $data_count}]
set column_width [expr {2 * $buffer_width + $floorplan_buffer_channel}]
set remap_width [expr {4 * $way_width + 2 * $floorplan_way_channel + $floorplan_pair_gap}]
set reach [expr {$remap_width / 2 + $floorplan_pair_gap + $column_width / 2}]
set lowest_row [expr {$partition_bottom + $partition_height + $floorplan_column_gap}]
set upper_row [expr {$lowest_row + $buffer_height + $floorplan_row_gap}]
set centres {}
foreach column {0 1 2 3} {
    lappend centres [expr {[um [[[$block findInst u_ch$column] getBBox] xMin]] + $data_offset}]
}
set remap_centre [expr {([lindex $centres 1] + [lindex $centres 2]) / 2}]
lset centres 1 [expr {min([lindex $centres 1], $remap_centre - $reach)}]
lset centres 2 [expr {max([lindex $centres 2], $remap_centre + $reach)}]
foreach column {0 1 2 3} centre $centres {
    set x [clear_of_gcells [expr {$centre - $column_width / 2}] $buffer_width $floorplan_buffer_channel]
    place_pair [dict get $buffers $column read lower] [dict get $buffers $column read upper] \
        $x $lowest_row $buffer_width $floorplan_buffer_channel
    place_pair [dict get $buffers $column write lower] [dict get $buffers $column write upper] \
        $x $upper_row $buffer_width $floorplan_buffer_channel
}

# Remap block: ways 0 to 3 on the lower row, 4 to 7 above, in mirrored pairs
set remap_left [expr {$remap_centre - $remap_width / 2}]
foreach {first row} [list 0 $lowest_row 4 $upper_row] {
    foreach pair {0 1} {
        set way [expr {$first + 2 * $pair}]
        set x [expr {$remap_left + $pair * (2 * $way_width + $floorplan_way_channel + $floorplan_pair_gap)}]
        set x [clear_of_gcells $x $way_width $floorplan_way_channel]
        place_pair [dict get $ways $way] [dict get $ways [expr {$way + 1}]] $x $row $way_width $floorplan_way_channel
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Each SRAM's pin span as placed, against the gcell lines
set grid [ord::microns_to_dbu $floorplan_gcell]
set depth [ord::microns_to_dbu $pin_depth]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { set low [$box xMin]; set high [expr {[$box xMin] + $depth}] }
        MY { set low [expr {[$box xMax] - $depth}]; set high [$box xMax] }
        default { error "macros: [$inst getName] placed [$inst getOrient]" }
    }
    if {($high / $grid) * $grid >= $low} {
        error "macros: a gcell line runs through the pins of [$inst getName] ([um $low] to [um $high] um)"
    }
}

# Keep-outs. The gaps between partitions carry no logic, and the narrow
# channels between SRAM rows are left to the routes that leave the pins,
# so the placer does not pack them.
for {set channel 0} {$channel < 3} {incr channel} {
    set left [[[$block findInst u_ch$channel] getBBox] xMax]
    set right [[[$block findInst u_ch[expr {$channel + 1}]] getBBox] xMin]
    set blockage [odb::dbBlockage_create $block $left [ord::microns_to_dbu $partition_bottom] \
        $right [ord::microns_to_dbu [expr {$partition_bottom + $partition_height}]]]
}
set row_gap_bottom [expr {$lowest_row + $buffer_height}]
set row_gap_top $upper_row
set blockage [odb::dbBlockage_create $block \
    [$core xMin] [ord::microns_to_dbu $row_gap_bottom] [$core xMax] [ord::microns_to_dbu $row_gap_top]]
$blockage setSoft

# Each column's channel holds the pin edges of all four of its SRAMs, some
# 520 pins a SRAM on M4, and the band below the column holds the partition's
# data pins that the column reads and writes. The placer filled column 1's
# channel to 48% of its area with logic and buffers in run t8 (columns 0
# and 3: 15%), and the detailed route left most of its 9,655 violations in
# that channel and the band under it. Partial blockages cap the logic that
# global placement puts there (to floorplan_channel_density percent of the
# sites) over each channel, from the read pair's foot to the top of the
# write pair, and over the whole band between the partitions' edges and the
# lowest SRAM row. With the band capped under the columns only (run t9), the
# route left its last 494 violations in that band beside and between them,
# under the remap block and between columns 0 and 1. The global placement
# stage removes the caps once it has run.
set partition_top [expr {$partition_bottom + $partition_height}]
set boxes [list [list $core_left $partition_top [um [$core xMax]] $lowest_row]]
foreach column {0 1 2 3} centre $centres {
    set left [expr {$centre - $floorplan_buffer_channel / 2}]
    lappend boxes [list $left $lowest_row [expr {$left + $floorplan_buffer_channel}] [expr {$upper_row + $buffer_height}]]
}
foreach box $boxes {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box { ord::microns_to_dbu $value }]]
    $blockage setMaxDensity $floorplan_channel_density
}
