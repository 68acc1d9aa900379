# Netlist and placement-estimated SPEF of a database without routing, for
# flat timing before the final views exist
source [file dirname [info script]]/libraries.tcl
set database $::env(CHECKS_DB)
set netlist $::env(CHECKS_NETLIST)
set spef $::env(CHECKS_SPEF)
require_file $database

suppress_message STA 1212
read_corner_libraries SS
read_db $database
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "views: $netlist $spef"
