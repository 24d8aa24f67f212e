# ------------------------------------------------------------------
# fences.tcl    Unit fences and their placement groups
# ------------------------------------------------------------------

set ::fence_fill_limit 0.80

# ------------------------------------------------------------------
# Units by instance path
# ------------------------------------------------------------------

proc fence_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(u_ring|u_ring_reset)[./]} $name]} {
        return ring
    }
    if {[regexp {^(u_outer|u_inner[12]|u_issuer|u_frame_timer|u_core_reset|g_link\[\d\]\.u_link)[./]} $name]} {
        return front
    }
    if {[regexp {^g_lane\[(\d)\]\.u_lane(_gate)?[./]} $name -> lane]} {
        return lane$lane
    }
    if {[regexp {^(g_lane\[\d\]\.u_fit(_gate)?|u_arbiter|u_output)[./]} $name]} {
        return east
    }
    return ""
}

# ------------------------------------------------------------------
# Region boxes
# ------------------------------------------------------------------

# Each fence is one rectangle of whole rows, because the global placer
# spreads a group over the bounding box of its region. A lane fence
# spans the centre between its own two macro rows and stops at the
# rows that the macro halos leave.
proc fence_boxes {block} {
    set core [$block getCoreArea]

    # macro rows of each lane
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^g_lane\[(\d)\]\.u_lane\.mem_p([12])_} $name -> lane plane]} {
            error "fences: macro $name is no lane memory"
        }
        set box [$inst getBBox]
        if {$plane == 1} {
            set top($lane) [$box yMin]
        } else {
            set bottom($lane) [$box yMax]
        }
        set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set macro_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # The west and east fences reach the rows that the macro halos leave
    # at the ends of the macro rows. Together the fences then cover every
    # row, and no cell is left to the legalizer outside them.
    set west ""
    set east ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] > $macro_y || [$box yMax] < $macro_y} continue
        if {[$box xMin] == [$core xMin]} { set west [$box xMax] }
        if {[$box xMax] == [$core xMax]} { set east [$box xMin] }
    }
    if {$west eq "" || $east eq ""} {
        error "fences: no rows beside the macro rows"
    }

    set boxes [dict create]
    foreach lane [lsort [array names top]] {
        set low  ""
        set high ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] > $macro_x || [$box xMax] < $macro_x} continue
            if {[$box yMin] < $bottom($lane) || [$box yMax] > $top($lane)} continue
            if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
            if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
        }
        if {$low eq ""} {
            error "fences: no rows in the channel of lane $lane"
        }
        dict set boxes lane$lane [list $west $low $east $high]
    }
    if {[dict size $boxes] != 3} {
        error "fences: found [dict size $boxes] lane channels, expected 3"
    }

    # The ring takes the north end of the west strip, in the same share
    # of its height as its cells have of the strip's cells, so that both
    # west fences start at one fill.
    set areas      [fence_areas $block]
    set ring_share [expr {[dict get $areas ring] / ([dict get $areas ring] + [dict get $areas front])}]
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set ring_rows  [expr {int(ceil($ring_share * [$core dy] / $row_height))}]
    set ring_base  [expr {[$core yMax] - $ring_rows * $row_height}]

    dict set boxes ring  [list [$core xMin] $ring_base $west [$core yMax]]
    dict set boxes front [list [$core xMin] [$core yMin] $west $ring_base]
    dict set boxes east  [list $east [$core yMin] [$core xMax] [$core yMax]]
    return $boxes
}

# cell area of each fence's units, in um2
proc fence_areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set areas [dict create ring 0.0 front 0.0 lane0 0.0 lane1 0.0 lane2 0.0 east 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            set fence [$group getName]
        } else {
            set fence [fence_of [$inst getName]]
        }
        if {$fence eq ""} continue
        dict set areas $fence [expr {[dict get $areas $fence] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $areas
}

# row area inside a box, in um2
proc fence_row_area {block box} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $box left bottom right top
    set area 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set dx [expr {min($right, [$row_box xMax]) - max($left, [$row_box xMin])}]
        set dy [expr {min($top, [$row_box yMax]) - max($bottom, [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + double($dx) * $dy / $dbu / $dbu}]
        }
    }
    return $area
}

# ------------------------------------------------------------------
# Regions and groups
# ------------------------------------------------------------------

proc fence_create {block type} {
    set boxes [fence_boxes $block]
    dict for {fence box} $boxes {
        set region [odb::dbRegion_create $block $fence]
        $region setRegionType $type
        odb::dbBox_create $region {*}$box
        odb::dbGroup_create $region $fence
    }

    set loose {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set fence [fence_of [$inst getName]]
        if {$fence eq ""} {
            lappend loose $inst
        } else {
            [$block findGroup $fence] addInst $inst
        }
    }

    # Top-level glue joins the fence that most of its nets reach. Two
    # rounds cover short chains of glue cells. Wide nets (clock, resets,
    # scan enable) say nothing about a cell's place and are skipped.
    foreach round {1 2} {
        set still {}
        foreach inst $loose {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
                if {[llength [$net getITerms]] > 64} continue
                foreach other [$net getITerms] {
                    set group [[$other getInst] getGroup]
                    if {$group ne "NULL"} {
                        dict incr votes [$group getName]
                    }
                }
            }
            if {[dict size $votes] == 0} {
                lappend still $inst
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            [$block findGroup $best] addInst $inst
        }
        set loose $still
    }
    foreach inst $loose {
        [$block findGroup front] addInst $inst
    }
    puts "fences: [llength $loose] cells without a fenced neighbour put in front"
    fence_report $block "" $::fence_fill_limit
}

