# Bad input for trunk arrivals and insertion delay: the tracker's regional
# gate moved to the far corner of the partition, away from its trunk and leaves
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set gate [$block findInst u_tracker_gate.gate]
set core [$block getCoreArea]
lassign [$gate getLocation] x y
if {$x - [$core xMin] > [$core xMax] - $x} {
    set x [$core xMin]
} else {
    set x [expr {[$core xMax] - [[$gate getMaster] getWidth]}]
}
if {$y - [$core yMin] > [$core yMax] - $y} {
    set y [$core yMin]
} else {
    set y [expr {[$core yMax] - [[$gate getMaster] getHeight]}]
}
$gate setPlacementStatus PLACED
$gate setLocation $x $y
puts "u_tracker_gate.gate moved to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
write_db $::env(CASE_OUT)
