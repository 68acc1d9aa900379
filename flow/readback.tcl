# Read-back of a level's hand-off views, one group per session
source checks/libraries.tcl
set level $::env(VIEWS_LEVEL)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
if {$step ni {lef liberty netlist}} { stop "unknown read-back step $step" }
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
set base_only {}

# Run a read-back and print its verdict. The script returns a line of
# figures or raises an error with the reason. A view in base_only is read
# again only to carry another, and its line is marked as such.
proc read_back {view script} {
    if {[catch {uplevel 1 $script} result]} {
        puts "readback: FAIL $view: $result"
        incr ::failures
        return 0
    }
    set verdict [expr {$view in $::base_only ? "base" : "ok"}]
    puts "readback: $verdict $view: $result"
    return 1
}

# Output of a command, warnings included
proc capture {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$status} { error $result }
    return $text
}

# Abstract LEF, in openroad
if {$step eq "lef"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_back $level.lef {
        read_lef $views/$level.lef
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL"} { error "no macro $level" }
        set pins 0
        set bare {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            incr pins
            if {[llength [$mterm getMPins]] == 0} { lappend bare [$mterm getName] }
        }
        if {$pins == 0} { error "macro $level has no signal pins" }
        if {[llength $bare]} { error "[llength $bare] pins without a shape, first [lindex $bare 0]" }
        set microns [[ord::get_db] getDbuPerMicron]
        format "macro %s, class %s, %.3f x %.3f um, %d signal pins" $level [$master getType] \
            [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}] $pins
    }
}

# Timing models
if {$step eq "liberty"} {
    foreach corner {ss tt ff} {
        read_back ${level}_$corner.lib {
            read_liberty $views/${level}_$corner.lib
            set cell [get_lib_cells -quiet ${level}_$corner/$level]
            if {[llength $cell] != 1} { error "no cell $level in library ${level}_$corner" }
            set roles {}
            foreach arc_set [concat {*}[get_timing_edges -of_objects $cell]] {
                dict incr roles [$arc_set role]
            }
            if {![dict size $roles]} { error "cell $level has no timing arcs" }
            set pins 0
            foreach pin [get_lib_pins ${level}_$corner/$level/*] {
                if {![$pin is_bus]} { incr pins }
            }
            set counts {}
            foreach role [lsort [dict keys $roles]] { lappend counts "[dict get $roles $role] $role" }
            format "cell %s, %d pins, arcs: %s" $level $pins [join $counts ", "]
        }
    }
}

# Netlist at the slow corner, SPEF and one mode's constraints
if {$step eq "netlist"} {
    set mode $::env(VIEWS_MODE)
    if {$mode ne "func"} { set base_only [list $level.v $level.spef] }
    suppress_msg 1212
    read_corner_libraries SS
    if {[info exists ::env(VIEWS_PARTITION_LIB)]} {
        read_liberty $::env(VIEWS_PARTITION_LIB)
    }

    # The kit has no Liberty of its fillers and tap cells, which stay black
    # boxes. Any other cell without a model fails.
    set physical_only {}
    foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
        set lef_file [open $lef]
        foreach {match name} [regexp -all -inline {MACRO (\S+)\s+CLASS CORE (?:SPACER|WELLTAP) ;} [read $lef_file]] {
            lappend physical_only $name
        }
        close $lef_file
    }
    set linked [read_back $level.v {
        read_verilog $views/$level.v
        if {![link_design $level]} { error "link_design $level failed" }
        set boxes {}
        set cells 0
        foreach instance [get_cells *] {
            incr cells
            if {[$instance liberty_cell] eq "NULL"} {
                dict incr boxes [get_property $instance ref_name]
            }
        }
        set unresolved [lmap name [dict keys $boxes] { if {$name in $physical_only} continue; set name }]
        if {[llength $unresolved]} { error "cells without a model: [lsort $unresolved]" }
        set physical 0
        dict for {name count} $boxes { incr physical $count }
        format "linked %s, %d instances, %d ports, every cell has a model but %d fillers and tap cells (none in the kit)" \
            $level $cells [llength [get_ports *]] $physical
    }]

    set annotated [read_back $level.spef {
        if {!$linked} { error "not read, because the netlist did not link" }
        set warnings [capture { read_spef $views/$level.spef }]
        if {[string trim $warnings] ne ""} { error "read_spef: [string trim $warnings]" }

        # A driver without parasitics passes only when it drives nothing, so
        # has no wire to extract
        set report [capture { report_parasitic_annotation -report_unannotated }]
        if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
            error "no annotation report"
        }
        regexp {Found (\d+) partially unannotated drivers} $report -> partial
        if {$partial > 0} { error "$partial partially annotated drivers" }
        set unused {}
        foreach line [split $report \n] {
            if {![regexp {^ (\S+)$} $line -> name]} continue
            if {[llength [get_ports -quiet $name]] == 1} {
                set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
            } elseif {[llength [get_pins -quiet $name]] == 1} {
                set net [get_nets -quiet -of_objects [get_pins $name]]
                set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
            } else {
                error "unannotated driver $name is neither a port nor a pin"
            }
            if {$loads > 0} { error "driver $name has $loads loads and no parasitics" }
            lappend unused $name
        }
        if {[llength $unused] != $count} { error "$count unannotated drivers, [llength $unused] of them listed" }
        set ports 0
        foreach name $unused {
            puts "unannotated, drives nothing: $name"
            if {[llength [get_ports -quiet $name]]} { incr ports }
        }
        format "every driver annotated but %d that drive nothing (%d ports, %d cell pins, listed in the session log)" \
            $count $ports [expr {$count - $ports}]
    }]

    set ::clock_tree_built 1
    read_back $level.$mode.sdc {
        if {!$annotated} { error "not read, because the netlist or its SPEF did not read back" }
        set warnings [capture { read_sdc $views/$level.$mode.sdc }]
        if {[string trim $warnings] ne ""} { error "read_sdc: [string trim $warnings]" }
        format "%d clocks (%s)" [llength [all_clocks]] [lsort [lmap clock [all_clocks] { get_name $clock }]]
    }
}

if {$failures} { exit 1 }
