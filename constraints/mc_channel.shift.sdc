# mc_channel, scan shift mode. Times in ps, capacitance in fF.

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ch_clk -period 10000 [get_ports ch_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Shift: every scan flop takes SI and every regional gate is open. The case
# goes on the flops' SE pins and not on scan_en, because an ICG whose SE is
# held at 1 passes no clock edge in OpenSTA, which would leave every gated
# flop untimed. scan_en itself is timed as an input and opens every gate.
# The synthesized netlist has no scan flops yet, so it gets no case.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The views for the top are written without a driver, because
# write_timing_model would add its delay to every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports, 40% of the shift period outside
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {
    req_valid req_op[*] req_slot[*] req_line[*] req_addr[*]
    xlt_valid xlt_kind[*] xlt_slot[*] xlt_key[*] xlt_page[*]
    wd_valid wd_data[*] rd_ready cpl_ready scan_in[0]
}]
set core_outputs [get_ports {
    req_ready xlt_ready wd_ready
    rd_valid rd_line[*] rd_half rd_data[*]
    cpl_valid cpl_slot[*] ch_up cfg_ack cfg_want scan_out[0]
}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set channel [at_mean_arrival ch_clk]
set dfi_inputs [get_ports {dfi_rddata_valid dfi_rddata[*] scan_in[1]}]
set dfi_outputs [get_ports {
    dfi_cmd_valid dfi_cmd[*] dfi_bg[*] dfi_ba[*] dfi_row[*] dfi_col[*]
    dfi_wrdata_en dfi_wrdata[*] dfi_wrdata_mask[*] scan_out[1]
}]
set_input_delay {*}$channel -max 4000 $dfi_inputs
set_input_delay {*}$channel -min 0 $dfi_inputs
set_output_delay {*}$channel -max 4000 $dfi_outputs
set_output_delay {*}$channel -min 0 $dfi_outputs

# scan_en reaches the gates and flops of both clocks
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$channel -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$channel -min 0 -add_delay [get_ports scan_en]

# Configuration fields and resets carry no share of a cycle. The fields are
# held by the load handshake and the resets are asynchronous, so each path
# from these pins is bounded by a maximum delay below instead.
set config_inputs [get_ports {cfg_timing[*] cfg_refresh[*] cfg_ref_phase[*] cfg_load}]
set_input_delay {*}$core 0 $config_inputs
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$channel 0 [get_ports ch_rst_n]

# Crossings between core_clk and ch_clk
# Gray pointers, the load request, its acknowledge and the far side's reset
# enter a domain only through the first stage of an mc_sync. The bound is the
# functional one, so shift adds no looser path. The clocks are unrelated, so
# no hold check applies.
set first_stages [get_pins *stage1_q*/D]
set_max_delay 1000 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# FIFO words are read into the other domain's output register only after
# their write pointer has passed the synchronisers, so each word is steady
# for at least two cycles before it is read. One period is bound here. The
# scan paths out of the words stay ordinary.
set fifo_words [get_cells *_fifo.storage*]
set fifo_outputs [get_pins *_fifo.rd_data_q*/D]
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $fifo_outputs
set_false_path -hold -from $fifo_words -to $fifo_outputs

# Configuration fields are held by the load handshake while the channel
# captures them on ch_clk
set_max_delay 1000 -ignore_clock_latency -from $config_inputs -to [get_clocks ch_clk]
set_false_path -hold -from $config_inputs -to [get_clocks ch_clk]

# Resets are asserted asynchronously and released through the synchronisers
set reset_inputs [get_ports {core_rst_n ch_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
