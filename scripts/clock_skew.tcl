# ------------------------------------------------------------------
# clock_skew.tcl    Port register skew and macro clock advance
# ------------------------------------------------------------------

# openroad -no_init -exit scripts/clock_skew.tcl, with SKEW_ODB, CORNER
# (slow or fast) and REPORT_DIR set. One session serves one corner.

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# The port budgets are counted from the mean clock arrival at the
# registers, with no margin outside for hold (-min 0.0). A port register
# clocked apart from the mean moves its pin path by the same amount, so
# the deviation is held to the 3% setup uncertainty that the budgets
# keep for clock differences.
set port_deviation 0.21

# The macro clock runs 0.3 to 0.6 ns ahead at the slow corner, where the
# 5.32 ns read decides the period. Tree delays at the fast corner are
# less than half as long, so there it must only stay ahead.
set advance_limits {
    slow {0.30 0.60}
    fast {0.00 0.60}
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set corner   $::env(CORNER)
set path     $::env(SKEW_ODB)
set report   $::env(REPORT_DIR)/clock_skew_$corner.rpt

switch $corner {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty ${sram_lib}_slow_1p08V_125C.lib
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty ${sram_lib}_fast_1p32V_m55C.lib
    }
    default {
        error "clock_skew: FAIL corner '$corner' is neither slow nor fast"
    }
}
if {![file readable $path]} {
    error "clock_skew: FAIL can't read $path"
}
lassign [dict get $advance_limits $corner] advance_min advance_max
read_db $path
read_sdc constraints/func.sdc
source $platform/setRC.tcl
# arrivals without the 5% derates, which are a margin on paths
unset_timing_derate

# ------------------------------------------------------------------
# Parasitics and clocks
# ------------------------------------------------------------------

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef $::env(REPORT_DIR)/clock_skew_$corner.spef
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated at placement"
}

# without a tree the clock port drives every register itself
set failures 0
set root_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$root_loads > 64} {
    incr failures
    puts "clock_skew: FAIL no clock tree in $path, clk drives $root_loads pins itself"
}
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set worst [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$worst eq "NULL"} {
        error "clock_skew: FAIL no clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$worst arrival]]
}

proc register_clock {inst} {
    set pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$pin eq ""} {
        error "clock_skew: FAIL [get_full_name $inst] has no CLK pin"
    }
    return $pin
}

# ------------------------------------------------------------------
# Register arrivals
# ------------------------------------------------------------------

set sum 0.0
set count 0
set earliest 1e9
set latest -1e9
foreach inst [get_cells -hierarchical *] {
    if {![string match {sg13g2_*df*} [get_property $inst ref_name]]} continue
    set pin [register_clock $inst]
    if {[get_name [get_property $pin clocks]] ne "clk"} continue
    set arrival [rise_arrival $pin]
    set sum [expr {$sum + $arrival}]
    incr count
    set earliest [expr {min($earliest, $arrival)}]
    set latest   [expr {max($latest, $arrival)}]
}
if {$count == 0} {
    error "clock_skew: FAIL no registers on clk"
}
set mean [expr {$sum / $count}]

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

set port_registers {}
set inputs [get_ports {link*_valid link*_data[*] link*_eof frame_mark
                        scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                        scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [sta::Pin_instance [$end pin]]
    dict set port_registers [get_full_name $inst] capture
}
set outputs [get_ports {track_valid track_data[*] link*_ready}]
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    # the path begins at the clock port when clocks are propagated
    foreach pin [[$end path] pins] {
        if {[get_property $pin is_register_clock]} {
            dict set port_registers [get_full_name [sta::Pin_instance $pin]] launch
            break
        }
    }
}
# 4 x 34 pin registers, frame_mark's and the 4 ready and 65 track registers
if {[dict size $port_registers] < 4 * 34 + 1 + 4 + 65} {
    error "clock_skew: FAIL found [dict size $port_registers] port registers, expected at least 206"
}

set channel [open $report w]
puts $channel [format "%-8s %10s %10s  %s" role arrival_ns from_mean register]
set port_earliest 1e9
set port_latest -1e9
set worst_deviation 0.0
dict for {name role} $port_registers {
    set arrival [rise_arrival [register_clock [get_cells $name]]]
    set deviation [expr {$arrival - $mean}]
    puts $channel [format "%-8s %10.3f %10.3f  %s" $role $arrival $deviation $name]
    set port_earliest [expr {min($port_earliest, $arrival)}]
    set port_latest   [expr {max($port_latest, $arrival)}]
    if {abs($deviation) > abs($worst_deviation)} {
        set worst_deviation $deviation
        set worst_register $name
    }
}

# ------------------------------------------------------------------
# Macro clock advance
# ------------------------------------------------------------------

set macro_pins 0
foreach inst [get_cells -hierarchical *] {
    if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
    foreach port {A_CLK B_CLK} {
        set pin [get_pins [get_full_name $inst]/$port]
        set advance [expr {$mean - [rise_arrival $pin]}]
        incr macro_pins
        puts $channel [format "%-8s %10.3f %10.3f  %s" macro [rise_arrival $pin] [expr {-$advance}] [get_full_name $pin]]
        if {$advance < $advance_min || $advance > $advance_max} {
            incr failures
            if {$failures <= 6} {
                puts [format "clock_skew: FAIL %s %s clock %.3f ns ahead of the mean register, wanted %.2f to %.2f" \
                    $corner [get_full_name $pin] $advance $advance_min $advance_max]
            }
        }
    }
}
close $channel
if {$macro_pins != 24} {
    error "clock_skew: FAIL found $macro_pins macro clock pins, expected 24"
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

puts "clock_skew: $corner corner, parasitics $parasitics, clocks propagated, clk root drives $root_loads pins"
puts [format "clock_skew: %s %d registers on clk, insertion %.3f to %.3f ns, mean %.3f ns" \
    $corner $count $earliest $latest $mean]
set line [format "%s %d port registers, insertion %.3f to %.3f ns, skew %.3f ns, worst %+.3f ns from the mean at %s" \
    $corner [dict size $port_registers] $port_earliest $port_latest \
    [expr {$port_latest - $port_earliest}] $worst_deviation $worst_register]
if {abs($worst_deviation) > $port_deviation} {
    incr failures
    puts "clock_skew: FAIL $line, limit $port_deviation ns"
} else {
    puts "clock_skew: $line"
}
if {$failures > 0} {
    error "clock_skew: FAIL $failures limits missed at the $corner corner, see $report"
}
puts "clock_skew: $corner corner within limits, see $report"
