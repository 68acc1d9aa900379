# Cell and clock-trunk coordinates by unit, for flow/unit_picture.py
source [file dirname [info script]]/kit.tcl
set stage [expr {[info exists ::env(FLOW_IMAGE_STAGE)] ? $::env(FLOW_IMAGE_STAGE) : "7_place"}]
read_db $out/$stage.odb
set block [ord::get_db_block]

# Units by instance name, first match wins
if {$level eq "mc_channel"} {
    set units {
        core {^u_(req|xlt|wd|token)_fifo\.(wr_|storage|u_wr|u_rd_gray|u_rd_flush)}
        core {^u_(rd|cpl)_fifo\.(rd_|u_rd_reset|u_wr_gray|u_wr_flush)}
        core {^u_(core_port|core_gate|core_reset_sync|ch_rst_sync)}
        tracker {^u_tracker}
        scheduler {^u_(bank_state|picker|refresh|scheduler_gate)}
        dfi {^u_(dfi_port|dfi_gate|rd_fifo|cpl_fifo|req_fifo|xlt_fifo|wd_fifo|token_fifo)}
        control {^u_(reset|cfg|ch_reset_sync|core_rst_sync|tracker_gate)}
    }
} else {
    set units {
        port {^u_(port|cxl|drs|request|hdm|order|status)}
        remap {^u_remap}
        column {^g_column}
        config {^u_(config|axil|cfg)}
    }
}

proc unit_of {name} {
    global units
    foreach {unit pattern} $units {
        if {[regexp $pattern $name]} { return $unit }
    }
    return ""
}

# Unnamed logic takes the unit of a named cell one net away
proc neighbour_unit {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set unit [unit_of [[$other getInst] getName]]
            if {$unit ne ""} { return $unit }
        }
    }
    return other
}

set handle [open $out/unit_map.csv w]
set core [$block getCoreArea]
puts $handle "die,[$core xMin],[$core yMin],[$core xMax],[$core yMax],"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} continue
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set unit macro
    } else {
        set unit [unit_of [$inst getName]]
        if {$unit eq ""} { set unit [neighbour_unit $inst] }
    }
    puts $handle "cell,[$box xMin],[$box yMin],[$box xMax],[$box yMax],$unit"
}

# Trunk nets: the tree stage names their buffers *_root, *_trunk*, *_tap and *_hub
foreach inst [$block getInsts] {
    if {![regexp {_(root|trunk|tap|hub|block_tap)} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [[$iterm getInst] getBBox]
        set x1 [expr {([$sink xMin] + [$sink xMax]) / 2}]
        set y1 [expr {([$sink yMin] + [$sink yMax]) / 2}]
        puts $handle "trunk,$x0,$y0,$x1,$y1,"
    }
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![regexp {_gate\.gate|u_gate_} [$inst getName]]} continue
    set box [$inst getBBox]
    puts $handle "gate,[$box xMin],[$box yMin],[$box xMax],[$box yMax],"
}
close $handle
