# The scope of timing repair after placement, shared by the clock tree,
# global route and routed-database repair stages: cells that repair never
# adds, and scan_en free. scan_en stays free, as in placement, so that shift
# paths get their repair too. It switches only between shift bursts, so its
# own paths keep the bound of half a shift cycle from placement and get no
# hold repair.
proc repair_scope {} {
    global level
    restrict_cells
    unset_case_analysis [get_ports scan_en]
    set_max_delay 5000 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}
