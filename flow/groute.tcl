# ------------------------------------------------------------------
# groute.tcl    Tracks, macro antenna diodes and global routing
# ------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
set threads $::env(THREADS)
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/electrical.tcl
source [file dirname [info script]]/spare_reach.tcl
source [file dirname [info script]]/tree_sizing.tcl
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source [file dirname [info script]]/rc.tcl

set_thread_count $threads
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
suppress_message ODB 383

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

# The platform's tracks miss the cell grid. Metal1 to Metal5 get the
# site width across and a ninth of the row height upward.
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        odb::dbTrackGrid_destroy $grid
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# ------------------------------------------------------------------
# Macro antenna diodes
# ------------------------------------------------------------------

# The macros' abstracts hide their gates from the antenna checker, so
# a diode goes beside every macro input that a logic cell drives and
# beside every gate that a macro output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block master net box index} {
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
}

set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} continue
            add_diode $block $diode_master $net [$iterm getBBox] $diodes
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {$other eq $iterm || ![$other isInputSignal]} continue
                add_diode $block $diode_master $net [[$other getInst] getBBox] $diodes
                incr diodes
            }
        }
    }
}
puts "groute: $diodes antenna diodes at the macros"
set macro_loads_diodes [macro_output_loads $block]

# Repair can put a new gate on a macro output, which then needs its own
# diode as well.
proc new_macro_diodes {} {
    global block diode_master diodes macro_loads_diodes
    set added 0
    foreach load [macro_output_loads $block] {
        if {$load in $macro_loads_diodes} continue
        lassign $load inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        add_diode $block $diode_master [$iterm getNet] [[$iterm getInst] getBBox] $diodes
        incr diodes
        incr added
        lappend macro_loads_diodes $load
    }
    puts "groute: $added diodes beside new gates on macro outputs"
}

global_connect
fence_join $block
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

# Signals stay on Metal2 to Metal5. Metal1 is left to the cell pins and
# rails, and TopMetal1 and TopMetal2 to the grid and the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $out_dir/groute_congestion.rpt -verbose

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

# Placement parasitics missed long nets that the routes now show (run
# r10 reached 8.5 ns of slew and 772 fF after routing), so slew,
# capacitance, setup and hold are repaired again on the routes' own
# parasitics. Each step is followed by legalisation and the rerouting
# of the nets that it touched.
estimate_parasitics -global_routing
set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
set_dont_use $weak_buffers
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The macro read data nets were extracted at up to 1.40 times their
# capacitance on the global routes (run r21), more than the 20% margin
# covers, and one reached 68.6 fF against the macro's own 64 fF. Every
# macro output estimated above 41.6 fF therefore gets a buffer beside
# its pin. A tighter limit on the macro's pins or cell is not read by
# the timer's capacitance check, so repair_design can't be used here.
proc buffer_macro_outputs {} {
    global block macro_output_buffers
    set dbu   [$block getDbUnitsPerMicron]
    set scene [sta::find_scene slow]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            set capacitance [sta::capacitance_sta_ui [[get_nets [$net getName]] capacitance $scene max]]
            if {$capacitance <= 0.0416} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set name macro_output_$macro_output_buffers
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $name -net_name ${name}_net
            puts [format "groute: %s on %s/%s at %.1f fF" $name [$inst getName] [[$iterm getMTerm] getName] [expr {$capacitance * 1000}]]
            incr macro_output_buffers
            incr added
        }
    }
    return $added
}
set macro_output_buffers 0
buffer_macro_outputs

global_route -start_incremental

# The tree's wires now follow the routes, which go around the macro
# rows, so the macro and port register taps are chosen again on the
# routes' own delays (run r13 lost up to 0.5 ns of macro advance and
# had port registers 0.9 ns late after routing).
source [file dirname [info script]]/clock_taps.tcl

# The global routes read the macro advance 0.01 to 0.16 ns (median
# 0.06 ns) above the extracted layout (run r26), so the taps aim that
# much above the middle of the window here.
set route_advance [expr {$macro_advance + 0.06}]
retap_all $block $route_advance
far_register_buffers $block routed 0.15 60.0
global_connect

fence_join $block
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/groute_congestion_design.rpt

# The taps chosen on the routes hang up to 700 um of wire on tree nets
# that were sized without it. A tree buffer whose loads read over 0.15
# ns at slow on the routes is taken one size up before the macro taps
# are measured.
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set changes [tree_slew_misses $block 0.15]
    puts "groute: [expr {[llength $changes] / 2}] clock tree buffers one size up"
    if {[llength $changes] == 0} break
    global_route -start_incremental
    foreach {inst master} $changes {
        $inst swapMaster $master
    }
    global_connect
    fence_join $block
    detailed_placement
    global_route -end_incremental
}

# Run r21 left five macros outside the window on these routes after
# one choice, so the choice repeats on the routed taps.
# The rounds may reach 950 um, because lane 1's inner macros have no
# tree net between the tree's upper levels and their present taps
# within 700 um (run r26). A long tap that misses is measured and
# undone like any other.
set tap_reach 950.0
settle_macro_taps $block $route_advance 0.04 3

