# The scope of timing repair after placement, shared by the clock tree,
# global route and routed-database repair stages: cells that repair never
# adds, and scan_en free. scan_en stays free, as in placement, so that shift
# paths get their repair too; it switches only between shift bursts, and is
# a constant in each mode by case analysis, so its own paths to SE and to
# the gates' test enables are repaired for neither setup nor hold.
proc repair_scope {} {
    global level
    restrict_cells
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}
