# ------------------------------------------------------------------
# electrical.tcl    Fanout count and macro output diodes
# ------------------------------------------------------------------

# Liberty default_max_fanout of the stdcell views, every corner
set max_fanout 8

# Drivers with more loads than the limit, as "driver loads" pairs. A
# diode and a top-level output each count as one load, as in the timer.
# Tie outputs are skipped, because the timer and the sign-off check no
# constant net (run r21's spare tie nets have 12 loads each, unlisted).
proc fanout_misses {block limit} {
    set misses {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver ""
        set loads 0
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    set tied 1
                }
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            } elseif {[$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
            }
        }
        if {$loads > $limit && !$tied} {
            if {$driver eq ""} {
                set driver "[$net getName] (no driver)"
            }
            lappend misses [list $driver $loads]
        }
    }
    return $misses
}

# Gate inputs that a macro output drives, as instance and pin pairs
proc macro_output_loads {block} {
    set loads {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            foreach other [$net getITerms] {
                if {![$other isInputSignal]} continue
                set master [[$other getInst] getMaster]
                if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
                lappend loads [list [[$other getInst] getName] [[$other getMTerm] getName]]
            }
        }
    }
    return $loads
}

# A diode from the antenna repair is a load, and on a net that repair
# had filled to the limit it is one too many. repair_design then splits
# the net so that the diode's long branch lands behind a new buffer with
# a full set of loads, and the next antenna round gives that net a diode
# again (run r34: four rounds, each ending at 9 loads). Instead, the
# loads nearest the driver go behind a buffer placed among them, and the
# diodes stay with their long branches. Returns the buffers added.
proc split_diode_nets {block limit round} {
    set dbu   [$block getDbUnitsPerMicron]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver ""
        set loads  {}
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![$iterm isInputSignal]} {
                continue
            } elseif {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                incr diodes
            } else {
                lappend loads $iterm
            }
        }
        set outputs 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr outputs
            }
        }
        set over [expr {[llength $loads] + $diodes + $outputs - $limit}]
        if {$driver eq "" || $diodes == 0 || $over <= 0 || [llength $loads] <= $over + 1} continue
        if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue

        lassign [[$driver getInst] getLocation] driver_x driver_y
        set ranked {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend ranked [list [expr {hypot($x - $driver_x, $y - $driver_y)}] $iterm $x $y]
        }
        set moved [lrange [lsort -real -index 0 $ranked] 0 $over]
        set centre_x 0.0
        set centre_y 0.0
        foreach entry $moved {
            set centre_x [expr {$centre_x + [lindex $entry 2] / double([llength $moved]) / $dbu}]
            set centre_y [expr {$centre_y + [lindex $entry 3] / double([llength $moved]) / $dbu}]
        }
        set chosen [lmap entry $moved {lindex $entry 1}]
        set pins {}
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            if {[sta::sta_to_db_pin $pin] in $chosen} {
                lappend pins $pin
            }
        }
        if {[llength $pins] != [llength $chosen]} {
            error "split_diode_nets: found [llength $pins] of the [llength $chosen] loads of [$net getName]"
        }
        set name diode_split_${round}_$added
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
            -location [list $centre_x $centre_y] -buffer_name $name -net_name ${name}_net
        puts [format "split_diode_nets: a buffer takes %d of the %d loads of %s, beside %d diodes" \
            [llength $pins] [llength $loads] [$net getName] $diodes]
        incr added
    }
    return $added
}

# A clock net that the diodes take over the limit is split in two by a
# copy of its driving buffer, beside it and on the same input net, which
# takes half of the sinks, so that both halves keep the tree's level and
# arrival. The diodes stay with the original net. Repair leaves clock
# nets alone, and trial T8 of run record r39 stopped on a lane leaf with
# eight sinks and three diodes. Returns the buffers added.
proc split_clock_diode_nets {block limit round} {
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads  {}
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![$iterm isInputSignal]} {
                continue
            } elseif {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                incr diodes
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || $diodes == 0 || [llength $loads] + $diodes <= $limit} continue
        set source [$driver getInst]
        if {![string match sg13g2_buf_* [[$source getMaster] getName]]} {
            error "split_clock_diode_nets: [$net getName] is over the limit and driven by [$source getName], not a buffer"
        }
        set input [[$source findITerm A] getNet]
        set input_loads 0
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal]} {
                incr input_loads
            }
        }
        if {$input_loads >= $limit} {
            error "split_clock_diode_nets: [$input getName] has no room for a copy of [$source getName]"
        }

        set ranked {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend ranked [list $x $y $iterm]
        }
        set ranked [lsort -integer -index 1 [lsort -integer -index 0 $ranked]]
        set moved  [lrange $ranked [expr {[llength $ranked] / 2}] end]

        set name  clock_split_${round}_$added
        set copy  [odb::dbInst_create $block [$source getMaster] $name]
        set split [odb::dbNet_create $block ${name}_net]
        $split setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $split
        foreach entry $moved {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $split
        }
        lassign [$source getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts [format "split_clock_diode_nets: %s takes %d of the %d sinks of %s, beside %d diodes" \
            $name [llength $moved] [llength $loads] [$net getName] $diodes]
        incr added
    }
    return $added
}
