# ------------------------------------------------------------------
# postroute.tcl    Repair on extracted parasitics after routing
# ------------------------------------------------------------------

set out_dir       $::env(OUT_DIR)
set threads       $::env(THREADS)
set route_threads $::env(ROUTE_THREADS)
set flow_dir      [file dirname [info script]]
source $flow_dir/corners.tcl
read_db $out_dir/route.odb
source $platform/setRC.tcl

set_thread_count $threads
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
suppress_message ODB 383

set block    [ord::get_db_block]
set fill     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set work_dir $out_dir/postroute
file mkdir $work_dir $out_dir/logs

if {![design_is_routed]} {
    error "postroute: route.odb is not fully routed"
}

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

# Extraction drops the router's patches from the database it reads, so
# it runs in a session of its own on a written copy.
proc extract_corners {odb_file stem} {
    global flow_dir threads out_dir
    set ::env(EXTRACT_ODB)  $odb_file
    set ::env(EXTRACT_SPEF) $stem
    set log $out_dir/logs/postroute_[file tail $stem].log
    set start [clock seconds]
    file delete $stem.slow.spef $stem.fast.spef
    exec openroad -no_init -threads $threads -exit $flow_dir/extract.tcl > $log 2>@1
    foreach corner {slow fast} {
        if {![file exists $stem.$corner.spef]} {
            error "postroute: extraction wrote no $stem.$corner.spef"
        }
    }
    puts "postroute: [file tail $stem] extracted in [expr {[clock seconds] - $start}] s"
}

# After estimate_parasitics each corner holds separate early and late
# parasitics, so both are read.
proc read_corners {stem} {
    foreach corner {slow fast} {
        read_spef -corner $corner -min $stem.$corner.spef
        read_spef -corner $corner -max $stem.$corner.spef
    }
}

proc timing_table {title} {
    global out_dir
    set lines [list "$title" [format "%-6s %-6s %10s %12s %10s" corner check wns_ns tns_ns endpoints]]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach check {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
            set count [llength [failing_endpoints $corner $check]]
            lappend lines [format "%-6s %-6s %10.3f %12.3f %10d" $corner \
                [expr {$check eq "max" ? "setup" : "hold"}] $worst $total $count]
        }
    }
    lappend lines "slew misses [sta::max_slew_violation_count], capacitance misses\
        [sta::max_capacitance_violation_count]"
    set channel [open $out_dir/postroute_timing.rpt a]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    puts $channel ""
    close $channel
}

# endpoints that miss at one corner
proc failing_endpoints {corner check} {
    set pins {}
    foreach path [sta::find_timing_paths -path_delay $check -scenes [sta::find_scene $corner] \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        lappend pins [$path pin]
    }
    return $pins
}

# pins of every signal net, and master and place of every cell
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc cell_places {} {
    global block
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Nets that still break the slew or capacitance limit after
# repair_design get a strong buffer beside their driver, which then
# drives the whole net. repair_design sizes them by their Steiner
# estimates, which miss the detours that the extraction shows.
proc buffer_long_nets {round report} {
    global block
    report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
    set nets [dict create]
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![string match "*(VIOLATED)*" $line]} continue
        set name [lindex $line 0]
        set pin  [sta::find_pin $name]
        if {$pin eq "NULL"} {
            puts "postroute: $name left, not a cell pin"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [sta::is_clock $pin]} continue
        dict set nets [get_full_name $net] $net
    }
    close $channel
    set count 0
    dict for {name net} $nets {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} continue
        set iterm [sta::sta_to_db_pin $driver]
        if {[sta::is_clock $driver] || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[catch {insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list $x $y] \
                        -buffer_name postroute_drive_${round}_$count -net_name postroute_drive_net_${round}_$count} message]} {
            puts "postroute: no buffer on $name: $message"
            continue
        }
        incr count
    }
    puts "postroute: round $round $count nets buffered beside their drivers"
    return $count
}

proc count_markers {report} {
    set markers 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
    return $markers
}

