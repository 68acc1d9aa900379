# Bad input for flat timing: a partition exception that the flat run cannot
# carry over to the copies, which has to stop the run
source constraints/mc_channel.func.sdc
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks ch_clk]
