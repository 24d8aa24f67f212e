# ------------------------------------------------------------------
# check_floorplan.tcl    Floorplan, pin, macro and scan targets
# ------------------------------------------------------------------

# openroad -no_init -exit scripts/check_floorplan.tcl, with FLOORPLAN_ODB
# and PLACED_ODB set. Every failed target is listed, and the script ends
# with an error if any target fails or a view can't be read.

set target_utilization 52.0
set utilization_window  3.0
set core_target         {2710.0 1807.0}
set core_window         0.01
set die_aspect          1.5
set die_aspect_window   0.001
set macro_halo         20.0
set spare_share         3.6
set spare_reach        40.0
set top_signal_layer   Metal5
set forbidden_layer    TopMetal2

set failures {}

proc fail {message} {
    upvar #0 failures failures
    lappend failures $message
    puts "FAIL  $message"
}

proc pass {message} {
    puts "pass  $message"
}

proc load_block {variable} {
    if {![info exists ::env($variable)]} {
        error "check_floorplan: $variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path]} {
        error "check_floorplan: can't read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        error "check_floorplan: $path holds no design"
    }
    return [$chip getBlock]
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_of {block box} {
    return [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]
}

source [file dirname [info script]]/spare_survey.tcl

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

set floorplan [load_block FLOORPLAN_ODB]
set placed    [load_block PLACED_ODB]

# ------------------------------------------------------------------
# Outline and utilization at the floorplan
# ------------------------------------------------------------------

set core [$floorplan getCoreArea]
set width  [microns $floorplan [$core dx]]
set height [microns $floorplan [$core dy]]
lassign $core_target target_width target_height
if {abs($width / $target_width - 1) > $core_window || abs($height / $target_height - 1) > $core_window} {
    fail [format "core %.1f x %.1f um, target %.0f x %.0f um" $width $height $target_width $target_height]
} else {
    pass [format "core %.1f x %.1f um, aspect %.3f" $width $height [expr {$width / $height}]]
}

set die [$floorplan getDieArea]
set die_width  [microns $floorplan [$die dx]]
set die_height [microns $floorplan [$die dy]]
set aspect     [expr {$die_width / $die_height}]
set summary    [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height $aspect]
if {abs($aspect - $die_aspect) > $die_aspect_window} {
    fail "$summary, target $die_aspect west to east"
} else {
    pass $summary
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set summary [format "utilization at the floorplan %.1f%% (cells %.0f um2, macros %.0f um2)" \
    $utilization $cell_area $macro_area]
if {abs($utilization - $target_utilization) > $utilization_window} {
    fail "$summary, target $target_utilization%"
} else {
    pass $summary
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macros {}
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    fail "found [llength $macros] macros, expected 12"
}

set placed_core [$placed getCoreArea]
set bands {}
foreach inst $macros {
    set name [plain_name $inst]
    set box  [$inst getBBox]
    if {![regexp {g_lane\[(\d)\]\.u_lane\.mem_p([12])_(even|odd)} $name -> lane plane parity]} {
        fail "macro $name is no lane memory"
        continue
    }
    set orient [$inst getOrient]
    set wanted [expr {$plane == 1 ? "R0" : "MX"}]
    if {$orient ne $wanted} {
        fail "$name is $orient, plane $plane wants $wanted"
    }
    if {[$box xMin] < [$placed_core xMin] || [$box xMax] > [$placed_core xMax] ||
        [$box yMin] < [$placed_core yMin] || [$box yMax] > [$placed_core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    dict lappend bands $lane [list $plane [microns $placed [$box yMin]]]
}
dict for {lane rows} $bands {
    set plane1 [lmap row $rows {expr {[lindex $row 0] == 1 ? [lindex $row 1] : [continue]}}]
    set plane2 [lmap row $rows {expr {[lindex $row 0] == 2 ? [lindex $row 1] : [continue]}}]
    if {[llength $plane1] != 2 || [llength $plane2] != 2 ||
        [tcl::mathfunc::min {*}$plane1] <= [tcl::mathfunc::max {*}$plane2]} {
        fail "lane $lane does not have its plane 1 macros above its plane 2 macros"
    }
}

# keep-outs: no standard cell within the halo of a macro
set intruders 0
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set halo [expr {round($macro_halo * [$placed getDbUnitsPerMicron]) - 1}]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "[plain_name $inst] lies within $macro_halo um of [plain_name $macro]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "[llength $macros] macros in their bands, oriented, with clear $macro_halo um halos"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set die [$placed getDieArea]
set pin_fails 0
set west_order {}
foreach bterm [$placed getBTerms] {
    set name [plain_name $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes [$bterm getBPins]
    if {[llength $boxes] == 0} {
        fail "pin $name is not placed"
        incr pin_fails
        continue
    }
    set box [lindex [[lindex $boxes 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side south
    }
    if {[regexp {^link(\d)_} $name -> plane]} {
        set wanted west
        lappend west_order [list $plane [microns $placed [$box yMin]]]
    } elseif {$name eq "frame_mark"} {
        set wanted west
        lappend west_order [list 1.5 [microns $placed [$box yMin]]]
    } elseif {[string match track_* $name]} {
        set wanted east
    } else {
        set wanted north
    }
    if {$side ne $wanted} {
        fail "pin $name is on the $side edge, wanted $wanted"
        incr pin_fails
    }
}
# plane 0 at the north down to plane 3, frame_mark between planes 1 and 2
set previous ""
foreach entry [lsort -real -decreasing -index 1 $west_order] {
    set plane [lindex $entry 0]
    if {$previous ne "" && $plane < $previous} {
        fail "west pins out of order: plane $plane below plane $previous"
        incr pin_fails
        break
    }
    set previous $plane
}
if {$pin_fails == 0} {
    pass "[llength [$placed getBTerms]] pins on their edges, links in plane order"
}

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

set tech [[$placed getDb] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set low  [$placed getMinRoutingLayer]
set high [$placed getMaxRoutingLayer]
if {$low != 1 || $high != $top_level} {
    fail "routing layers are levels $low to $high, wanted Metal1 to $top_signal_layer"
} else {
    pass "routing layers Metal1 to $top_signal_layer"
}

set shapes 0
foreach net [$placed getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $forbidden_layer} {
                incr shapes
            }
        }
    }
}
foreach bterm [$placed getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getName] eq $forbidden_layer} {
                incr shapes
            }
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
                fail "signal pin [plain_name $bterm] is on [$layer getName]"
            }
        }
    }
}
if {$shapes > 0} {
    fail "$shapes shapes on $forbidden_layer"
} else {
    pass "no shape on $forbidden_layer"
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set plain_flops 0
set scan_flops  0
foreach inst [$placed getInsts] {
    set type [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $type]} {
        incr scan_flops
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [llength [$enable getBTerms]] == 0 && [llength [$enable getITerms]] < 2} {
            fail "scan flop [plain_name $inst] has no scan enable"
        }
    } elseif {[string match sg13g2_df* $type]} {
        incr plain_flops
    }
}
if {$plain_flops > 0 || $scan_flops == 0} {
    fail "$scan_flops scan flops and $plain_flops plain flops"
} else {
    pass "$scan_flops scan flops, no plain flop"
}