# The router stops with DRT-1231 when a pin of a net that the repair
# did not touch has lost its access point. That net's wires are removed
# and the router runs again, up to three times.
proc route_detail {report} {
    global block
    for {set attempt 0} {1} {incr attempt} {
        set start [clock seconds]
        if {![catch {detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1} message]} {
            puts "postroute: detailed route in [expr {[clock seconds] - $start}] s"
            return
        }
        if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
            error "postroute: detailed route failed: $message"
        }
        set pin_name [string map {\\ {}} $pin_name]
        set split [string last / $pin_name]
        set inst  [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        set net   NULL
        if {$inst ne "NULL"} {
            set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
        } elseif {[set bterm [$block findBTerm $pin_name]] ne "NULL"} {
            set net [$bterm getNet]
        }
        if {$net eq "NULL"} {
            error "postroute: DRT-1231 on $pin_name, whose net is not found"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "postroute: DRT-1231 on $pin_name, wires of [$net getName] removed"
    }
}

# Port register taps chosen again on the extracted layout. The taps
# chosen on the global routes came out early there, because the global
# routes read the trunk nets less late than the extraction (port
# registers 0.13 ns before the mean on average in trial T10 of run
# r39), and a tap wire of 700 um adds only 0.04 to 0.07 ns on the
# extracted routes, hence the lower wire delay here. A port buffer more
# than the band from the register mean moves, and the changed nets are
# routed with the round's repairs.
#
# A net that gains or loses a tap is routed again as a whole, which
# moved the macros on it by 0.11 to 0.19 ns (trial T11). So a port
# buffer on a net that clocks a macro stays, no buffer moves onto such
# a net, and the macro buffers keep the taps of the global routes. The
# derates are left out while measuring, as in make clock-skew.
source $flow_dir/clock_taps.tcl

proc retap_ports {band extracted_wire_delay} {
    global block
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late  1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late  1.0 -net_delay
    set register_mean [mean [register_arrivals clk arrival_max_rise]]

    # nets that clock a macro
    lassign [tap_buffers $block macro_clock_buffer_*] macro_buffers
    set macro_nets {}
    foreach buffer $macro_buffers {
        dict set macro_nets [[[$buffer findITerm A] getNet] getName] 1
    }
    set free_nets {}
    foreach candidate [tree_nets $block] {
        if {![dict exists $macro_nets [[lindex $candidate 0] getName]]} {
            lappend free_nets $candidate
        }
    }

    lassign [tap_buffers $block port_clock_buffer_*] buffers sinks
    set outside       0
    set movable       {}
    set movable_sinks {}
    foreach buffer $buffers pins $sinks {
        set finish [mean [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
        if {abs($finish - $register_mean) <= $band} continue
        incr outside
        set net [[$buffer findITerm A] getNet]
        if {[dict exists $macro_nets [$net getName]]} {
            puts "postroute: [$buffer getName] stays, its net [$net getName] clocks a macro"
            continue
        }
        lappend movable $buffer
        lappend movable_sinks $pins
    }
    puts [format "postroute: %d of %d port_clock_buffer_* outside %.2f ns of %.3f ns, %d movable" \
        $outside [llength $buffers] $band $register_mean [llength $movable]]

    foreach buffer $movable {
        $buffer setDoNotTouch 0
    }
    set default_wire_delay $::wire_delay
    set ::wire_delay $extracted_wire_delay
    set ::tap_reach  700.0
    set moved [retap $block $movable $movable_sinks $register_mean $free_nets 1]
    set ::wire_delay $default_wire_delay
    foreach buffer $movable {
        $buffer setDoNotTouch 1
    }
    puts "postroute: $moved tap buffers moved"

    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
}

# ------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------

# The SDC sets its port delays at the mean clock arrival, which must be
# measured on the extracted nets. The SPEFs are read again after it,
# because a load set by the SDC does not reach the reduced models built
# for that measurement.
file delete $out_dir/postroute_timing.rpt
extract_corners $out_dir/route.odb $work_dir/round0
read_corners $work_dir/round0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_corners $work_dir/round0
timing_table "postroute: route.odb, extracted"

# ------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
set hold_cell    sg13g2_dlygate4sd3_1
set hold_margin  0.05
set added_total   0
set resized_total 0

# A second round starts only while the first leaves misses.
# POSTROUTE_ROUNDS sets another count for a trial.
set rounds 2
if {[info exists ::env(POSTROUTE_ROUNDS)]} {
    set rounds $::env(POSTROUTE_ROUNDS)
}
for {set round 1} {$round <= $rounds} {incr round} {
    set round_start [clock seconds]
    source $flow_dir/cut_spacing.tcl

    remove_fillers

    # The estimator keeps every net that the legalisation, the antenna
    # diodes and the fill touched as stale, and a later repair stops
    # with EST-0104. A full estimate clears that list, and the extracted
    # parasitics are then read over it.
    if {$round > 1} {
        estimate_parasitics -placement
        read_corners $work_dir/round[expr {$round - 1}]
    }

    # Untouched nets keep their extracted parasitics, and a net that the
    # repair changes is estimated from its Steiner tree. Estimates from
    # the global routes stop with RSZ-0074, and with the incremental
    # router running repair_timing stops with GRT-0703, so all nets are
    # routed globally afresh once the repair and legalisation are done.
    set places_before [cell_places]
    set pins_before   [net_pins]
    if {$round == 1} {
        retap_ports 0.12 0.00007
    }
    est::set_parasitics_src placement

    set start [clock seconds]
    set_dont_use $weak_buffers
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 20 -cap_margin 20
    buffer_long_nets $round $work_dir/round${round}_electrical.rpt
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10

    # the arbiter's decision reserve, as at the earlier stages
    set decision_pins [get_pins -of_objects [get_cells {u_arbiter.entry_* u_arbiter.closed_* u_arbiter.last_write*}] \
        -filter "direction == input && name == D"]
    set_max_delay 6.3 -to $decision_pins
    repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 10
    unset_path_exceptions -to $decision_pins

    # Hold with the scan enable free, so that shift paths get delay
    # cells too. Endpoints that repair_timing leaves get one delay cell
    # each, where their setup slack allows it.
    unset_dont_use $weak_buffers
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_max_delay 6.3 -to $decision_pins
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
    set mended 0
    foreach pin [failing_endpoints fast min] {
        set name [get_full_name $pin]
        if {[get_property $pin slack_max] < 1.0} {
            puts "postroute: hold miss at $name left, setup slack too small"
            continue
        }
        insert_buffer -load_pins $name -buffer_cell $hold_cell \
            -buffer_name postroute_hold_${round}_$mended -net_name postroute_hold_net_${round}_$mended
        incr mended
    }
    unset_path_exceptions -to $decision_pins
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts "postroute: round $round repair in [expr {[clock seconds] - $start}] s, $mended hold misses mended by hand"
    timing_table "postroute: round $round after repair, changed nets estimated"

    # ------------------------------------------------------------------
    # Legalisation of new and resized cells
    # ------------------------------------------------------------------

    set locked {}
    dict for {name place} [cell_places] {
        set inst [$block findInst $name]
        if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set places_after [cell_places]
    set added   0
    set resized 0
    set moved   0
    set changed {}
    dict for {name place} $places_after {
        if {![dict exists $places_before $name]} {
            incr added
        } elseif {[lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
            incr resized
        } elseif {[dict get $places_before $name] ne $place} {
            incr moved
        } else {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
    set removed [expr {[dict size $places_before] + $added - [dict size $places_after]}]
    incr added_total   $added
    incr resized_total $resized
    puts "postroute: round $round added $added cells, resized $resized, moved $moved, removed $removed"

    # ------------------------------------------------------------------
    # Rerouting of the changed nets
    # ------------------------------------------------------------------

    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set changed $name 1
        }
    }
    set destroyed 0
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "postroute: round $round wires of $destroyed of [dict size $changed] changed nets removed"

    set start [clock seconds]
    global_route -allow_congestion -congestion_report_file $work_dir/round${round}_congestion.rpt
    puts "postroute: round $round global route in [expr {[clock seconds] - $start}] s"

    filler_placement $fill
    check_placement -verbose
    global_connect

    set_thread_count $route_threads
    set drc_report $work_dir/round${round}_drc.rpt
    route_detail $drc_report

    # diodes where the new wires break the antenna rules, as at routing
    for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
        remove_fillers
        repair_antennas sg13g2_antennanp
        filler_placement $fill
        global_connect
        route_detail $drc_report
    }
    set antennas [check_antennas -report_file $work_dir/round${round}_antennas.rpt]
    set markers  [count_markers $drc_report]
    set_thread_count $threads
    puts "postroute: round $round $markers router violations, $antennas antenna nets left"
    if {![design_is_routed]} {
        error "postroute: round $round left nets unrouted"
    }
    global_connect

    # ------------------------------------------------------------------
    # Timing on the new layout
    # ------------------------------------------------------------------

    foreach {rule spacing} $cut_spacing_rules {
        $rule setSpacing $spacing
    }
    write_db $work_dir/round$round.odb
    extract_corners $work_dir/round$round.odb $work_dir/round$round
    read_corners $work_dir/round$round
    timing_table "postroute: round $round routed, extracted"
    puts "postroute: round $round took [expr {[clock seconds] - $round_start}] s"

    set misses [expr {[llength [failing_endpoints slow max]] + [llength [failing_endpoints fast min]]
                      + [llength [failing_endpoints slow min]] + [sta::max_slew_violation_count]
                      + [sta::max_capacitance_violation_count]}]
    if {$misses == 0} break
}

puts "postroute: $added_total cells added, $resized_total resized in all rounds"
macro_advance_report $block $out_dir/postroute_clocks.rpt
if {$markers > 0} {
    error "postroute: $markers router violations left"
}

write_db $out_dir/postroute.odb
