# Synchroniser inputs of one level's RTL: yosys -c checks/sync_inputs.tcl,
# with SYNC_LEVEL set (mc_channel, or trachyte_mc with its partitions flat)
yosys -import
plugin -i slang
package require json

set level $::env(SYNC_LEVEL)
set out $::env(SYNC_OUT)
file mkdir $out

# Design, with clock gates and SRAMs as boxes
set sources [lsort [glob rtl/*.v]]
set slang_args [list -I rtl --top $level --keep-hierarchy --blackboxed-module mc_clock_gate]
if {$level eq "trachyte_mc"} {
    lappend sources models/fakeram7_64x256.v models/fakeram_256x64.v
    lappend slang_args --blackboxed-module fakeram7_64x256 --blackboxed-module fakeram_256x64
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $level
chformal -remove

# First stages
# The register that loads stage1_q in every mc_sync and mc_reset_sync copy
# is marked before the hierarchy is flattened, because its module name is
# gone afterwards.
select -assert-any {mc_sync*/w:stage1_q}
select -assert-any {mc_reset_sync*/w:stage1_q}
setattr -set sync_first_stage 1 {mc_sync*/w:stage1_q} {mc_reset_sync*/w:stage1_q} %u {%ci1:+[Q]} {c:*} %i
flatten
opt_clean

# Neighbourhood
# Only the first stages, the cells that drive them and the clock gates on
# the way to each clock root are written out, to keep the netlist short.
select -set first a:sync_first_stage
select -set near @first %ci2
select -set clocks @near {%ci1:+[CLK]} {%ci*:+mc_clock_gate[clk,gated_clk]}
select -set kept @near @clocks %u
setattr -set keep 1 @kept @first %co1 %u
delete @kept %n {c:*} %i
opt_clean -purge
select -clear
write_json -noscopeinfo $out/$level.json

set handle [open $out/$level.json]
set netlist [::json::json2dict [read $handle]]
close $handle
set module [dict get $netlist modules $level]

# Bit names: public before internal, then the fewest levels of hierarchy
set names {}
dict for {name net} [dict get $module netnames] {
    lappend names [list [dict get $net hide_name] [regexp -all {\.} $name] $name]
}
set bit_name [dict create]
foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $names]]] {
    set name [lindex $entry 2]
    set net [dict get $module netnames $name]
    set bits [dict get $net bits]
    set index [expr {[dict exists $net offset] ? [dict get $net offset] : 0}]
    foreach bit $bits {
        if {![dict exists $bit_name $bit]} {
            if {[llength $bits] > 1} {
                dict set bit_name $bit "$name\[$index\]"
            } else {
                dict set bit_name $bit $name
            }
        }
        incr index
    }
}

proc bit_label {bit} {
    global bit_name
    if {[dict exists $bit_name $bit]} {
        return [dict get $bit_name $bit]
    }
    return "bit $bit"
}

# Drivers: input ports of the level, then cell outputs
set driver [dict create]
dict for {name port} [dict get $module ports] {
    if {[dict get $port direction] eq "input"} {
        foreach bit [dict get $port bits] {
            dict set driver $bit [list port $name]
        }
    }
}
dict for {name cell} [dict get $module cells] {
    if {![dict exists $cell port_directions]} {
        continue
    }
    dict for {pin direction} [dict get $cell port_directions] {
        if {$direction ne "output"} {
            continue
        }
        foreach bit [dict get $cell connections $pin] {
            dict set driver $bit [list cell $name $pin]
        }
    }
}

set flop_types {$dff $dffe $adff $adffe $aldff $aldffe $sdff $sdffe $sdffce $dffsr $dffsre}

proc cell_source {name} {
    global module
    set attributes [dict get $module cells $name attributes]
    if {[dict exists $attributes src]} {
        return [dict get $attributes src]
    }
    return "no source"
}

# The clock root of a bit: back through every clock gate to a port or a
# register (the cfg_clk divider)
proc clock_root {bit} {
    global driver module
    while {[dict exists $driver $bit]} {
        set from [dict get $driver $bit]
        if {[lindex $from 0] eq "port"} {
            return [lindex $from 1]
        }
        set cell [dict get $module cells [lindex $from 1]]
        if {[dict get $cell type] ne "mc_clock_gate"} {
            return [bit_label $bit]
        }
        set bit [lindex [dict get $cell connections clk] 0]
    }
    return [bit_label $bit]
}

# Gates that may stand between a register and a first stage: the first
# stage's bit, the gate's type, its source file and the reason
set allowed {}
if {$level eq "trachyte_mc"} {
    lappend allowed [list {u_ch?.u_cfg.u_load_sync.stage1_q} {$and} rtl/mc_config.v \
        "cfg_load is load_q gated by cfg_reset, two cfg_clk registers of which at most one changes at an edge, so the strobe does not glitch"]
}
set allowed_used [lrepeat [llength $allowed] 0]

# Each first stage input
set stage_count 0
set checked_bits 0
set failures 0
dict for {name cell} [dict get $module cells] {
    set attributes [dict get $cell attributes]
    if {![dict exists $attributes sync_first_stage]} {
        continue
    }
    incr stage_count
    set stage_root [clock_root [lindex [dict get $cell connections CLK] 0]]
    set outputs [dict get $cell connections Q]

    dict for {pin bits} [dict get $cell connections] {
        if {$pin in {CLK Q}} {
            continue
        }
        set index 0
        foreach bit $bits {
            if {[llength $bits] == [llength $outputs]} {
                set stage_bit [bit_label [lindex $outputs $index]]
            } else {
                set stage_bit [bit_label [lindex $outputs 0]]
            }
            incr index
            if {$bit in {0 1 x z}} {
                continue
            }
            incr checked_bits
            set from [dict get $driver $bit]
            if {[lindex $from 0] eq "port"} {
                continue
            }
            set source [lindex $from 1]
            set source_type [dict get $module cells $source type]
            if {$source_type in $flop_types && [lindex $from 2] eq "Q"} {
                set source_root [clock_root [lindex [dict get $module cells $source connections CLK] 0]]
                if {$pin eq "D" && $source_root eq $stage_root} {
                    puts "FAIL $stage_bit ($pin) is loaded from [bit_label $bit], a register of its own clock $stage_root"
                    incr failures
                }
                continue
            }
            set line [cell_source $source]
            set excused 0
            set entry 0
            foreach rule $allowed {
                if {[string match [lindex $rule 0] $stage_bit] && $source_type eq [lindex $rule 1]
                        && [string match "[lindex $rule 2]:*" $line]} {
                    puts "note: $stage_bit ($pin) passes $source_type at $line: [lindex $rule 3]"
                    lset allowed_used $entry 1
                    set excused 1
                }
                incr entry
            }
            if {!$excused} {
                puts "FAIL $stage_bit ($pin) takes [bit_label $bit] from $source_type at $line, not from a register or a port"
                incr failures
            }
        }
    }
}

# An exception that matches nothing is stale
set entry 0
foreach rule $allowed {
    if {![lindex $allowed_used $entry]} {
        puts "FAIL the exception for [lindex $rule 0] through [lindex $rule 1] in [lindex $rule 2] matches no gate"
        incr failures
    }
    incr entry
}

if {$stage_count == 0} {
    puts "FAIL no synchroniser first stage found"
    incr failures
}
puts "sync inputs: $level, $stage_count first stages, $checked_bits inputs, $failures failures"
if {$failures > 0} {
    exit 1
}
