# trachyte_mc, scan shift mode. Times in ps, capacitance in fF.

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach channel {0 1 2 3} {
    create_clock -name ch${channel}_clk -period 10000 [get_ports ch${channel}_clk]
}
# The divider keeps running in shift. cfg_clk is defined on the buffer after
# the divider flop, because a generated clock on the flop's own output stops
# the clock tree builder.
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
    create_clock -name phy${channel}_clk -period 10000
    set_clock_latency -source $partition_channel_latency [get_clocks phy${channel}_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk cfg_clk ch*_clk}]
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

# Ports on core_clk, 40% of the shift period outside
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {
    m2s_req_valid m2s_req_opcode[*] m2s_req_addr[*] m2s_req_tag[*]
    m2s_wd_valid m2s_wd_data[*] s2m_drs_ready s2m_ndr_ready
    remap_upd_valid remap_upd_data[*]
    scan_en scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]
}]
set core_outputs [get_ports {
    m2s_req_ready m2s_wd_ready
    s2m_drs_valid s2m_drs_tag[*] s2m_drs_data[*] s2m_drs_poison
    s2m_ndr_valid s2m_ndr_tag[*] cfg_phase remap_upd_ready
    scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]
}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on cfg_clk, 40% of its period
set config [at_mean_arrival cfg_clk]
set config_inputs [get_ports {
    axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_rready scan_in[1]
}]
set config_outputs [get_ports {
    axil_awready axil_wready axil_bvalid axil_bresp[*]
    axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] scan_out[1]
}]
set_input_delay {*}$config -max 8000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 8000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# Ports on each channel clock
foreach channel {0 1 2 3} {
    set phy [list -clock phy${channel}_clk]
    set chain [expr {3 + 2 * $channel}]
    set phy_inputs [get_ports [list dfi${channel}_rddata_valid dfi${channel}_rddata\[*\] scan_in\[$chain\]]]
    set phy_outputs [get_ports [list dfi${channel}_cmd_valid dfi${channel}_cmd\[*\] dfi${channel}_bg\[*\] \
        dfi${channel}_ba\[*\] dfi${channel}_row\[*\] dfi${channel}_col\[*\] dfi${channel}_wrdata_en \
        dfi${channel}_wrdata\[*\] dfi${channel}_wrdata_mask\[*\] scan_out\[$chain\]]]
    set_input_delay {*}$phy -max 4000 $phy_inputs
    set_input_delay {*}$phy -min 0 $phy_inputs
    set_output_delay {*}$phy -max 4000 $phy_outputs
    set_output_delay {*}$phy -min 0 $phy_outputs
    set_input_delay {*}$phy 0 [get_ports ch${channel}_rst_n]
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
