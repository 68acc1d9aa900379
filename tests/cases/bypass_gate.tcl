# Bad input for the gated share: the core-side gate's loads moved onto its clock input
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set gate [$block findInst u_core_gate.gate]
set clock [[$gate findITerm CLK] getNet]
set gated [[$gate findITerm GCLK] getNet]
set moved 0
foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $clock
    incr moved
}
puts "moved $moved loads of u_core_gate.gate"
write_db $::env(CASE_OUT)
