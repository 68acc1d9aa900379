# trachyte_mc, functional mode. Times in ps, capacitance in fF.

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach channel {0 1 2 3} {
    create_clock -name ch${channel}_clk -period 1000 [get_ports ch${channel}_clk]
}
# cfg_clk is defined on the buffer after the divider flop. A generated clock
# on the flop's own output stops the clock tree builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_cfg_divider.cfg_clk_buffer0/Y]
# Each channel's DFI budget counts from its partition's registers, as in the
# partition's own constraints. The top has no register on a channel clock,
# so a virtual clock per channel stands for the clock at those registers:
# the channel clock delayed by the top's legs to the partition pins and the
# partition's mean ch_clk latency, at each corner. The legs read 46.8, 35.2
# and 29.1 ps at SS, TT and FF on the final top of run t13 (signoff's timing
# reports), and the partition's mean 309.0, 236.3 and 196.6 ps on the final
# partition of run p14 (checks/clock_means.tcl). A session with one corner
# named (signoff's SIGNOFF_CORNER, flat timing's FLAT_CORNER, a flow stage's
# FLOW_CORNER) takes that corner's sum; a flow session that repairs at
# several corners takes the slow one, and so sees hold at FF against the
# slow latency, as before.
set partition_channel_latencies {SS 356 TT 272 FF 226}
set latency_corner SS
foreach name {SIGNOFF_CORNER FLAT_CORNER FLOW_CORNER} {
    if {[info exists ::$name]} {
        set latency_corner [string toupper [set ::$name]]
        break
    }
    if {[info exists ::env($name)]} {
        set latency_corner [string toupper $::env($name)]
        break
    }
}
if {[info exists ::kit_corners] && [llength $::kit_corners] > 1} { set latency_corner SS }
if {![dict exists $partition_channel_latencies $latency_corner]} {
    error "no partition channel latency for corner $latency_corner"
}
set partition_channel_latency [dict get $partition_channel_latencies $latency_corner]
foreach channel {0 1 2 3} {
    create_clock -name phy${channel}_clk -period 1000
    set_clock_latency -source $partition_channel_latency [get_clocks phy${channel}_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk cfg_clk ch*_clk}]
}

# Mode
# Shift is off in this mode. The flow lifts this case during placement so
# that the scan paths get their hold repair as well.
set_case_analysis 0 [get_ports scan_en]

# The DFI byte masks are always 0, and each partition ties them low, so its
# timing view has no arc to them. The constant is stated on the partition
# pins, which leaves the mask ports constant rather than unconstrained.
set_case_analysis 0 [get_pins {u_ch*/dfi_wrdata_mask[*]}]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CXL ports
set core [at_mean_arrival core_clk]
set cxl_inputs [get_ports {
    m2s_req_valid m2s_req_opcode[*] m2s_req_addr[*] m2s_req_tag[*]
    m2s_wd_valid m2s_wd_data[*] s2m_drs_ready s2m_ndr_ready
}]
set cxl_outputs [get_ports {
    m2s_req_ready m2s_wd_ready
    s2m_drs_valid s2m_drs_tag[*] s2m_drs_data[*] s2m_drs_poison
    s2m_ndr_valid s2m_ndr_tag[*] cfg_phase
}]
set_input_delay {*}$core -max 400 $cxl_inputs
set_input_delay {*}$core -min 0 $cxl_inputs
set_output_delay {*}$core -max 400 $cxl_outputs
set_output_delay {*}$core -min 0 $cxl_outputs

# Remap update port
set update_inputs [get_ports {remap_upd_valid remap_upd_data[*]}]
set_input_delay {*}$core -max 500 $update_inputs
set_input_delay {*}$core -min 0 $update_inputs
set_output_delay {*}$core -max 500 [get_ports remap_upd_ready]
set_output_delay {*}$core -min 0 [get_ports remap_upd_ready]

# Scan enable and the core_clk chains (0 in the top, then chain 0 of each
# partition)
set core_misc_inputs [get_ports {scan_en scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set core_misc_outputs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set_input_delay {*}$core -max 400 $core_misc_inputs
set_input_delay {*}$core -min 0 $core_misc_inputs
set_output_delay {*}$core -max 400 $core_misc_outputs
set_output_delay {*}$core -min 0 $core_misc_outputs

# AXI4-Lite, on cfg_clk at the boundary
set config [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {
    axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_rready
}]
set axil_outputs [get_ports {
    axil_awready axil_wready axil_bvalid axil_bresp[*]
    axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]
}]
set_input_delay {*}$config -max 1000 $axil_inputs
set_input_delay {*}$config -min 0 $axil_inputs
set_output_delay {*}$config -max 1000 $axil_outputs
set_output_delay {*}$config -min 0 $axil_outputs
set_input_delay {*}$config -max 400 [get_ports scan_in[1]]
set_input_delay {*}$config -min 0 [get_ports scan_in[1]]
set_output_delay {*}$config -max 400 [get_ports scan_out[1]]
set_output_delay {*}$config -min 0 [get_ports scan_out[1]]

# DFI of each channel and its ch_clk chain
foreach channel {0 1 2 3} {
    set phy [list -clock phy${channel}_clk]
    set dfi_inputs [get_ports [list dfi${channel}_rddata_valid dfi${channel}_rddata\[*\]]]
    set dfi_outputs [get_ports [list dfi${channel}_cmd_valid dfi${channel}_cmd\[*\] dfi${channel}_bg\[*\] \
        dfi${channel}_ba\[*\] dfi${channel}_row\[*\] dfi${channel}_col\[*\] dfi${channel}_wrdata_en \
        dfi${channel}_wrdata\[*\] dfi${channel}_wrdata_mask\[*\]]]
    set_input_delay {*}$phy -max 450 $dfi_inputs
    set_input_delay {*}$phy -min 0 $dfi_inputs
    set_output_delay {*}$phy -max 450 $dfi_outputs
    set_output_delay {*}$phy -min 0 $dfi_outputs
    set chain [expr {3 + 2 * $channel}]
    set_input_delay {*}$phy -max 400 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$phy -min 0 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$phy 0 [get_ports ch${channel}_rst_n]
    set_output_delay {*}$phy -max 400 [get_ports scan_out\[$chain\]]
    set_output_delay {*}$phy -min 0 [get_ports scan_out\[$chain\]]
}

# Resets are asserted asynchronously and released through the synchronisers
# in the top and in each partition. They carry no share of a cycle, and the
# maximum delay bounds each path from the pin.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set reset_inputs [get_ports {core_rst_n ch0_rst_n ch1_rst_n ch2_rst_n ch3_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Configuration fields leave cfg_clk registers here and are captured on each
# partition's ch_clk. The load handshake holds them while they are captured.
# TIMING3 has no field above bit 23, so cfg_timing[127:120] reach no flop.
set config_fields [get_pins {u_ch*/cfg_refresh[*] u_ch*/cfg_ref_phase[*] u_ch*/cfg_load}]
for {set bit 0} {$bit < 120} {incr bit} {
    set config_fields [concat $config_fields [get_pins u_ch*/cfg_timing\[$bit\]]]
}
set_max_delay 1000 -ignore_clock_latency -to $config_fields
set_false_path -hold -to $config_fields
