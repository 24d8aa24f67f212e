# ------------------------------------------------------------------
# spares.tcl    Spare cell clusters after global placement
# ------------------------------------------------------------------

# Each cluster has five gates and one scan flop, and every tied input
# has a tie cell of its own. The gates are dont_touch so repair leaves
# them alone. The flop is not,
# because a dont_touch flop stops the clock tree builder (ODB-0370), and
# it joins a scan chain like any other.
set spare_gates   {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_1}
set spare_flop    sg13g2_sdfrbpq_1
set spare_share   0.036
set later_growth  1.15
set lane_segment  200.0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A unit's reference point is its cell nearest the centroid of its
# cells. The centroid itself can fall on a macro that the unit wraps,
# and legalizing then pushed a cluster there 47 to 69 um away.
proc centre {insts} {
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
    return [lrange $nearest 1 2]
}

proc on_rows {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------
# Anchors
# ------------------------------------------------------------------

# arbiter entries, at the gates that drive their per-plane match nets
set entries {}
foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if {![regexp {^u_arbiter\.match[0-3]\[(\d+)\]$} $name -> entry]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend entries $entry [$iterm getInst]
        }
    }
}

# binners and lanes, from their instance paths
set units {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_outer\d*|u_inner[12])\.} $name -> unit]} {
        dict lappend units $unit $inst
    } elseif {[regexp {^g_lane\[(\d)\]\.u_lane\.} $name -> lane]} {
        dict lappend units lane$lane $inst
    }
}

foreach needed {u_outer* u_inner1 u_inner2 lane0} {
    if {[llength [dict filter $units key $needed]] == 0} {
        error "spares: no placed cells of $needed"
    }
}
if {[dict size $entries] != 16} {
    error "spares: found [dict size $entries] arbiter entries, expected 16"
}

# An entry's four match drivers can lie in two groups over 100 um apart,
# and its reference point is the driver nearest their centroid. Where
# two drivers are almost as near, a few um of legalisation can move the
# reference from one group to the other (entry 5 in run r23, 108 um).
# Every driver within entry_margin of the nearest distance then gets a
# cluster of its own, unless one is already within entry_reach.
set entry_margin 20.0
set entry_reach  20.0

proc cell_centres {insts} {
    set points {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    return $points
}

set anchors {}
dict for {entry insts} $entries {
    set drivers [cell_centres $insts]
    set mean_x 0.0
    set mean_y 0.0
    foreach point $drivers {
        set mean_x [expr {$mean_x + [lindex $point 0] / [llength $drivers]}]
        set mean_y [expr {$mean_y + [lindex $point 1] / [llength $drivers]}]
    }
    set nearest 1e12
    foreach point $drivers {
        set nearest [expr {min($nearest, hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y))}]
    }

    set points [list [centre $insts]]
    foreach point $drivers {
        lassign $point x y
        if {hypot($x - $mean_x, $y - $mean_y) > $nearest + $entry_margin * $dbu} continue
        set covered 0
        foreach other $points {
            if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) <= $entry_reach * $dbu} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend points $point
        }
    }

    set part 0
    foreach point $points {
        set label [expr {$part == 0 ? "arbiter_entry$entry" : "arbiter_entry${entry}_part$part"}]
        lappend anchors [list $label {*}$point clk]
        incr part
    }
}
dict for {unit insts} $units {
    if {![string match lane* $unit]} {
        lappend anchors [list $unit {*}[centre $insts] clk]
        continue
    }
    # several clusters along each lane, one per segment of its span
    set segments {}
    foreach inst $insts {
        set box [$inst getBBox]
        set index [expr {int(([$box xMin] / double($dbu)) / $lane_segment)}]
        dict lappend segments $index $inst
    }
    foreach index [lsort -integer [dict keys $segments]] {
        lappend anchors [list ${unit}_segment$index {*}[centre [dict get $segments $index]] clk]
    }
}

