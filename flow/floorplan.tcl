# Floorplan: outline, rows, tracks, pins, macros and taps
source [file dirname [info script]]/kit.tcl
read_kit_lefs
read_verilog $out/1_synth.v
link_design $level
restrict_cells
read_sdc constraints/$level.func.sdc

# Outline
set block [ord::get_db_block]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
if {$level eq "mc_channel"} {
    # Core from the synthesized area, with the scan flops and the tree and
    # repair buffers that come later, at the planned utilization
    set cell_area 0.0
    set scan_area 0.0
    set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
    set scan_flop_area [expr {[ord::dbu_to_microns [$scan_flop getWidth]] * $row_height}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQNx* [$master getName]]} {
            set scan_area [expr {$scan_area + $scan_flop_area - $area}]
        }
    }
    set core_area [expr {($cell_area + $scan_area) * $floorplan_growth / $floorplan_utilization}]
    set core_width [expr {$site_width * ceil(sqrt($core_area / $floorplan_aspect) / $site_width)}]
    set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
    puts [format "outline: cells %.0f um2, scan %.0f um2, core %.2f x %.2f um" $cell_area $scan_area $core_width $core_height]
} else {
    # Four partitions in a row along the south edge, and about 2:1 overall,
    # with room above the partitions for two rows of SRAMs and the port band
    set partition [[ord::get_db] findMaster mc_channel]
    set partition_width [ord::dbu_to_microns [$partition getWidth]]
    set partition_height [ord::dbu_to_microns [$partition getHeight]]
    set row_span [expr {$floorplan_column_gap + 2 * 46.8 + $floorplan_row_gap + $floorplan_port_band}]
    set core_width [expr {$site_width * ceil((4 * $partition_width + 3 * $floorplan_partition_gap) / $site_width)}]
    set core_height [expr {$row_height * ceil(max($core_width / 2, $floorplan_port_strip + $partition_height + $row_span) / $row_height)}]
    puts [format "outline: partition %.2f x %.2f um, core %.2f x %.2f um" \
        $partition_width $partition_height $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $floorplan_margin}]
set die_height [expr {$core_height + 2 * $floorplan_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $floorplan_margin $floorplan_margin [expr {$die_width - $floorplan_margin}] [expr {$die_height - $floorplan_margin}]]
source $platform/openRoad/make_tracks.tcl

# Macros first, since the top's DFI pins are placed under the partitions' own
if {$level eq "trachyte_mc"} {
    source $flow_dir/macros_trachyte_mc.tcl
}
source $flow_dir/pins_$level.tcl

# Rows cut back around the macros. Pieces narrower than 10 um, such as those
# in the 8 um gaps between partitions, would hold only end caps and are dropped.
cut_rows -halo_width_x $floorplan_macro_halo -halo_width_y $floorplan_macro_halo -row_min_width 10

# Taps, also closing every row end
tapcell -distance $floorplan_tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $floorplan_macro_halo -halo_width_y $floorplan_macro_halo

report_design_area
write_db $out/2_floorplan.odb
