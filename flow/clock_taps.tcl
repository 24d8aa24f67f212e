# ------------------------------------------------------------------
# clock_taps.tcl    Macro and port register taps on clk
# ------------------------------------------------------------------

# The macros run ahead of the registers by 0.30 to 0.60 ns at the slow
# corner (specification, section 4.1), so the taps aim at the middle.
# The port registers run with the registers' mean, from which the port
# budgets are counted.
set macro_advance 0.45
set tap_reach     700.0
set wire_delay    0.00025

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_arrivals {clock property} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram} continue
        lappend times [get_property $pin $property]
    }
    return $times
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A net behind a clock gate is no tap, because port A of a macro must
# keep clocking while its lane is gated.
proc free_running {net root} {
    while {$net ne $root} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# A tap must reach its buffer by an L-shaped wire that crosses no
# macro, because the routes run around the macro rows and a tap across
# a row would be 0.3 ns or more later than its distance suggests. The
# macros are shrunk by 1 um, since their own pins lie just inside them.
proc crosses {x0 y0 x1 y1} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
            return 1
        }
    }
    return 0
}

proc clear_path {x0 y0 x1 y1} {
    if {![crosses $x0 $y0 $x1 $y0] && ![crosses $x1 $y0 $x1 $y1]} {
        return 1
    }
    return [expr {![crosses $x0 $y0 $x0 $y1] && ![crosses $x0 $y1 $x1 $y1]}]
}

# free-running tree nets with room for a load: {net arrival x y}
proc tree_nets {block} {
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box    [$inst getBBox]
            set margin [$block getDbUnitsPerMicron]
            lappend ::macro_boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
        }
    }
    set root [[$block findBTerm clk] getNet]
    set nets {}
    array unset ::tree_loads
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        if {[llength [$net getITerms]] > 8} continue
        if {![free_running $net $root]} continue
        set driver [driver_of $net]
        set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        lappend nets [list $net [get_property [get_pins $name] arrival_max_rise] {*}[centre [$driver getBBox]]]
        set ::tree_loads([$net getName]) [expr {[llength [$net getITerms]] - 1}]
    }
    return $nets
}

