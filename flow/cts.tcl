# ------------------------------------------------------------------
# cts.tcl    Clock trees, early macro clocks, post-tree repair
# ------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
set threads $::env(THREADS)
set sdc_file $::env(SDC_FILE)
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/fences.tcl
read_db $out_dir/place.odb
read_sdc $sdc_file
source $platform/setRC.tcl

set_thread_count $threads
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# the spare gates were connected before they became dont_touch
suppress_message ODB 383

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------

# The builder would give the twelve macros a branch balanced with the
# registers. Their clock pins are taken off the net now and hung on an
# earlier point of the finished tree below.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $clock_net} {
            error "cts: [$inst getName]/$pin is not on clk"
        }
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk"

# ------------------------------------------------------------------
# Clock tree synthesis
# ------------------------------------------------------------------

# Leaves of 8 sinks at most, since the Liberty fanout limit of 8 holds
# on clock nets too. The default non-default rule is left off, because
# repair after the tree then stops with ODB-0445.
# Left to infer its cells, the builder took the largest buffer for root
# and leaves and characterized only the cells between the two, so every
# buffer was buf_16. The trunk keeps buf_16 and the leaves take buf_4.
# Trunks sized down by load put the tree at 3.6 ns of insertion at slow
# against 2.9 ns and moved the macro taps (trial T1 of run record r39).
# The dummy loads that balance the branches are left out, since they
# only burn power (940 cells in run r38).
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list                     sg13g2_buf_16 \
    -root_buf                     sg13g2_buf_16 \
    -tree_buf                     sg13g2_buf_16 \
    -sink_clustering_buffer       sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers     200 \
    -balance_levels \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file dirname [info script]]/tree_sizing.tcl

# ------------------------------------------------------------------
# Early macro clocks
# ------------------------------------------------------------------

# Each macro gets its own buffer beside its clock pins, fed from the
# tree net whose driver arrives closest to the mean register arrival
# less the wanted advance, the buffer's delay and the wire to it.
# Slow-corner late arrivals are compared throughout.
source [file dirname [info script]]/clock_taps.tcl
set macro_buffer       sg13g2_buf_4
set macro_buffer_delay 0.20

set register_mean [mean [register_arrivals clk arrival_max_rise]]
set wanted        [expr {$register_mean - $macro_advance - $macro_buffer_delay}]
puts [format "cts: clk register mean %.3f ns, macro buffer inputs wanted at %.3f ns" $register_mean $wanted]

set nets [trunk_nets [tree_nets $block]]
puts "cts: [llength $nets] clk trunk nets with room for a load"

set index 0
# The macros go in name order. Their handles are addresses, whose
# order changed between two runs of the same inputs.
set macro_names [lsort -unique [lmap iterm $macro_clock_pins {[$iterm getInst] getName}]]
foreach inst [lmap name $macro_names {$block findInst $name}] {
    lassign [centre [[$inst findITerm A_CLK] getBBox]] pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach candidate $nets {
        lassign $candidate net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $tap_reach || $tree_loads([$net getName]) >= 8} continue
        if {![clear_path $x $y $pin_x $pin_y]} continue
        set cost [expr {abs($arrival + $wire_delay * $distance - $wanted) + 0.0001 * $distance}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "cts: no clk tree net within $tap_reach um of [$inst getName] reaches it clear of the macros"
    }
    set net [lindex $best 0]
    incr tree_loads([$net getName])

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] macro_clock_buffer_$index]
    set macro_net [odb::dbNet_create $block macro_clock_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $macro_net
    [$inst findITerm A_CLK] connect $macro_net
    [$inst findITerm B_CLK] connect $macro_net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %-40s on %-28s driver at %.3f ns" [$inst getName] [$net getName] [lindex $best 1]]
    incr index
}

# supplies of the new buffers
global_connect
fence_join $block
detailed_placement
estimate_parasitics -placement

# The estimated buffer and wire delays are coarse, so each buffer moves
# to the tap that its measured delay asks for.
lassign [tap_buffers $block macro_clock_buffer_*] macro_buffers macro_sinks
retap $block $macro_buffers $macro_sinks [expr {$register_mean - $macro_advance}] $nets
foreach buffer $macro_buffers {
    $buffer setDoNotTouch 1
}
estimate_parasitics -placement

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# The port budgets count from the registers' mean arrival, but the
# builder balances the pin registers at the die's edges only roughly
# (the output buffer's were 0.9 ns late in run r13). Each group of them
# on one tree net gets its own buffer, hung where its sinks see the mean.
port_register_buffers $block
global_connect
fence_join $block
detailed_placement
estimate_parasitics -placement

set nets [tree_nets $block]
lassign [tap_buffers $block port_clock_buffer_*] port_buffers port_sinks
for {set round 0} {$round < 2} {incr round} {
    retap $block $port_buffers $port_sinks $register_mean $nets
    estimate_parasitics -placement
}
foreach buffer $port_buffers {
    $buffer setDoNotTouch 1
}

