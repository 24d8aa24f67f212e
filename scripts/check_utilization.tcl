# ------------------------------------------------------------------
# check_utilization.tcl    Utilization at the floorplan and on the layout
# ------------------------------------------------------------------

# openroad -no_init -exit scripts/check_utilization.tcl, with
# FLOORPLAN_ODB and FINAL_ODB set.

set target_utilization 52.0
set utilization_window  3.0

source [file dirname [info script]]/spare_survey.tcl

proc load_block {variable} {
    if {![info exists ::env($variable)]} {
        error "utilization: FAIL $variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path]} {
        error "utilization: FAIL can't read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    if {[$db getChip] eq "NULL"} {
        error "utilization: FAIL $path holds no design"
    }
    return [[$db getChip] getBlock]
}

# cell and macro area over the core, fill and decap cells left out
proc utilization {block} {
    set cells  0.0
    set macros 0.0
    set count  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[survey_filler $master]} continue
        set area [expr {[survey_microns $block [$master getWidth]] * [survey_microns $block [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[survey_microns $block [$core dx]] * [survey_microns $block [$core dy]]}]
    if {$count == 0 || $core_area <= 0} {
        error "utilization: FAIL [$block getName] has no cells or no core"
    }
    return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area $count]
}

set floorplan [load_block FLOORPLAN_ODB]
lassign [utilization $floorplan] figure cells macros core count
set line [format "floorplan %.2f%%: %d cells %.0f um2, macros %.0f um2, core %.0f um2" \
    $figure $count $cells $macros $core]
if {abs($figure - $target_utilization) > $utilization_window} {
    puts "utilization: FAIL $line, outside $target_utilization% +- $utilization_window"
    set failed 1
} else {
    puts "utilization: $line"
    set failed 0
}

set final [load_block FINAL_ODB]
lassign [utilization $final] figure cells macros core count
puts [format "utilization: layout %.2f%%: %d cells %.0f um2, macros %.0f um2, core %.0f um2" \
    $figure $count $cells $macros $core]

if {$failed} {
    error "utilization: FAIL floorplan figure out of range"
}
