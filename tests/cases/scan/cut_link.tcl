# Placed partition with the SI pin of the middle flop of chain 1 left open
set source $::env(CASE_DB)
set out $::env(CASE_OUT)
file mkdir $out
read_db $source
set block [ord::get_db_block]

# Middle flop of chain 1 in the stitch step's list
set names {}
set chain ""
set file [open [file dirname $source]/scan_chains.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} continue
    set name [string trim $line]
    if {$chain eq "1" && ![string match scan_* $name]} { lappend names $name }
}
close $file
set name [lindex $names [expr {[llength $names] / 2}]]
# The list drops the escapes of the database names
set inst NULL
foreach candidate [$block getInsts] {
    if {[string map {\\ {}} [$candidate getName]] eq $name} { set inst $candidate }
}
if {$inst eq "NULL"} { error "cut_link: no instance $name" }
[$inst findITerm SI] disconnect
puts "cut_link: SI of $name (flop [expr {[llength $names] / 2 + 1}] of [llength $names] in chain 1) left open"

write_db $out/7_place.odb
file copy -force [file dirname $source]/scan_chains.txt $out/scan_chains.txt
