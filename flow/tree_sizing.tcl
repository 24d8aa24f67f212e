# ------------------------------------------------------------------
# tree_sizing.tcl    Clock tree cells counted and upsized for slew
# ------------------------------------------------------------------

set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc tree_buffer {inst} {
    return [expr {[string match clkbuf_* [$inst getName]]
                  && [[$inst getMaster] getName] in $::tree_cells}]
}

proc tree_loads {inst} {
    set loads {}
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc tree_cell_counts {block} {
    set counts [dict create]
    foreach cell $::tree_cells {
        dict set counts $cell 0
    }
    foreach inst [$block getInsts] {
        if {[tree_buffer $inst]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    return [join [lmap {cell count} $counts {format "%s %d" $cell $count}] ", "]
}

# ------------------------------------------------------------------
# Slew after the taps
# ------------------------------------------------------------------

# tree buffers over the limit at slow, with their next cell
proc tree_slew_misses {block limit} {
    set larger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set misses {}
    foreach inst [$block getInsts] {
        if {![tree_buffer $inst]} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $larger $master]} continue
        set worst 0.0
        foreach iterm [tree_loads $inst] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
        }
        if {$worst > $limit} {
            lappend misses $inst [[ord::get_db] findMaster [dict get $larger $master]]
        }
    }
    return $misses
}
