# ------------------------------------------------------------------
# row_crossings.tcl    Nets with pins on both sides of a macro row
# ------------------------------------------------------------------
# CROSSINGS_ODB=FILE openroad -no_init -exit scripts/row_crossings.tcl

read_db $::env(CROSSINGS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Lane bands
# ------------------------------------------------------------------

# A band runs from the bottom of a lane's plane 2 macros to the top of
# its plane 1 macros, over the macros' full width. Every macro pin
# faces its own lane channel, so a pin in the centre belongs to exactly
# one band, and a net with centre pins in two bands crosses a macro row.
set west ""
set east ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_lane\[(\d)\]\.u_lane\.mem_p([12])_} $name -> lane plane]} {
        error "row_crossings: macro $name is no lane memory"
    }
    set box [$inst getBBox]
    if {$plane == 1} {
        set band_top($lane) [$box yMax]
    } else {
        set band_base($lane) [$box yMin]
    }
    if {$west eq "" || [$box xMin] < $west} { set west [$box xMin] }
    if {$east eq "" || [$box xMax] > $east} { set east [$box xMax] }
}
set lanes [lsort [array names band_top]]
if {[llength $lanes] != 3 || [llength [array names band_base]] != 3} {
    error "row_crossings: expected three lane bands"
}

proc zone {x y} {
    upvar #0 west west east east lanes lanes band_top top band_base base
    if {$x < $west} { return west }
    if {$x > $east} { return east }
    foreach lane $lanes {
        if {$y >= $base($lane) && $y <= $top($lane)} { return band$lane }
    }
    return gap
}

# unit of a cell or macro, from its instance path
proc unit {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_lane\[\d\]\.u_\w+|g_link\[\d\]\.u_link|u_\w+)[./]} $name -> unit]} {
        return $unit
    }
    return ""
}

proc repair_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[unit [$inst getName]] eq "" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])}]
}

proc source_units {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {![repair_buffer $driver]} {
            return [list [unit [$driver getName]]]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

proc load_units {net} {
    set units {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[repair_buffer $inst]} {
                    lappend next [[$inst findITerm X] getNet]
                } else {
                    lappend units [unit [$inst getName]]
                }
            }
        }
        set nets $next
    }
    return $units
}

# ------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------

set signal_nets 0
set crossing    0
set clock_crossing 0
set pairs [dict create]
set within 0
set split_units [dict create]
set examples {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set bands {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set zone [zone [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[string match band* $zone] || $zone eq "gap"} {
            lappend bands $zone
        }
    }
    set bands [lsort -unique $bands]
    if {[$net getSigType] eq "CLOCK"} {
        if {[llength $bands] > 1} { incr clock_crossing }
        continue
    }
    incr signal_nets
    if {[llength $bands] > 1} {
        incr crossing
        dict incr pairs [join $bands -]

        # Repair buffers belong to no unit, so the units are found at the
        # ends of the buffer chain. A net whose ends are all in one unit
        # has that unit split by a macro row.
        set units [lsort -unique [concat [source_units $net] [load_units $net]]]
        if {[llength $units] == 1} {
            incr within
            dict incr split_units [lindex $units 0]
            if {[llength $examples] < 10} {
                lappend examples [string map {\\ {}} [$net getName]]
            }
        }
    }
}

puts [format "row_crossings: %d of %d signal nets have pins in two lane bands, %d clock nets" \
    $crossing $signal_nets $clock_crossing]
dict for {pair count} $pairs {
    puts [format "row_crossings: %-20s %6d" $pair $count]
}
puts "row_crossings: $within of them join cells of one unit"
dict for {name count} $split_units {
    puts [format "row_crossings: split %-24s %6d" $name $count]
}
foreach name $examples {
    puts "row_crossings: example $name"
}
