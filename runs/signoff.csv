name,figure,value
mc_channel,bench_drs_bytes_per_cycle,63.07
mc_channel,bench_write_bytes_per_cycle,55.82
mc_channel,cell_area_um2,10278.8
mc_channel,core_area_um2,16409.5
mc_channel,die_area_um2,17536.2
mc_channel,excepted_endpoints,3544
mc_channel,exceptions,18
mc_channel,hold_slack_ns,0.004997
mc_channel,max_delays_ns,1
mc_channel,period_ns,1
mc_channel,power_mw,15.8375
mc_channel,setup_slack_ns,0.003512
mc_channel,synth_cells,53214
mc_channel,timed_endpoints,61077
mc_channel,wire_length_um,461639
trachyte_mc,bench_drs_bytes_per_cycle,61
trachyte_mc,bench_write_bytes_per_cycle,63.94
trachyte_mc,cell_area_um2,12594.7
trachyte_mc,core_area_um2,164547
trachyte_mc,die_area_um2,168255
trachyte_mc,excepted_endpoints,2512
trachyte_mc,exceptions,12
trachyte_mc,hold_slack_ns,-0.027038
trachyte_mc,max_delays_ns,1
trachyte_mc,period_ns,1
trachyte_mc,power_mw,234.83
trachyte_mc,setup_slack_ns,-0.555401
trachyte_mc,synth_cells,51724
trachyte_mc,timed_endpoints,76886
trachyte_mc,wire_length_um,1.82209e+06
