# ------------------------------------------------------------------
# timing.tcl    Placed timing of one mode at both corners
# ------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
set mode    $::env(MODE)
source [file dirname [info script]]/corners.tcl
read_db $out_dir/place.odb
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $out_dir/place_timing_$mode.rpt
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

report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ------------------------------------------------------------------
# Arbiter stages
# ------------------------------------------------------------------

# Revision B adds gates to both the compare and the decision stage, so
# each keeps at least 0.5 ns of setup slack at the slow corner.
if {$mode eq "func"} {
    set channel [open $out_dir/place_arbiter.rpt w]
    puts $channel [format "%-9s %10s %8s" stage wns_ns reserve]
    foreach {stage pattern} {
        compare  {u_arbiter.loop_share* u_arbiter.loop_block* u_arbiter.loop_prior*}
        decision {u_arbiter.entry_* u_arbiter.closed_* u_arbiter.last_write*}
    } {
        set pins {}
        foreach name $pattern {
            foreach inst [get_cells -quiet $name] {
                lappend pins {*}[get_pins -quiet -of_objects $inst -filter "direction == input && name == D"]
            }
        }
        if {[llength $pins] == 0} {
            error "arbiter $stage stage: no registers match $pattern"
        }
        set path [lindex [find_timing_paths -to $pins -path_delay max -scenes slow] 0]
        set slack [sta::time_sta_ui [$path slack]]
        puts $channel [format "%-9s %10.3f %8s" $stage $slack [expr {$slack >= 0.5 ? "kept" : "short"}]]
    }
    close $channel
}