# Revision B's overflow flags (run r22): the status bits 3, 7 and 8 in
# the ring chain, the reserved clear bits of CUT_CHI, the ring's status
# image, the core's snapshot register and copy gate, and each binner's
# overflow event. The ring's clusters have their flip-flop on ring_clk,
# so that it sits on a ring clock leaf and on the ring's scan chain.
# Each clear bit has a cluster of its own, because revision B's two
# holding flip-flops cut_hold[64] and [65] both load there (run r29d).
set flag_sites {
    status_bit3  {^u_ring\.u_chain\.chain\[99\]}           ring_clk
    status_bit7  {^u_ring\.u_chain\.chain\[103\]}          ring_clk
    status_bit8  {^u_ring\.u_chain\.chain\[104\]}          ring_clk
    clear_bit12  {^u_ring\.u_chain\.cut_chi\[12\]}         ring_clk
    clear_bit13  {^u_ring\.u_chain\.cut_chi\[13\]}         ring_clk
    status_image {^u_ring\.u_chain\.drain_image}            ring_clk
    snapshot     {^u_ring\.snap_hold\[256\]}                clk
    copy_gate    {^u_ring\.u_core\.u_copy_gate}             clk
}
foreach {label pattern clock} $flag_sites {
    set insts {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend insts $inst
        }
    }
    if {[llength $insts] == 0} {
        error "spares: no placed cells for the $label site"
    }
    lappend anchors [list $label {*}[centre $insts] $clock]
}
foreach plane {1 2} {
    set net [$block findNet bin_overflow$plane]
    if {$net eq "NULL"} {
        error "spares: no net bin_overflow$plane"
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver [$iterm getInst]
        }
    }
    if {[llength $driver] == 0} {
        error "spares: bin_overflow$plane has no driver"
    }
    lappend anchors [list overflow$plane {*}[centre $driver] clk]
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

set cluster_masters [concat $spare_gates [list $spare_flop]]

# One tie-low cell for each tied input, unlike the logic's shared ties.
# With one tie net for the whole cluster, the extraction's wire
# ordering split two of the 612 twelve-pin tie nets into two trees in
# runs r13, r21 and r33, although each was joined in metal. A two-pin
# net has no branch to lose. The tie nets are named after the input,
# spare_INDEX_GATE_PIN_low, and revision B's ECO finds free inputs by
# that name.
proc add_cluster {block x y index {clock_port clk}} {
    upvar #0 cluster_masters masters spare_flop flop
    set clock [[$block findBTerm $clock_port] getNet]
    set db [ord::get_db]
    set prefix spare_$index
    set cells {}
    set gates {}
    foreach name $masters {
        set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_[regsub {^sg13g2_} $name {}]]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {$name eq $flop && $pin eq "CLK"} {
                $iterm connect $clock
            } elseif {$name eq $flop && $pin eq "RESET_B"} {
                set high_net [odb::dbNet_create $block ${prefix}_high]
                set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
                [$tie findITerm L_HI] connect $high_net
                $iterm connect $high_net
                lappend cells $tie
            } elseif {[$mterm getIoType] eq "INPUT" && !($name eq $flop && $pin in {SCD SCE})} {
                set low_net [odb::dbNet_create $block [$inst getName]_${pin}_low]
                set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] [$inst getName]_${pin}_tielo]
                [$tie findITerm L_LO] connect $low_net
                $iterm connect $low_net
                lappend cells $tie
            }
        }
        if {$name ne $flop} {
            lappend gates $inst
        }
    }
    foreach inst $cells {
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
    return $gates
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
# the share counts the gates and the flop, not their ties
set cluster_area 0.0
foreach name $cluster_masters {
    set master [$db findMaster $name]
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight]}]
}

set clusters 0
set spare_gates_placed {}
foreach anchor $anchors {
    lassign $anchor label x y clock_port
    if {[string match *_part* $label]} {
        puts [format "spares: %s at %.1f %.1f um" $label [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    lappend spare_gates_placed {*}[add_cluster $block $x $y $clusters $clock_port]
    incr clusters
}

# The clusters so far stand at named places and revision B's sites. The
# global-route stage may move only those after them (flow/spare_reach.tcl).
odb::dbIntProperty_create $block spare_site_clusters $clusters

# Spread the rest over the rows on a square grid, coarse enough to
# reach the share with the clusters it holds. The share is taken of the
# area that repair, the clock tree and hold buffers will have grown to,
# so that it still holds on the routed design.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set wanted [expr {int(ceil($spare_share * $later_growth * $placed_area / (1.0 - $spare_share) / $cluster_area))}]
set missing [expr {$wanted - $clusters}]
if {$missing > 0} {
    set core  [$block getCoreArea]
    set pitch [expr {0.9 * sqrt($row_area / $missing)}]
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax] && $clusters < $wanted} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax] && $clusters < $wanted} {set x [expr {$x + $pitch}]} {
            if {[on_rows $block $x $y]} {
                lappend spare_gates_placed {*}[add_cluster $block $x $y $clusters]
                incr clusters
            }
        }
    }
}

# supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst $spare_gates_placed {
    $inst setDoNotTouch 1
}

set spare_area [expr {$clusters * $cluster_area}]
set share [expr {$spare_area / ($placed_area + $spare_area)}]
puts [format "spares: %d clusters, %.0f um2, %.2f%% of the placed area" \
    $clusters [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $share}]]
if {$share < $spare_share} {
    error [format "spares: %.2f%% is below the %.1f%% share" [expr {100.0 * $share}] [expr {100.0 * $spare_share}]]
}
