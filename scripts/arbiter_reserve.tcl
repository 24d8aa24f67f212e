# ------------------------------------------------------------------
# arbiter_reserve.tcl    Setup reserve of the arbiter's two stages
# ------------------------------------------------------------------

# openroad -no_init -exit scripts/arbiter_reserve.tcl, with RESERVE_ODB,
# RESERVE_SPEF (slow corner), RESERVE_SDC and REPORT_DIR set.

# Revision B adds the close-pair rule to both stages, so each keeps at
# least 0.5 ns of setup slack at the slow corner after routing.
set reserve 0.5

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set report   $::env(REPORT_DIR)/arbiter_reserve.rpt

foreach name {RESERVE_ODB RESERVE_SPEF RESERVE_SDC} {
    if {![file readable $::env($name)]} {
        error "arbiter_reserve: FAIL can't read $name $::env($name)"
    }
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram_lib}_slow_1p08V_125C.lib
read_db $::env(RESERVE_ODB)
set ::clock_tree_built 1
read_sdc $::env(RESERVE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESERVE_SPEF)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

set failures 0
set channel [open $report w]
puts $channel [format "%-9s %10s %8s  %s" stage slack_ns reserve endpoint]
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
        error "arbiter_reserve: FAIL no registers match $pattern"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
    if {$path eq ""} {
        error "arbiter_reserve: FAIL no timed path into the $stage stage"
    }
    set slack [sta::time_sta_ui [$path slack]]
    set kept [expr {$slack >= $reserve}]
    set line [format "%-9s %10.3f %8s  %s" $stage $slack [expr {$kept ? "kept" : "short"}] [get_full_name [$path pin]]]
    puts $channel $line
    if {$kept} {
        puts "arbiter_reserve: pass $line"
    } else {
        puts "arbiter_reserve: FAIL $line, under $reserve ns"
        incr failures
    }
}
close $channel

if {$failures > 0} {
    error "arbiter_reserve: FAIL $failures of 2 stages short of $reserve ns"
}
puts "arbiter_reserve: both stages keep $reserve ns"
