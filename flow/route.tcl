# Detailed routing on the global routes, which the database holds
source [file dirname [info script]]/kit.tcl
read_db $out/9_groute.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ASAP7 has no antenna rules, so no diodes are placed
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -verbose 1
check_antennas
write_db $out/10_route.odb
