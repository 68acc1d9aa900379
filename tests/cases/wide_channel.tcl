# Bad input for the channel target: u_ch3 moved 4 um east, leaving a 12 um channel
read_db $::env(CASE_DB)
set inst [[ord::get_db_block] findInst u_ch3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y
puts "u_ch3 moved to [ord::dbu_to_microns [expr {$x + [ord::microns_to_dbu 4.0]}]] um"
write_db $::env(CASE_OUT)