# ------------------------------------------------------------------
# Far registers
# ------------------------------------------------------------------

# The builder hangs a few lone registers straight on a branch net, so
# that up to 700 um of wire reaches their clock pins with 0.4 ns of slew
# at slow (run r12). Each gets a buffer beside it, shared with the other
# pins of that net within 60 um, at most eight.
far_register_buffers $block far 0.15 60.0
global_connect
fence_join $block
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Tree slew with the taps
# ------------------------------------------------------------------

# The macro and port taps hang on nets that were sized without them, so
# a tree buffer whose loads now read over 0.15 ns at slow is taken one
# size up.
for {set round 0} {$round < 2} {incr round} {
    set changes [tree_slew_misses $block 0.15]
    puts "cts: [expr {[llength $changes] / 2}] clock tree buffers one size up"
    if {[llength $changes] == 0} break
    foreach {inst master} $changes {
        $inst swapMaster $master
    }
    global_connect
    fence_join $block
    detailed_placement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------

# port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The lane, fit-unit, ring and register-bank clock gates (15 and 62)
# must come through the tree. They are not made dont_touch, since
# repair then can't buffer their enables (RSZ-3006). Being dont_use,
# they are never resized either.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        incr gates
    }
}
if {$gates != 77} {
    error "cts: $gates clock gates drive a tree, expected 77"
}

# ------------------------------------------------------------------
# Tree reports
# ------------------------------------------------------------------

set report [open $out_dir/cts_tree.rpt w]
puts $report [format "%-9s %-6s %7s %10s %10s %10s %10s" clock corner sinks min_ns mean_ns max_ns skew_ns]
foreach clock {clk ring_clk} {
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set times [register_arrivals $clock $property]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "%-9s %-6s %7d %10.3f %10.3f %10.3f %10.3f" \
            $clock $corner [llength $times] $low [mean $times] $high [expr {$high - $low}]]
        if {$clock eq "clk"} {
            set register_means($corner) [mean $times]
        }
    }
}

puts $report ""
puts $report [format "%-42s %-6s %10s %10s" macro_pin corner arrival_ns advance_ns]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    foreach iterm $macro_clock_pins {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $name] $property]
        puts $report [format "%-42s %-6s %10.3f %10.3f" $name $corner $arrival [expr {$register_means($corner) - $arrival}]]
    }
}

# spare flops on leaf nets, never on the root
set spares_off_leaf 0
foreach inst [$block getInsts] {
    if {![string match spare_*_sdfrbpq_1 [$inst getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq $clock_net} {
        incr spares_off_leaf
    }
}
puts $report ""
puts $report "spare flops on the clk root net: $spares_off_leaf"
puts $report "tree buffers: [tree_cell_counts $block]"
close $report
report_cts -out_file $out_dir/cts_builder.rpt
report_clock_skew -setup >> $out_dir/cts_builder.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Both modes hold scan_en and test_mode constant, so repair would leave
# their nets unbuffered (scan_en reaches every scan flop). Their case
# analysis is lifted while the electrical repair builds the trees. The
# weakest buffers are barred for the same reason as at placement.
set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
set_dont_use $weak_buffers
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair is bounded in passes, because the worst paths miss by
# more than sizing and buffering can recover.
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 10

# The arbiter's decision stage keeps 0.5 ns of setup slack for revision
# B's close-pair rule (specification, section 8). Its endpoints are
# repaired once more against a limit 0.7 ns inside the period, which is
# taken off again, so the reserve comes from sizing and not from the
# sign-off constraints. Placed, the stage kept 0.16 ns behind a weak
# gate that the repair above had no reason to size.
set decision_pins [get_pins -of_objects [get_cells {u_arbiter.entry_* u_arbiter.closed_* u_arbiter.last_write*}] \
    -filter "direction == input && name == D"]
set_max_delay 6.3 -to $decision_pins
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 10
unset_path_exceptions -to $decision_pins

# A delay cell is budgeted on each macro data and address pin. Hold
# repair may not take setup slack: allowed to, it put five delay cells
# on a lane divider's path from the issuer, which then missed setup by
# 1.1 ns on the global routes (run r12).
unset_dont_use $weak_buffers
# The decision stage's limit stays on through hold repair, since
# repair keeps only the slack that the constraints show, and run r28's
# hold cells left that stage 0.159 ns.
set_max_delay 6.3 -to $decision_pins
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
unset_path_exceptions -to $decision_pins

fence_join $block
detailed_placement
check_placement -verbose
global_connect
fence_report $block $out_dir/fences_cts.rpt

# ------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------

estimate_parasitics -placement
set report $out_dir/cts_timing.rpt
set channel [open $report w]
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
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# repair must leave the tree's cells as sized
set report [open $out_dir/cts_tree.rpt a]
puts $report "tree buffers after repair: [tree_cell_counts $block]"
close $report

write_db $out_dir/cts.odb
