# Placed top with a chain 0 flop named as the cfg_clk divider's reset
# register, as if that register had been scanned
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set flop NULL
while {$flop eq "NULL"} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set load [$iterm getInst] }
    }
    if {[$load findITerm SI] ne "NULL"} {
        set flop $load
    } else {
        set net [[$load findITerm Y] getNet]
    }
}
puts "scanned_divider: [$flop getName] renamed"
$flop rename {u_cfg_divider.core_reset_q_scanned}
write_db $::env(CASE_OUT)