# Row area, cell area and fill of each fence. With a limit, a fence
# fuller than it stops the flow, because the legalizer can't move its
# cells out to make room.
proc fence_report {block file {limit ""}} {
    set dbu   [$block getDbUnitsPerMicron]
    set areas [fence_areas $block]
    set lines [list [format "%-6s %9s %9s %9s %9s %11s %11s %6s" \
        fence x0_um y0_um x1_um y1_um rows_um2 cells_um2 fill]]
    set over {}
    foreach region [$block getRegions] {
        set fence [$region getName]
        set box   [lindex [$region getBoundaries] 0]
        set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set rows  [fence_row_area $block $rect]
        set cells [dict get $areas $fence]
        if {$rows <= 0.0} {
            error "fences: fence $fence holds no rows"
        }
        set fill [expr {$cells / $rows}]
        lappend lines [format "%-6s %9.2f %9.2f %9.2f %9.2f %11.0f %11.0f %6.3f" $fence \
            {*}[lmap value $rect {expr {double($value) / $dbu}}] $rows $cells $fill]
        if {$limit ne "" && $fill > $limit} {
            lappend over [format "%s at %.3f" $fence $fill]
        }
    }
    foreach line $lines {
        puts "fences: $line"
    }
    if {$file ne ""} {
        set channel [open $file w]
        puts $channel [join $lines \n]
        close $channel
    }
    if {[llength $over] > 0} {
        error "fences: over the fill limit of $limit: [join $over {, }]"
    }
}

# ------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------

# Repair buffers, spares, ties, tree buffers and hold cells are created
# in no group, and legalizing would move them out of every fence. Before
# each detailed_placement, a cell outside any group joins the fence that
# holds its location. A cell left over a macro or a gap joins the
# nearest fence unless free rows outside the fences lie closer.
proc fence_join {block} {
    set regions [$block getRegions]
    if {[llength $regions] == 0} {
        return
    }
    set boxes {}
    foreach region $regions {
        set box [lindex [$region getBoundaries] 0]
        lappend boxes [list [[lindex [$region getGroups] 0] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # pieces of rows outside every fence
    set free {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set pieces [list [list [$row_box xMin] [$row_box xMax]]]
        foreach fence $boxes {
            lassign $fence name left bottom right top
            if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece low high
                if {$high <= $left || $low >= $right} {
                    lappend cut $piece
                    continue
                }
                if {$low < $left} { lappend cut [list $low $left] }
                if {$high > $right} { lappend cut [list $right $high] }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            lappend free [list {*}$piece [$row_box yMin] [$row_box yMax]]
        }
    }

    set joined [dict create]
    set stray 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance ""
        foreach fence $boxes {
            lassign $fence name left bottom right top
            set dx [expr {max(0, $left - $x, $x - $right)}]
            set dy [expr {max(0, $bottom - $y, $y - $top)}]
            set distance [expr {$dx + $dy}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best_distance > 0} {
            set free_distance ""
            foreach piece $free {
                lassign $piece left right bottom top
                set dx [expr {max(0, $left - $x, $x - $right)}]
                set dy [expr {max(0, $bottom - $y, $y - $top)}]
                if {$free_distance eq "" || $dx + $dy < $free_distance} {
                    set free_distance [expr {$dx + $dy}]
                }
            }
            if {$free_distance ne "" && $free_distance <= $best_distance} continue
            incr stray
        }
        [$block findGroup $best] addInst $inst
        dict incr joined $best
    }
    set counts [lmap {name count} $joined {format "%s %d" $name $count}]
    puts "fences: joined [join $counts {, }]; $stray of them from outside every fence"

    # The legalizer failed (DPL-0017) on members left over a macro or a
    # gap, up to 200 um from their fence, although each fence was under
    # half full. Each such member is put at the nearest point inside its
    # fence first, and the legalizer then found sites within 54 um.
    set moved 0
    foreach region $regions {
        set box [lindex [$region getBoundaries] 0]
        foreach inst [[lindex [$region getGroups] 0] getInsts] {
            if {[$inst getPlacementStatus] ni {PLACED}} continue
            set cell [$inst getBBox]
            set x [expr {min(max([$cell xMin], [$box xMin]), [$box xMax] - [$cell getDX])}]
            set y [expr {min(max([$cell yMin], [$box yMin]), [$box yMax] - [$cell getDY])}]
            if {$x != [$cell xMin] || $y != [$cell yMin]} {
                $inst setLocation $x $y
                incr moved
            }
        }
    }
    puts "fences: $moved cells moved inside their fences"
}
