# Bad input for flat timing: the top's functional SDC with uncertainty that no
# path can meet, 600 ps of setup and 500 ps of hold
source constraints/trachyte_mc.func.sdc
set_clock_uncertainty -setup 600 [all_clocks]
set_clock_uncertainty -hold 500 [all_clocks]
