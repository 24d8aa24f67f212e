# ------------------------------------------------------------------
# ties.tcl    Tie cells shared along rows and macro edges
# ------------------------------------------------------------------

# A shared tie net must stay one trunk along a row. The extraction's
# wire ordering lost a branch of a spare cluster's tie net where four
# wire ends met at a pin's via (runs r13, r21 and r33), and the split
# parted two pins of one gate in run r33, so a net takes one pin of a
# cell at most. The spares keep their own ties, which revision B finds
# by name.
set tie_loads 8
set tie_span  60.0
set tie_pitch 2.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set span  [expr {round($tie_span * $dbu)}]
set pitch [expr {round($tie_pitch * $dbu)}]

# ------------------------------------------------------------------
# Tie nets of one load
# ------------------------------------------------------------------

# by polarity and by the load's row, or by macro and pin edge
set outputs {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set entries {}
set before  0
foreach tie [$block getInsts] {
    set master [[$tie getMaster] getName]
    if {![dict exists $outputs $master]} continue
    incr before
    if {[string match spare_* [$tie getName]] || [$tie isDoNotTouch]} continue
    set net [[$tie findITerm [dict get $outputs $master]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue

    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[$inst isDoNotTouch]} continue
    set box  [$load getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
        set key [list $master macro [$inst getName] $y]
    } else {
        set key [list $master row [[$inst getBBox] yMin] [$tie getGroup]]
    }
    dict lappend entries $key [list $x $y $load $tie $net]
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# first open chain with room, within tie_span and tie_pitch, that holds
# no other pin of the load's cell
set chains {}
dict for {key group} $entries {
    set open {}
    foreach entry [lsort -integer -index 0 $group] {
        lassign $entry x y load
        set cell [$load getInst]
        set macro [[$cell getMaster] isBlock]

        set kept {}
        foreach chain $open {
            if {$x - [lindex $chain 0 0] > $span} {
                lappend chains $chain
            } else {
                lappend kept $chain
            }
        }
        set open $kept

        set joined 0
        for {set index 0} {$index < [llength $open]} {incr index} {
            set chain [lindex $open $index]
            if {[llength $chain] >= $tie_loads || $x - [lindex $chain end 0] < $pitch} continue
            if {!$macro && $cell in [lmap other $chain {[lindex $other 2] getInst}]} continue
            lset open $index [linsert $chain end $entry]
            set joined 1
            break
        }
        if {!$joined} {
            lappend open [list $entry]
        }
    }
    lappend chains {*}$open
}

# ------------------------------------------------------------------
# Shared nets
# ------------------------------------------------------------------

# In a row the tie moves to the middle of its chain, in the loads' own
# row, since repair_tie_fanout left it beside its pin and often in the
# row below. A macro's tie stays in the first row outside the halo and
# moves just past the first pin, so that its drop meets the trunk at
# the end and not at a tap.
set shared {}
set removed 0
foreach chain $chains {
    if {[llength $chain] < 2} continue
    set first [lindex $chain 0]
    set last  [lindex $chain end]
    lassign $first x y load tie net
    set width [[$tie getMaster] getWidth]
    if {[[[$load getInst] getMaster] isBlock]} {
        $tie setLocation [expr {[lindex $first 0] - $width}] [lindex [$tie getLocation] 1]
    } else {
        set middle [expr {([lindex $first 0] + [lindex $last 0]) / 2}]
        $tie setLocation [expr {$middle - $width / 2}] [[[$load getInst] getBBox] yMin]
    }
    $tie setPlacementStatus PLACED

    foreach entry [lrange $chain 1 end] {
        lassign $entry - - other_load other_tie other_net
        $other_load disconnect
        $other_load connect $net
        odb::dbInst_destroy $other_tie
        odb::dbNet_destroy $other_net
        incr removed
    }
    lappend shared [list $tie $net]
}

detailed_placement

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# span and reach in um, and the tie's row against its loads'
set channel [open $out_dir/ties.rpt w]
puts $channel [format "%-40s %-50s %5s %8s %8s %s" net tie loads span reach row]
set off_row 0
foreach pair $shared {
    lassign $pair tie net
    set tie_box [[$tie findITerm [dict get $outputs [[$tie getMaster] getName]]] getBBox]
    set tie_x [expr {([$tie_box xMin] + [$tie_box xMax]) / 2}]
    set tie_y [expr {([$tie_box yMin] + [$tie_box yMax]) / 2}]
    set low   1e12
    set high  -1e12
    set reach 0
    set row   same
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr count
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set low   [expr {min($low, $x)}]
        set high  [expr {max($high, $x)}]
        set reach [expr {max($reach, abs($x - $tie_x) + abs($y - $tie_y))}]
        set cell  [$iterm getInst]
        if {[[$cell getMaster] isBlock]} {
            set row macro
        } elseif {[[$cell getBBox] yMin] != [[$tie getBBox] yMin]} {
            set row other
        }
    }
    if {$row eq "other"} {
        incr off_row
    }
    puts $channel [format "%-40s %-50s %5d %8.1f %8.1f %s" [$net getName] [$tie getName] $count \
        [expr {double($high - $low) / $dbu}] [expr {double($reach) / $dbu}] $row]
}
close $channel

puts [format "ties: %d tie cells before sharing, %d after, %d shared nets, %d ties outside their loads' row" \
    $before [expr {$before - $removed}] [llength $shared] $off_row]
