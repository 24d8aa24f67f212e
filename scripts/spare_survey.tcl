# ------------------------------------------------------------------
# spare_survey.tcl    Spare cell census shared by the layout checks
# ------------------------------------------------------------------

proc survey_microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# A unit's reference point is its cell nearest the centroid of its
# cells, as the flow places its cluster there. The centroid itself can
# fall on a macro that the unit wraps.
proc survey_centre {block insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set nearest {}
    foreach inst $insts {
        set box [$inst getBBox]
        set cell_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cell_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $cell_x $cell_y]
        }
    }
    return [list [survey_microns $block [lindex $nearest 1]] [survey_microns $block [lindex $nearest 2]]]
}

# fill and decap cells hold no logic
proc survey_filler {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]] ||
                  [string match sg13g2_decap_* [$master getName]]}]
}

proc survey_kind {inst} {
    set type [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $type]} {
        return flop
    } elseif {[string match sg13g2_tie* $type]} {
        return tie
    }
    return gate
}

# Standard cell area without macros and fillers, the area of the spare
# gates and flops, and the spare cells of each cluster, from the
# spare_INDEX_ names. The spares' tie cells count as cell area only.
proc survey_spares {block} {
    set cell_area  0.0
    set spare_area 0.0
    set clusters   {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [survey_filler $master]} continue
        set area [expr {[survey_microns $block [$master getWidth]] * [survey_microns $block [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
            if {[survey_kind $inst] ne "tie"} {
                set spare_area [expr {$spare_area + $area}]
            }
            dict lappend clusters $index $inst
        }
    }
    return [dict create cell_area $cell_area spare_area $spare_area clusters $clusters]
}

# Each arbiter entry sits at the gates that drive its four per-plane
# match nets, where the revision B share rule attaches.
proc survey_entry_drivers {block} {
    set drivers {}
    foreach net [$block getNets] {
        set name [string map {\\ {}} [$net getName]]
        if {![regexp {^u_arbiter\.match[0-3]\[(\d+)\]$} $name -> entry]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend drivers $entry [$iterm getInst]
            }
        }
    }
    set entries {}
    foreach entry [lsort -integer [dict keys $drivers]] {
        dict set entries $entry [dict get $drivers $entry]
    }
    return $entries
}

proc survey_entries {block} {
    set entries {}
    dict for {entry insts} [survey_entry_drivers $block] {
        dict set entries $entry [survey_centre $block $insts]
    }
    return $entries
}

# The places that need spares and the cells that set each reference:
# binners by their cells, lanes by their cells in each 200 um slice of
# the band, arbiter entries by their match gates.
proc survey_places {block} {
    set lane_segment 200.0
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(u_outer|u_inner[12])\.} $name -> unit]} {
            dict lappend places $unit $inst
        } elseif {[regexp {^g_lane\[(\d)\]\.u_lane\.} $name -> lane]} {
            set box [$inst getBBox]
            set slice [expr {int([survey_microns $block [$box xMin]] / $lane_segment)}]
            dict lappend places "lane $lane, slice $slice" $inst
        }
    }
    dict for {entry insts} [survey_entry_drivers $block] {
        dict set places "arbiter entry $entry" $insts
    }
    return $places
}