# A macro taps the trunk alone. A buf_4 leaf net with a tap wire of up
# to 700 um on it changes its own delay by more than the advance window.
proc trunk_nets {nets} {
    set trunk {}
    foreach candidate $nets {
        set driver [driver_of [lindex $candidate 0]]
        if {[[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16"} {
            lappend trunk $candidate
        }
    }
    return $trunk
}

# tap buffers named by pattern, each with the pins that it clocks
proc tap_buffers {block pattern} {
    set buffers {}
    set sinks   {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set pins {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        lappend buffers $inst
        lappend sinks   $pins
    }
    return [list $buffers $sinks]
}

# Each buffer's own delay to its sinks is measured on the parasitics
# loaded, and its input moves to the tree net that brings the sinks
# closest to the wanted arrival.
proc retap {block buffers sinks wanted nets {measured 0}} {
    set dbu   [$block getDbUnitsPerMicron]
    set moved 0
    foreach buffer $buffers pins $sinks {
        set input  [$buffer findITerm A]
        set net    [$input getNet]
        set start  [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
        set finish [mean [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
        set delay  [expr {$finish - $start}]
        lassign [centre [$buffer getBBox]] buffer_x buffer_y
        set tap_wanted [expr {$wanted - $delay}]
        set driver [driver_of $net]
        lassign [centre [$driver getBBox]] x y
        set arrival  [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
        set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
        set current_cost [expr {abs($arrival + $::wire_delay * $distance - $tap_wanted) + 0.0001 * $distance}]
        # Once the tap's own wire is routed, its cost is the arrival
        # measured at the buffer, since the distance guess missed by
        # up to 0.2 ns on the routes (run r26).
        if {$measured} {
            set current_cost [expr {abs($start - $tap_wanted) + 0.0001 * $distance}]
        }
        set best      $net
        set best_cost $current_cost
        foreach candidate $nets {
            lassign $candidate candidate_net arrival x y
            set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
            set room [expr {$candidate_net eq $net || $::tree_loads([$candidate_net getName]) < 8}]
            if {$distance > $::tap_reach || !$room || ![clear_path $x $y $buffer_x $buffer_y]} continue
            if {[info exists ::missed_taps([$buffer getName])] && [$candidate_net getName] in $::missed_taps([$buffer getName])} continue
            set cost [expr {abs($arrival + $::wire_delay * $distance - $tap_wanted) + 0.0001 * $distance}]
            if {$cost < $best_cost} {
                set best      $candidate_net
                set best_cost $cost
            }
        }
        # a tap within 20 ps of the best one stays, to keep the routes
        if {$best_cost > $current_cost - 0.02} {
            set best $net
        }
        if {$best ne $net} {
            if {[info exists ::tree_loads([$net getName])]} {
                incr ::tree_loads([$net getName]) -1
            }
            incr ::tree_loads([$best getName])
            $input disconnect
            $input connect $best
            incr moved
        }
        puts [format "clock taps: %-24s %.3f ns to its sinks, %.3f ns at the sinks, tap %s" \
            [$buffer getName] $delay $finish [$best getName]]
    }
    return $moved
}

# Registers that capture a link, frame_mark or core scan input pin, or
# drive a track or ready pin through buffers only, grouped by their tree
# net. Each group gets a buffer of its own beside it. Sign-off counts
# the first register of each core scan chain among the port registers,
# since scan_in keeps the links' budget in function mode, and trial T3
# of run record r39 left one of them 0.9 ns late at slow. A tap is
# always a free-running net, so a first register behind a clock gate
# keeps its gated leaf, or it would lose its gate (trial T9 moved five).
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc port_registers {block} {
    set registers {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        set net  [$bterm getNet]
        if {[regexp {^(link\d_(valid|data\[\d+\]|eof)|frame_mark|scan_in\[[0-7]\])$} $port]} {
            set frontier [list $net]
            while {[llength $frontier] > 0} {
                set net [lindex $frontier 0]
                set frontier [lrange $frontier 1 end]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_buffer $inst]} {
                        lappend frontier [[$inst findITerm X] getNet]
                    } elseif {[$inst findITerm CLK] ne "NULL"} {
                        lappend registers $inst
                    }
                }
            }
        } elseif {[regexp {^(track_valid|track_data\[\d+\]|link\d_ready)$} $port]} {
            set driver [driver_of $net]
            while {$driver ne "" && [is_buffer [$driver getInst]]} {
                set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
            }
            if {$driver ne "" && [[$driver getInst] findITerm CLK] ne "NULL"} {
                lappend registers [$driver getInst]
            }
        }
    }
    # sorted by name, since an object's handle is its address, which
    # changes from run to run
    set named [dict create]
    foreach inst $registers {
        dict set named [$inst getName] $inst
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc port_register_buffers {block} {
    set dbu [$block getDbUnitsPerMicron]
    set root [[$block findBTerm clk] getNet]
    set groups [dict create]
    set gated 0
    foreach inst [port_registers $block] {
        set iterm [$inst findITerm CLK]
        if {![free_running [$iterm getNet] $root]} {
            incr gated
            continue
        }
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    puts "clock taps: $gated port registers behind a clock gate keep their own leaf"

    set index 0
    dict for {net_name iterms} $groups {
        set x 0.0
        set y 0.0
        set load_pins {}
        foreach iterm $iterms {
            lassign [centre [[$iterm getInst] getBBox]] pin_x pin_y
            set x [expr {$x + $pin_x / double($dbu) / [llength $iterms]}]
            set y [expr {$y + $pin_y / double($dbu) / [llength $iterms]}]
            lappend load_pins [get_pins "[[$iterm getInst] getName]/CLK"]
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
            -location [list $x $y] -buffer_name port_clock_buffer_$index -net_name port_clock_$index
        incr index
    }
    puts "clock taps: $index port register buffers"
    return $index
}

# Clock pins whose slew is over the limit get a buffer beside them,
# shared with the other pins of their net within reach, eight at most.
proc far_register_buffers {block prefix limit reach} {
    set dbu  [$block getDbUnitsPerMicron]
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram} continue
        if {[get_property $pin slew_max] > $limit} {
            lappend pins $pin
        }
    }
    set done  [dict create]
    set index 0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {[dict exists $done $iterm]} continue
        set net [$iterm getNet]
        lassign [centre [[$iterm getInst] getBBox]] x y
        set loads {}
        foreach other [$net getITerms] {
            if {![$other isInputSignal] || [llength $loads] == 8} continue
            lassign [centre [[$other getInst] getBBox]] other_x other_y
            if {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu) <= $reach} {
                lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
                dict set done $other 1
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_${prefix}_buffer_$index -net_name clock_${prefix}_$index
        incr index
    }
    puts "clock taps: $index buffers for [llength $pins] clock pins over $limit ns"
    return $index
}

# Both kinds of tap again, on the parasitics loaded. The buffers are
# dont_touch between the stages.
proc retap_all {block advance} {
    set register_mean [mean [register_arrivals clk arrival_max_rise]]
    set nets          [tree_nets $block]
    lassign [tap_buffers $block macro_clock_buffer_*] macro_buffers macro_sinks
    lassign [tap_buffers $block port_clock_buffer_*] port_buffers port_sinks
    foreach buffer [concat $macro_buffers $port_buffers] {
        $buffer setDoNotTouch 0
    }
    set moved [retap $block $macro_buffers $macro_sinks [expr {$register_mean - $advance}] [trunk_nets $nets]]
    incr moved [retap $block $port_buffers $port_sinks $register_mean $nets]
    foreach buffer [concat $macro_buffers $port_buffers] {
        $buffer setDoNotTouch 1
    }
    puts "clock taps: $moved buffers moved to another tap"
    return $moved
}

# Macro taps on the routed tap wires. Every round measures each macro
# buffer's advance, and a buffer outside the band around the wanted
# advance leaves its tap, which it never takes again. The moved taps
# are rerouted before the next round measures them.
proc settle_macro_taps {block advance band rounds} {
    for {set round 1} {1} {incr round} {
        # An estimate from the global routes keeps the nets that the
        # last round reconnected as stale, and the next repair stops
        # with EST-0104. The placement estimate clears them first.
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        set register_mean [mean [register_arrivals clk arrival_max_rise]]
        lassign [tap_buffers $block macro_clock_buffer_*] buffers sinks
        set outside       {}
        set outside_sinks {}
        foreach buffer $buffers pins $sinks {
            set finish [mean [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
            set buffer_advance [expr {$register_mean - $finish}]
            set error [expr {abs($buffer_advance - $advance)}]
            set name  [$buffer getName]
            if {![info exists ::best_taps($name)] || $error < [lindex $::best_taps($name) 1]} {
                set ::best_taps($name) [list [[$buffer findITerm A] getNet] $error]
            }
            if {$error > $band} {
                lappend outside $buffer
                lappend outside_sinks $pins
                lappend ::missed_taps([$buffer getName]) [[[$buffer findITerm A] getNet] getName]
            }
            puts [format "clock taps: round %d %-24s advance %.3f ns" $round [$buffer getName] $buffer_advance]
        }
        puts [format "clock taps: round %d, register mean %.3f ns, %d of %d macro buffers outside %.2f +- %.2f ns" \
            $round $register_mean [llength $outside] [llength $buffers] $advance $band]
        if {[llength $outside] == 0} {
            return 0
        }
        if {$round > $rounds} {
            return [restore_best_taps $block $outside]
        }

        global_route -start_incremental
        foreach buffer $outside {
            $buffer setDoNotTouch 0
        }
        retap $block $outside $outside_sinks [expr {$register_mean - $advance}] [trunk_nets [tree_nets $block]] 1
        foreach buffer $outside {
            $buffer setDoNotTouch 1
        }
        global_route -end_incremental
    }
}

# A buffer still outside the band goes back to the best tap that any
# round measured for it, if that net has room for it.
proc restore_best_taps {block buffers} {
    tree_nets $block
    global_route -start_incremental
    foreach buffer $buffers {
        set input [$buffer findITerm A]
        lassign $::best_taps([$buffer getName]) best error
        if {$best eq [$input getNet]} continue
        if {![info exists ::tree_loads([$best getName])] || $::tree_loads([$best getName]) >= 8} continue
        $buffer setDoNotTouch 0
        $input disconnect
        $input connect $best
        $buffer setDoNotTouch 1
        incr ::tree_loads([$best getName])
        puts [format "clock taps: %-24s back on %s, %.3f ns from the wanted advance" [$buffer getName] [$best getName] $error]
    }
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    return [llength $buffers]
}

# Register means and macro clock advance at both corners, on the
# parasitics loaded: late arrivals at slow, early ones at fast.
proc macro_advance_report {block path} {
    set channel [open $path w]
    puts $channel [format "%-9s %-6s %7s %10s %10s %10s %10s" clock corner sinks min_ns mean_ns max_ns skew_ns]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set times [register_arrivals clk $property]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set means($corner) [mean $times]
        puts $channel [format "%-9s %-6s %7d %10.3f %10.3f %10.3f %10.3f" \
            clk $corner [llength $times] $low $means($corner) $high [expr {$high - $low}]]
    }

    puts $channel ""
    puts $channel [format "%-42s %-6s %10s %10s  %s" macro_pin corner arrival_ns advance_ns tap]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach port {A_CLK B_CLK} {
                set iterm   [$inst findITerm $port]
                set arrival [get_property [get_pins "[$inst getName]/$port"] $property]
                set buffer  [[driver_of [$iterm getNet]] getInst]
                set tap     [[[$buffer findITerm A] getNet] getName]
                puts $channel [format "%-42s %-6s %10.3f %10.3f  %s" \
                    "[$inst getName]/$port" $corner $arrival [expr {$means($corner) - $arrival}] $tap]
            }
        }
    }
    close $channel
}
