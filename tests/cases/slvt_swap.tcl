# Bad input for the SLVT target: a third of the cells swapped to their SLVT twin
read_db $::env(CASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set insts [$block getInsts]
set target [expr {[llength $insts] / 3}]
set swapped 0
foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {![regsub {_(R|L)$} $name _SL twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL" || [$master getType] ne "CORE"} continue
    $inst swapMaster $master
    if {[incr swapped] >= $target} break
}
puts "swapped $swapped cells to SLVT"
write_db $::env(CASE_OUT)