for {set bit 0} {$bit < 9} {incr bit} {
    set port [$placed findBTerm "scan_out\[$bit\]"]
    set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    # through the buffers that repair put on the way to the port
    set driver ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || ![string match sg13g2_sdf* [[$driver getMaster] getName]]} {
        fail "scan_out\[$bit\] is not driven by a scan flop"
    } elseif {[string match {*.stage1$*} [$driver getName]]} {
        fail "scan_out\[$bit\] ends on synchronizer stage [plain_name $driver]"
    }
}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

set census   [survey_spares $placed]
set clusters [dict get $census clusters]
set share    [expr {100.0 * [dict get $census spare_area] / max(1.0, [dict get $census cell_area])}]
set short 0
set centres {}
dict for {index insts} $clusters {
    set gates 0
    set flops 0
    foreach inst $insts {
        switch [survey_kind $inst] {
            flop {incr flops}
            gate {incr gates}
        }
    }
    if {$gates < 2 || $flops < 1} {
        incr short
    }
    lappend centres [survey_centre $placed $insts]
}
if {$share < $spare_share || $short > 0} {
    fail [format "spares %.2f%% of the placed area in %d clusters, %d short of two gates and a scan flop" \
        $share [dict size $clusters] $short]
} else {
    pass [format "spares %.2f%% of the placed area in %d clusters" $share [dict size $clusters]]
}

set entries [survey_entries $placed]
if {[dict size $entries] != 16} {
    fail "found [dict size $entries] arbiter entries, expected 16"
}
dict for {entry point} $entries {
    lassign $point x y
    set nearest 1e9
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
    }
    if {$nearest > $spare_reach} {
        fail [format "arbiter entry %d is %.0f um from the nearest spare cluster" $entry $nearest]
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $failures] > 0} {
    error "check_floorplan: [llength $failures] targets missed"
}
puts "check_floorplan: all targets met"