# A macro that no tap brings within 0.06 ns of the aim and that runs
# early takes a buf_2 ahead of its clock buffer, which made it about
# 0.1 ns later on the global routes of run r30. The early side is the
# one that lane 1's macros missed in trial T10 of run r39.
estimate_parasitics -placement
estimate_parasitics -global_routing
set register_mean [mean [register_arrivals clk arrival_max_rise]]
lassign [tap_buffers $block macro_clock_buffer_*] buffers sinks
set delayed 0
global_route -start_incremental
foreach buffer $buffers pins $sinks {
    set finish [mean [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    set advance [expr {$register_mean - $finish}]
    if {$advance <= $route_advance + 0.06} continue
    lassign [centre [$buffer getBBox]] x y
    set dbu [$block getDbUnitsPerMicron]
    $buffer setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[[$buffer findITerm A] getNet] getName]] \
        -load_pins [get_pins [$buffer getName]/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name macro_delay_[string range [$buffer getName] 19 end] \
        -net_name macro_delay_net_[string range [$buffer getName] 19 end]
    $buffer setDoNotTouch 1
    puts [format "groute: %s %.3f ns ahead, a buf_2 ahead of it" [$buffer getName] $advance]
    incr delayed
}
fence_join $block
detailed_placement
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
foreach buffer $buffers pins $sinks {
    set finish [mean [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    puts [format "groute: %s advance %.3f ns after the delay buffers" [$buffer getName] [expr {[mean [register_arrivals clk arrival_max_rise]] - $finish}]]
}
puts "groute: $delayed macro clock buffers delayed"

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10

# the arbiter's decision reserve, as at placement and after the tree
set decision_pins [get_pins -of_objects [get_cells {u_arbiter.entry_* u_arbiter.closed_* u_arbiter.last_write*}] \
    -filter "direction == input && name == D"]
set_max_delay 6.3 -to $decision_pins
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 10
unset_path_exceptions -to $decision_pins

# Hold is repaired again with the scan enable free, so that the shift
# paths get their delay cells too. The tree's repair met hold on
# placement parasitics, but the routed clock nets moved the gated lane
# and fit trees by up to 0.8 ns (run r12).
unset_dont_use $weak_buffers
unset_case_analysis [get_ports {scan_en test_mode}]
# The decision stage's limit stays on through hold repair, since
# repair keeps only the slack that the constraints show, and run r28's
# hold cells left that stage 0.159 ns.
set_max_delay 6.3 -to $decision_pins
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
unset_path_exceptions -to $decision_pins
set_case_analysis 0 [get_ports {scan_en test_mode}]
new_macro_diodes

global_route -start_incremental
global_connect
fence_join $block
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/groute_congestion_timing.rpt

# The antenna repair legalizes its own diodes, which join no group, and
# it stopped inside the fences (DPL-0036). Every cell is placed by now,
# so the fences are taken off before it, and routing sees none.
fence_report $block $out_dir/fences_groute.rpt
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------
# Spare reach
# ------------------------------------------------------------------

# The places' reference cells are settled by now, so any that lacks two
# spare gates and a spare flop within 35 um, or any cell within 10 um
# as near its centroid, gets a grid cluster moved beside it. The
# clusters keep their clock leaf and scan chain.
global_route -start_incremental
set spares_moved [serve_spare_places $block 35.0 10.0 0 $max_fanout]
puts "groute: $spares_moved spare clusters moved"
if {$spares_moved > 0} {
    global_connect
    detailed_placement
}
global_route -end_incremental

repair_antennas sg13g2_antennanp -iterations 3

# ------------------------------------------------------------------
# Repair after the antenna diodes
# ------------------------------------------------------------------

# Every diode is a load, and the fanout limit of 8 counts it. The
# antenna repair above came after the last electrical repair, and in
# run r21 its diodes put three placer buffers at 9 to 11 loads. Nets
# over a limit are repaired again, a gate that a macro output now
# drives gets its diode, and the antennas are repaired again, until no
# limit is broken.
set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
for {set round 1} {1} {incr round} {
    estimate_parasitics -global_routing
    set slew_misses   [sta::max_slew_violation_count]
    set cap_misses    [sta::max_capacitance_violation_count]
    set fanout_misses [fanout_misses $block $max_fanout]
    set macro_buffers [buffer_macro_outputs]
    puts "groute: round $round, $slew_misses slew, $cap_misses capacitance, [llength $fanout_misses] fanout misses, $macro_buffers macro output buffers"
    foreach miss $fanout_misses {
        puts "groute:   fanout [lindex $miss 1] on [lindex $miss 0]"
    }
    if {$slew_misses + $cap_misses + [llength $fanout_misses] + $macro_buffers == 0} break
    if {$round > 4} {
        error "groute: electrical misses are left after four repairs behind the antenna diodes"
    }

    split_diode_nets $block $max_fanout $round
    split_clock_diode_nets $block $max_fanout $round

    # The buffers of this repair took 26 ps of fast-corner hold slack
    # in run r25a, so hold is repaired again behind them.
    set_dont_use $weak_buffers
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 20 -cap_margin 20
    unset_dont_use $weak_buffers
    set_max_delay 6.3 -to $decision_pins
    repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
    unset_path_exceptions -to $decision_pins
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    new_macro_diodes

    global_route -start_incremental
    global_connect
    detailed_placement
    global_route -end_incremental
    repair_antennas sg13g2_antennanp -iterations 3
}

check_placement -verbose
check_antennas -report_file $out_dir/groute_antennas.rpt

# places that the layout check would find without spares
set channel [open $out_dir/groute_spares.rpt w]
puts $channel "spare clusters moved: $spares_moved"
foreach line $::spare_reach_lines {
    puts $channel "  $line"
}
puts $channel "places without spares within 40 um: [serve_spare_places $block 40.0 0.0 1]"
close $channel

# ------------------------------------------------------------------
# Timing on global routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
set channel [open $out_dir/groute_timing.rpt w]
puts $channel [format "%-6s %-6s %10s %12s" corner check wns_ns tns_ns]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
        puts $channel [format "%-6s %-6s %10.3f %12.3f" $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst $total]
    }
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/groute_timing.rpt
macro_advance_report $block $out_dir/groute_clocks.rpt

write_db $out_dir/groute.odb
