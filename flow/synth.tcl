# Synthesis of one level: yosys -c flow/synth.tcl, with FLOW_LEVEL set
yosys -import

set level $::env(FLOW_LEVEL)
set out build/$level
set flow_dir [file dirname [info script]]
source $flow_dir/settings_$level.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# Slow corner, RVT and LVT. SLVT is left to setup repair in placement.
set logic_libs {}
foreach vt {LVT RVT} {
    foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120} {
        set pattern [string map [list * ${vt}_SS_nldm] $group]
        lappend logic_libs $lib_dir/asap7sc7p5t_$pattern.lib.gz
    }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach lib [concat $logic_libs [list $flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]] {
    read_liberty -lib $lib
}

# Design
set sources [lsort [glob rtl/*.v]]
set slang_args [list -I rtl --top $level --keep-hierarchy --blackboxed-module mc_clock_gate]
if {$level eq "trachyte_mc"} {
    foreach macro {fakeram7_64x256 fakeram_256x64} {
        read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
    }
    lappend slang_args --blackboxed-module mc_channel
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $level

# The partition's black box carries its local parameters onto the instances,
# and no netlist reader downstream takes parameters on a cell
if {$level eq "trachyte_mc"} {
    set handle [open rtl/mc_channel.v]
    set partition_text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {(?:localparam|parameter)\s+(?:\[[^]]*\]\s*)?(\w+)\s*=} $partition_text] {
        setparam -unset $name t:mc_channel
    }
}
chformal -remove

# Clock gates
read_verilog -overwrite $flow_dir/clock_gate_map.v
hierarchy -top $level

# Generic logic, kept per module
synth -top $level -noabc -run begin:check
splitnets
yosys rename -wire {t:$_*DFF*}

# Clock gates for every register bank that shares an enable, in place of
# the enable muxes that ASAP7's enable-less flops would need. SE is tied low
# here and joined to scan_en in the scan stage. The registers that the
# level's synth_ungated selections name keep their enable muxes instead
# (dffunmap -ce-only before clockgate, since clockgate passes over every
# module that is only partly selected): registers whose enable comes from a
# late input or from P1's decision, where a gate's early clock and its
# enable setup cost more than the mux. The selections name modules by
# instance pattern (mc_cxl_port*/...), since read_slang names each module
# after its instance, and each must match a register: a pattern that
# matches none stops synthesis here.
if {![info exists synth_ungated]} { set synth_ungated {} }
foreach selection $synth_ungated {
    select -assert-any $selection {t:$_*DFF*} %i
    dffunmap -ce-only $selection {t:$_*DFF*} %i
}
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flops on DFFHQN, which has a scan twin
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFLQ*
opt

# cfg_clk leaves its divider through one buffer, which is the source pin of
# the generated clock. A generated clock on the flop's own output stops the
# clock tree builder.
if {$level eq "trachyte_mc"} {
    insbuf -buf BUFx4_ASAP7_75t_R A Y mc_cfg_divider*/w:cfg_clk
    yosys rename -enumerate -pattern cfg_clk_buffer% mc_cfg_divider*/t:BUFx4_ASAP7_75t_R
}

# Gates
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
set abc_libs {}
foreach lib $logic_libs { lappend abc_libs -liberty $lib }
abc {*}$abc_libs {*}$dont_use -D $synth_abc_delay
opt_clean -purge

# Counts per module, before flattening
set stat_libs [list -liberty $flop_lib -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach lib $logic_libs { lappend stat_libs -liberty $lib }
tee -q -o $out/stat_modules.txt stat {*}$stat_libs

flatten
opt_clean -purge

# Ties and buffers for the netlist writer
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert
tee -q -o $out/stat_total.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# synth_stat.txt: cells, flops and area by module, summed over instances
set local {}
set used [dict create $level 1]
set module ""
set handle [open $out/stat_modules.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^=== (.+) ===} $line -> module]} {
        dict set local $module {0 0 0.0}
        continue
    }
    if {$module in {"" "design hierarchy"}} continue
    if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count area name]} continue
    if {[regexp {_ASAP7_75t_} $name]} {
        lassign [dict get $local $module] cells flops total
        incr cells $count
        if {[regexp {^(DFF|SDF)} $name]} { incr flops $count }
        if {[string is double -strict $area]} { set total [expr {$total + $area}] }
        dict set local $module [list $cells $flops $total]
    } elseif {$area eq "-" && $name ne "submodules"} {
        dict incr used $name $count
    }
}
close $handle

set table {}
dict for {module row} $local {
    if {![dict exists $used $module]} continue
    set copies [dict get $used $module]
    set base [lindex [split $module \$] 0]
    if {![dict exists $table $base]} { dict set table $base {0 0 0 0.0} }
    lassign [dict get $table $base] instances cells flops area
    lassign $row local_cells local_flops local_area
    dict set table $base [list [expr {$instances + $copies}] [expr {$cells + $copies * $local_cells}] \
        [expr {$flops + $copies * $local_flops}] [expr {$area + $copies * $local_area}]]
}

set handle [open $out/stat_total.txt]
set text [read $handle]
close $handle
set total_cells 0
set total_flops 0
set total_slvt 0
foreach {line count cell} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$} $text] {
    incr total_cells $count
    if {[regexp {^(DFF|SDF)} $cell]} { incr total_flops $count }
    if {[string match *_SL $cell]} { incr total_slvt $count }
}
regexp {Chip area for (?:top )?module '[^']+': (\S+)} $text -> total_area

set handle [open $out/synth_stat.txt w]
puts $handle [format "%-20s %9s %8s %8s %10s" module instances cells flops area_um2]
dict for {module row} $table {
    lassign $row instances cells flops area
    if {$cells == 0} continue
    puts $handle [format "%-20s %9d %8d %8d %10.1f" $module $instances $cells $flops $area]
}
puts $handle [format "%-20s %9s %8d %8d %10.1f" total "" $total_cells $total_flops $total_area]
puts $handle "slvt_cells $total_slvt"
close $handle
