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

# ------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------

proc reach_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc reach_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc reach_span {block points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [survey_microns $block [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc reach_pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y]
    }
    return $points
}

proc reach_root {net} {
    set root $net
    while {1} {
        set driver [reach_driver $root]
        if {$driver eq "" || ![reach_is_buffer $driver]} break
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} break
        set root $input
    }
    return $root
}

# The leaves of a flop's clock: from its clock net up through buffers
# to the net that no buffer drives (a clock gate's output or the clock
# port's net), then down through buffers again. A leaf drives only flop
# clock pins, and the tap nets of the macros and port registers are
# left out, because their arrivals are chosen.
proc reach_leaves {block net} {
    set root [reach_root $net]
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier] > 0} {
        set next {}
        foreach tree_net $frontier {
            set flops 0
            set others 0
            foreach iterm [$tree_net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[reach_is_buffer $inst]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                    incr others
                } elseif {[survey_kind $inst] eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                    incr flops
                } else {
                    incr others
                }
            }
            if {$tree_net ne $root && $flops > 0 && $others == 0 &&
                ![regexp {^(macro_clock|port_clock|clock_routed|clock_placed)} [$tree_net getName]]} {
                lappend leaves $tree_net
            }
        }
        set frontier $next
    }
    return $leaves
}

proc reach_is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[survey_kind [$iterm getInst]] ne "flop" || [[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    return 1
}

# Tree nets that drive only leaf buffers, with room for a load. A net
# higher up runs early by its levels: the balancing delay chain at the
# root of clk_regs took a spare flop's clock 2.7 ns ahead of the
# register mean in trial T1 of run record r39.
proc reach_branches {block root max_fanout} {
    set branches {}
    set frontier [list $root]
    while {[llength $frontier] > 0} {
        set next {}
        foreach tree_net $frontier {
            set buffers 0
            set others 0
            foreach iterm [$tree_net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[reach_is_buffer $inst]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                        if {![reach_is_leaf $output]} {
                            incr others
                        }
                    }
                    incr buffers
                } else {
                    incr others
                }
            }
            if {$buffers > 0 && $others == 0 && $buffers < $max_fanout && [reach_driver $tree_net] ne "" &&
                ![regexp {^(macro_clock|port_clock|clock_routed|clock_placed)} [$tree_net getName]]} {
                lappend branches $tree_net
            }
        }
        set frontier $next
    }
    return $branches
}

# The longest leaf of each spare flop's tree before any cluster moves.
proc reach_leaf_limits {block clusters} {
    set limits [dict create]
    dict for {index insts} $clusters {
        foreach inst $insts {
            if {[survey_kind $inst] ne "flop"} continue
            set net [[$inst findITerm CLK] getNet]
            set root [[reach_root $net] getName]
            if {[dict exists $limits $root]} continue
            set spans [lmap leaf [reach_leaves $block $net] {reach_span $block [reach_pin_points $leaf]}]
            dict set limits $root [tcl::mathfunc::max {*}$spans]
        }
    }
    return $limits
}

proc reach_connect {inst pin net} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $touch
}

# A moved cluster's flop joins the leaf of its clock that stays
# shortest with it, among those under the fanout limit, if that leaf
# spans no more than the tree's longest leaf. Failing that it stays on
# its own leaf if that is within the same span, or else gets a leaf
# buffer of its own on the nearest branch of its tree with room. Almost
# every leaf of the tree builder holds eight sinks, and cluster 662 of
# run r36 kept a leaf of 274 um after its move of 173 um. Returns a
# line for the report.
proc reach_clock_leaf {block flop limits max_fanout index} {
    set dbu       [$block getDbUnitsPerMicron]
    set clock_pin [$flop findITerm CLK]
    set old_net   [$clock_pin getNet]
    set root      [reach_root $old_net]
    set limit     [dict get $limits [$root getName]]
    lassign [$clock_pin getAvgXY] found flop_x flop_y
    set flop_point [list $flop_x $flop_y]
    set old_span [reach_span $block [reach_pin_points $old_net]]

    set best ""
    set best_span 1e12
    foreach leaf [reach_leaves $block $old_net] {
        if {$leaf eq $old_net} continue
        set points [reach_pin_points $leaf]
        if {[llength $points] - 1 >= $max_fanout} continue
        set span [reach_span $block [concat $points [list $flop_point]]]
        if {$span < $best_span} {
            set best_span $span
            set best $leaf
        }
    }
    if {$best ne "" && $best_span <= $limit && $best_span < $old_span} {
        reach_connect $flop CLK $best
        return [format "cluster %d flop joins leaf %s, span %.0f um (its own leaf would span %.0f um, longest leaf of the tree %.0f um)" \
            $index [$best getName] $best_span $old_span $limit]
    }
    if {$old_span <= $limit} {
        return [format "cluster %d flop stays on leaf %s, span %.0f um (longest leaf of the tree %.0f um)" \
            $index [$old_net getName] $old_span $limit]
    }

    set branch ""
    set branch_span 1e12
    foreach net [reach_branches $block $root $max_fanout] {
        set span [reach_span $block [concat [reach_pin_points $net] [list $flop_point]]]
        if {$span < $branch_span} {
            set branch_span $span
            set branch $net
        }
    }
    if {$branch eq ""} {
        error "spare_reach: cluster $index has no leaf within [format %.0f $limit] um and no branch with room"
    }
    set before [reach_span $block [reach_pin_points $branch]]
    set name   spare_leaf_buffer_$index
    set leaf   [odb::dbNet_create $block spare_leaf_$index]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {$flop_x - 2 * $dbu}] [expr {$flop_y}]
    $buffer setPlacementStatus PLACED
    reach_connect $flop CLK $leaf
    set leaf_span [reach_span $block [reach_pin_points $leaf]]
    return [format "cluster %d flop on leaf buffer %s from %s, leaf span %.0f um, branch span %.0f um, was %.0f um (its own leaf would span %.0f um, longest leaf of the tree %.0f um)" \
        $index $name [$branch getName] $leaf_span $branch_span $before $old_span $limit]
}

# Each possible reference without two spare gates and a spare flop
# within reach gets the nearest free cluster of the grid, moved whole
# with its ties. A grid cluster is free if it lies beyond every place's
# possible references, and the clusters at named places and at revision
# B's sites never move. With plan_only set, the references are only
# counted. Returns the number of clusters moved, or with plan_only the
# number of references without spares.
proc serve_spare_places {block reach margin {plan_only 0} {max_fanout 8}} {
    set dbu [$block getDbUnitsPerMicron]
    set property [odb::dbIntProperty_find $block spare_site_clusters]
    if {$property eq "NULL"} {
        error "spare_reach: the database does not record its site clusters"
    }
    set site_clusters [$property getValue]

    set spares {}
    set centres {}
    set clusters [dict get [survey_spares $block] clusters]
    if {!$plan_only} {
        set limits [reach_leaf_limits $block $clusters]
        set ::spare_reach_lines {}
    }
    dict for {index insts} $clusters {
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
            lappend ::spare_reach_lines [format "cluster %d moved %.0f um to %s" $donor $best $place]
            foreach inst $insts {
                if {[survey_kind $inst] ne "flop"} continue
                set line [reach_clock_leaf $block $inst $limits $max_fanout $donor]
                puts "spare_reach: $line"
                lappend ::spare_reach_lines $line
            }
            incr moved
        }
    }
    if {!$plan_only} {
        return $moved
    }
    return $uncovered
}
