# ------------------------------------------------------------------
# spare_reach.tcl    Spare clusters moved to uncovered places
# ------------------------------------------------------------------

source [file dirname [info script]]/../scripts/spare_survey.tcl

# A place's reference is its cell nearest the centroid of its cells,
# which repair and legalization can move. Where a lane slice has its
# cells in two rows along the macro pins of its channel, the centroid
# lies in the empty middle and the reference can jump 200 um from one
# row to the other (lane 2 slice 6 in run r35). Every cell within
# margin of the nearest distance is therefore taken as a possible
# reference.
proc reach_candidates {block insts margin} {
    set points {}
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [survey_centre $block [list $inst]] cell_x cell_y
        lappend points [list $cell_x $cell_y]
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set nearest 1e12
    set measured {}
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        set nearest [expr {min($nearest, $distance)}]
        lappend measured [list $distance {*}$point]
    }
    set candidates {}
    foreach point [lsort -real -index 0 $measured] {
        if {[lindex $point 0] > $nearest + $margin} break
        lappend candidates $point
    }
    return [list $x $y $candidates]
}

proc reach_served {spares x y reach} {
    set gates 0
    set flops 0
    foreach spare $spares {
        lassign $spare index kind spare_x spare_y
        if {hypot($spare_x - $x, $spare_y - $y) <= $reach} {
            if {$kind eq "flop"} {
                incr flops
            } else {
                incr gates
            }
        }
    }
    return [expr {$gates >= 2 && $flops >= 1}]
}

# Each possible reference without two spare gates and a spare flop
# within reach gets the nearest free cluster of the grid, moved whole
# with its ties. A grid cluster is free if it lies beyond every place's
# possible references, and the clusters at named places and at revision
# B's sites never move. With plan_only set, the references are only
# counted. Returns the number of clusters moved, or with plan_only the
# number of references without spares.
proc serve_spare_places {block reach margin {plan_only 0}} {
    set dbu [$block getDbUnitsPerMicron]
    set property [odb::dbIntProperty_find $block spare_site_clusters]
    if {$property eq "NULL"} {
        error "spare_reach: the database does not record its site clusters"
    }
    set site_clusters [$property getValue]

    set spares {}
    set centres {}
    dict for {index insts} [dict get [survey_spares $block] clusters] {
        set cells {}
        foreach inst $insts {
            set kind [survey_kind $inst]
            if {$kind ne "tie"} {
                lappend spares [list $index $kind {*}[survey_centre $block [list $inst]]]
                lappend cells $inst
            }
        }
        set x 0.0
        set y 0.0
        foreach inst $cells {
            lassign [survey_centre $block [list $inst]] cell_x cell_y
            set x [expr {$x + $cell_x / [llength $cells]}]
            set y [expr {$y + $cell_y / [llength $cells]}]
        }
        dict set centres $index [list $x $y $insts]
    }

    # places, and the clusters that serve one of their references
    set places {}
    set kept {}
    dict for {place insts} [survey_places $block] {
        lassign [reach_candidates $block $insts $margin] x y candidates
        set radius [expr {[lindex $candidates end 0] + 2 * $reach}]
        set near {}
        foreach spare $spares {
            lassign $spare index kind spare_x spare_y
            if {hypot($spare_x - $x, $spare_y - $y) > $radius} continue
            lappend near $spare
            foreach candidate $candidates {
                if {hypot($spare_x - [lindex $candidate 1], $spare_y - [lindex $candidate 2]) <= $reach} {
                    dict set kept $index 1
                    break
                }
            }
        }
        dict set places $place [list $candidates $near]
    }

    set uncovered 0
    set moved 0
    dict for {place entry} $places {
        lassign $entry candidates near
        foreach candidate $candidates {
            lassign $candidate distance x y
            if {[reach_served $near $x $y $reach]} continue
            if {$plan_only} {
                puts [format "spare_reach: %s has no spares within %.0f um of (%.1f, %.1f), %.1f um from its centroid" \
                    $place $reach $x $y $distance]
                incr uncovered
                continue
            }

            set donor {}
            set best 1e12
            dict for {index centre} $centres {
                if {$index < $site_clusters || [dict exists $kept $index]} continue
                set distance_to [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
                if {$distance_to < $best} {
                    set best $distance_to
                    set donor $index
                }
            }
            if {$donor eq ""} {
                error "spare_reach: no free spare cluster left for $place"
            }
            lassign [dict get $centres $donor] donor_x donor_y insts
            set dx [expr {round(($x - $donor_x) * $dbu)}]
            set dy [expr {round(($y - $donor_y) * $dbu)}]
            foreach inst $insts {
                lassign [$inst getLocation] inst_x inst_y
                $inst setLocation [expr {$inst_x + $dx}] [expr {$inst_y + $dy}]
                $inst setPlacementStatus PLACED
            }
            foreach spare $spares {
                lassign $spare index kind spare_x spare_y
                if {$index == $donor} {
                    lappend near [list $index $kind [expr {$spare_x + $dx / double($dbu)}] [expr {$spare_y + $dy / double($dbu)}]]
                }
            }
            dict set kept $donor 1
            puts [format "spare_reach: cluster %d moved %.0f um to %s at (%.1f, %.1f), %.1f um from its centroid" \
                $donor $best $place $x $y $distance]
            incr moved
        }
    }
    if {!$plan_only} {
        return $moved
    }
    return $uncovered
}
