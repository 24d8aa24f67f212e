# ------------------------------------------------------------------
# check_place.tcl    Placed design gate: constraints, macros, supplies
# ------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
source [file dirname [info script]]/corners.tcl
read_db $out_dir/place.odb

set failures 0
proc fail {message} {
    global failures
    puts "check_place: FAIL $message"
    incr failures
}

# ------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------

# A name in the SDC that matches nothing is only a warning in the
# timer. The make target fails on any warning in this log, because the
# file must be read at the top level for at_mean_arrival to work.
set mode $::env(MODE)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$mode.sdc"}]
read_sdc $sdc_file
with_output_to_variable check_text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set check_text [string trim $check_text]
if {$check_text ne ""} {
    fail "$mode: check_setup reports\n$check_text"
} else {
    puts "check_place: $mode constraints clean"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail "macro [$inst getName] overlaps another macro"
        }
    }
    lappend boxes $box
}
puts "check_place: [llength $boxes] macros checked"

if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# every supply pin of every instance is on its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    }
}

if {$failures > 0} {
    puts "check_place: $failures failures"
    exit 1
}
puts "check_place: passed"
