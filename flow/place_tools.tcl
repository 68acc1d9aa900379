# Gathering of register groups for global placement

# place_gather BOX PATTERNS: moves the placed cells whose names match
# PATTERNS into BOX {x0 y0 x1 y1} (um) and fixes them there (FIRM), keeping
# their order in x and in y from the placement before: the cell of rank k
# in x goes to x0 + (k + 1/2) w / n, and likewise in y. Returns the cells.
proc place_gather {box patterns} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} { continue }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells $inst
                break
            }
        }
    }
    set count [llength $cells]
    if {$count == 0} {
        error "place_gather: no movable cell matches $patterns"
    }
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    set by_x {}
    set by_y {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend by_x [list $x $inst]
        lappend by_y [list $y $inst]
    }
    set new_x [dict create]
    set rank 0
    foreach entry [lsort -integer -index 0 $by_x] {
        set inst [lindex $entry 1]
        set width [[$inst getMaster] getWidth]
        dict set new_x $inst [expr {$x0 + int(($rank + 0.5) * ($x1 - $x0 - $width) / $count)}]
        incr rank
    }
    set rank 0
    foreach entry [lsort -integer -index 0 $by_y] {
        set inst [lindex $entry 1]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [dict get $new_x $inst] [expr {$y0 + int(($rank + 0.5) * ($y1 - $y0 - $height) / $count)}]
        $inst setPlacementStatus FIRM
        incr rank
    }
    puts [format "place_gather: %d cells into %s" $count $box]
    return $cells
}
