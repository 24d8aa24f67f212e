# ------------------------------------------------------------------
# synth.tcl    Yosys synthesis to IHP SG13G2 cells
# ------------------------------------------------------------------

yosys -import
package require json

set design_file $::env(DESIGN_JSON)
set out_dir     $::env(OUT_DIR)
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

set include_args {}
foreach folder [dict get $design inc] {
    lappend include_args -I $folder
}
read_slang --threads $::env(THREADS) --keep-hierarchy --top $top {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top

# assertions are for simulation only
chformal -remove

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

# The slang front end names each module instance TYPE$PATH. An instance
# whose path lies under no other instance but the top is a unit. Units
# are mapped one by one and flattened at the end, so every cell name
# starts with its unit's path (g_lane[1].u_lane.*) and the cell report
# can be split by unit.
tee -q -o $out_dir/modules.txt select -list-mod *
set channel [open $out_dir/modules.txt]
set paths {}
foreach module [split [string trim [read $channel]] \n] {
    if {[regexp {^[^$]+\$(.+)$} $module -> path]} {
        dict set paths $module $path
    }
}
close $channel

set units {}
dict for {module path} $paths {
    set nested 0
    dict for {other other_path} $paths {
        if {[string first "$other_path." $path] == 0} {
            set nested 1
        }
    }
    if {!$nested} {
        lappend units $module
    }
}
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 $unit
}
flatten

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

synth -top $top -noabc
opt_clean -purge

# flops take the names of the registers they hold
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# ------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -undriven

# The flow's area-recovery script maps for delay (map -B 0.9, then
# buffering and sizing against the constraint file's driver and load).
# Against ABC's default &nf script it gave 38% more cells and 7% more
# area, and 0.4 to 0.8 ns at placement on every unit's worst path.
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 10.0"
close $channel

set period_ps 7000
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use_args \
    -constr $constraint_file -D $period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# insbuf took the kept connections in another order in one synthesis of
# ten (run r38), and the numbering below followed it. Its buffers are
# named after the nets that they drive and left out of the numbering.
yosys rename -wire -suffix _keep_buffer {c:$auto$insbuf*}

# ------------------------------------------------------------------
# Flatten and write
# ------------------------------------------------------------------

# give the mapped cells public names so that flattening prefixes them
yosys rename -enumerate -pattern cell% t:*
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
check -assert
tee -q -o $out_dir/synth_stat.rpt stat -liberty $cell_lib -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# ------------------------------------------------------------------
# Cell report by unit
# ------------------------------------------------------------------

# Cells are counted in the written netlist, each under the unit that
# its name starts with. ABC buffers and tie cells are kept apart from
# the logic, because the floorplan removes the buffers and placement
# gives each tied pin its own tie cell.
set areas {}
set channel [open $cell_lib]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
        set current $cell
    } elseif {[info exists current] && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
        dict set areas $current $area
        unset current
    }
}
close $channel

proc value_of {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return 0
}

set unit_names [lsort [lmap unit $units {regsub {^[^.]+\.} [dict get $paths $unit] {}}]]
set counts {}
set channel [open $out_dir/synth.v]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(sg13g2_\S+|RM_IHPSG13_\S+)\s+\\?(\S+)\s+\($} $line -> type name]} continue
    set unit "(top level)"
    foreach candidate $unit_names {
        if {[string first "$candidate." $name] == 0} {
            set unit $candidate
        }
    }
    switch -glob -- $type {
        sg13g2_buf_* { set kind buffers }
        sg13g2_tie*  { set kind ties }
        RM_IHPSG13_* { set kind macros }
        default      { set kind cells }
    }
    dict incr counts "$unit,$kind"
    if {[string match sg13g2_*df* $type] || [string match {sg13g2_dl[hl]*} $type]} {
        dict incr counts "$unit,flops"
    }
    if {$kind eq "cells" && [dict exists $areas $type]} {
        dict set counts "$unit,area" [expr {[value_of $counts "$unit,area"] + [dict get $areas $type]}]
    }
}
close $channel

set columns {cells flops buffers ties macros}
set report [open $out_dir/synth_units.rpt w]
puts $report [format "%-30s %8s %8s %8s %6s %7s %12s" unit {*}$columns logic_um2]
set totals {}
foreach unit [linsert $unit_names 0 "(top level)"] {
    set row {}
    foreach column [concat $columns area] {
        set value [value_of $counts "$unit,$column"]
        lappend row $value
        dict set totals $column [expr {[value_of $totals $column] + $value}]
    }
    puts $report [format "%-30s %8d %8d %8d %6d %7d %12.1f" $unit {*}$row]
}
puts $report [format "%-30s %8d %8d %8d %6d %7d %12.1f" total {*}[dict values $totals]]
close $report
