# ------------------------------------------------------------------
# tree_sizing.tcl    Clock tree buffers sized by cone and load
# ------------------------------------------------------------------

# Each cell drives nets up to the load at which it gives 0.12 ns of
# slew at slow from a 0.15 ns input, less a fifth, because the
# extraction reads clock wires up to a fifth above the placement
# estimate that these loads come from.
set tree_cells {
    sg13g2_buf_4   0.050
    sg13g2_buf_8   0.105
    sg13g2_buf_16  4.800
}
set trunk_cell  sg13g2_buf_16
set trunk_sinks 256

proc tree_buffer {inst} {
    return [expr {[string match clkbuf_* [$inst getName]]
                  && [dict exists $::tree_cells [[$inst getMaster] getName]]}]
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

# sinks below a buffer, a clock gate counting as one
proc cone_sinks {inst} {
    set name [$inst getName]
    if {![info exists ::cone_sinks($name)]} {
        set count 0
        foreach iterm [tree_loads $inst] {
            set load [$iterm getInst]
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                incr count [cone_sinks $load]
            } else {
                incr count
            }
        }
        set ::cone_sinks($name) $count
    }
    return $::cone_sinks($name)
}

# buffer levels below a buffer
proc tree_height {inst} {
    set name [$inst getName]
    if {![info exists ::tree_height($name)]} {
        set height 0
        foreach iterm [tree_loads $inst] {
            set load [$iterm getInst]
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                set height [expr {max($height, [tree_height $load] + 1)}]
            }
        }
        set ::tree_height($name) $height
    }
    return $::tree_height($name)
}

proc net_load {net} {
    set scene [sta::find_scene slow]
    return [sta::capacitance_sta_ui [[get_nets [$net getName]] capacitance $scene max]]
}

proc load_cell {load} {
    foreach {cell limit} $::tree_cells {
        if {$load <= $limit} {
            return $cell
        }
    }
    return $::trunk_cell
}

proc tree_cell_counts {block} {
    set counts [dict create]
    foreach {cell limit} $::tree_cells {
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
# Sizing after the tree
# ------------------------------------------------------------------

# A buffer with trunk_sinks sinks or more below it keeps the trunk
# cell, and every other one takes the smallest cell that covers its
# load. The groups go from the sinks up, each read on a fresh placement
# estimate, because a swap drops the parasitics of the swapped cell's
# nets.
proc size_tree_buffers {block} {
    array unset ::cone_sinks
    array unset ::tree_height
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[tree_buffer $inst]} {
            dict lappend groups [tree_height $inst] $inst
        }
    }

    set changed 0
    foreach height [lsort -integer [dict keys $groups]] {
        set changes {}
        foreach inst [dict get $groups $height] {
            if {[cone_sinks $inst] >= $::trunk_sinks} {
                set cell $::trunk_cell
            } else {
                set cell [load_cell [net_load [[$inst findITerm X] getNet]]]
            }
            if {[[$inst getMaster] getName] ne $cell} {
                lappend changes $inst $cell
            }
        }
        foreach {inst cell} $changes {
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        if {[llength $changes] > 0} {
            estimate_parasitics -placement
        }
        incr changed [expr {[llength $changes] / 2}]
    }
    puts "tree sizing: $changed buffers resized, [tree_cell_counts $block]"
    return $changed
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
