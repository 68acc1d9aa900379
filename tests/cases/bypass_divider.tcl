# Bad input for the divider flop's exclusion: cfg_clk's source buffer fed
# straight from the core_clk pin, so no flop divides cfg_clk
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set buffer [$block findInst u_cfg_divider.cfg_clk_buffer0]
set input [$buffer findITerm A]
$input disconnect
$input connect [[$block findBTerm core_clk] getNet]
write_db $::env(CASE_OUT)
