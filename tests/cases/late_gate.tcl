# Bad input for trunk arrivals and insertion delay: twelve buffers put in
# front of the tracker's regional gate, which delays it and every flop behind it
read_db $::env(CASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set gate [$block findInst u_tracker_gate.gate]
set clock_pin [$gate findITerm CLK]
set net [$clock_pin getNet]
lassign [$gate getLocation] x y
set master [$db findMaster BUFx2_ASAP7_75t_R]
$clock_pin disconnect
for {set i 0} {$i < 12} {incr i} {
    set buffer [odb::dbInst_create $block $master case_delay_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block case_delay_net_$i]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "u_tracker_gate.gate behind 12 buffers"
write_db $::env(CASE_OUT)
