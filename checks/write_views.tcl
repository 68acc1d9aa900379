# Netlist and placement-estimated SPEF of a database without routing, for
# flat timing before the final views exist
source [file dirname [info script]]/libraries.tcl
set level $::env(CHECKS_LEVEL)
set database $::env(CHECKS_DB)
set netlist $::env(CHECKS_NETLIST)
set spef $::env(CHECKS_SPEF)
require_file $database

suppress_message STA 1212
read_corner_libraries SS
read_db $database
estimate_placement_parasitics $level -spef_file $spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "views: $netlist $spef"
