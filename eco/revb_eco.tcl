# ------------------------------------------------------------------
# revb_eco.tcl    Revision B metal-only change on spare cells
# ------------------------------------------------------------------

proc fail {message} {
    puts "revb_eco: FAIL $message"
    exit 1
}

set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]
set required  {ECO_IN ECO_OUT REPORT_DIR THREADS}
if {!$plan_only} {
    lappend required ECO_DEF ROUTE_THREADS
}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(ECO_IN)]} {
    fail "can't read $::env(ECO_IN)"
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set spare_reach  40.0
set clock_fanout 8
set started      [clock seconds]

read_db $::env(ECO_IN)
set_thread_count $::env(THREADS)
suppress_message ODB 383

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ECO_IN) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------

proc plain {object} {
    return [string map {\\ {}} [$object getName]]
}

set nets {}
foreach net [$block getNets] {
    dict set nets [plain $net] $net
}

# flops by their RTL register name, without the $_DFF suffix
set registers {}
set instances {}
foreach inst [$block getInsts] {
    set name [plain $inst]
    dict set instances $name $inst
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base]} {
        dict lappend registers $base $inst
    }
}

proc net_named {name} {
    global nets
    if {![dict exists $nets $name]} {
        fail "no net $name"
    }
    return [dict get $nets $name]
}

proc inst_named {name} {
    global instances
    if {![dict exists $instances $name]} {
        fail "no instance $name"
    }
    return [dict get $instances $name]
}

proc register_named {name} {
    global registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        fail "no single register $name"
    }
    return [lindex [dict get $registers $name] 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[plain $inst]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "net [plain $net] has no driver"
}

proc driver_or_null {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Repair may have resized a gate, so any drive strength is accepted.
proc only_load {net function} {
    set found [loads $net]
    if {[llength $found] != 1} {
        fail "net [plain $net] has [llength $found] loads, expected one"
    }
    set iterm [lindex $found 0]
    set type [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_${function}_\[0-9\]* $type]} {
        fail "net [plain $net] loads $type, expected a $function"
    }
    return $iterm
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    fail "[plain $inst] has no output"
}

proc pin_on {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
            return $iterm
        }
    }
    fail "[plain $inst] has no pin on [plain $net]"
}

# the net ahead of a chain of buffers (and delay cells, on clocks)
proc through_buffers {net {pattern {^sg13g2_buf_}}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [driver_or_null $net]
        if {$source eq "NULL"} {
            return $net
        }
        set inst [$source getInst]
        if {![regexp $pattern [[$inst getMaster] getName]]} {
            return $net
        }
        set net [pin_net $inst A]
    }
    return $net
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {hypot($ax - $bx, $ay - $by)}]
}

# the nearest of a site's cells
proc reach_to {inst anchors} {
    set best ""
    foreach anchor $anchors {
        set gap [distance $inst $anchor]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $anchor]
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Close-pair sites
# ------------------------------------------------------------------

# Synthesis gave every entry and the prior candidate the same share
# cone: nor2(match0, match1) and nor2(match3, match2) into an and2,
# whose output (no share) feeds the share inverter and the block
# a21oi. The rule needs ~match0 & ~match3 & ~(match1 & match2) there.
set sites {}
foreach label {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 prior} {
    set match {}
    foreach plane {0 1 2 3} {
        if {$label eq "prior"} {
            lappend match [net_named u_arbiter.prior_match$plane]
        } else {
            lappend match [net_named "u_arbiter.match$plane\[$label\]"]
        }
    }
    lassign $match m0 m1 m2 m3
    set outer_nor [[only_load $m0 nor2] getInst]
    set inner_nor [[only_load $m3 nor2] getInst]
    if {[[only_load $m1 nor2] getInst] ne $outer_nor || [[only_load $m2 nor2] getInst] ne $inner_nor} {
        fail "entry $label does not pair match0 with match1 and match3 with match2"
    }
    set outer_net [output_net $outer_nor]
    set inner_net [output_net $inner_nor]
    set and_gate  [[only_load $outer_net and2] getInst]
    if {[[only_load $inner_net and2] getInst] ne $and_gate} {
        fail "entry $label has no common and2 after its match nors"
    }
    set no_share [output_net $and_gate]
    set kinds {}
    foreach iterm [loads $no_share] {
        lappend kinds [regsub {^sg13g2_(.*)_[0-9]+$} [[[$iterm getInst] getMaster] getName] {\1}]
    }
    if {[lsort $kinds] ne {a21oi inv}} {
        fail "entry $label no-share net feeds $kinds"
    }
    lappend sites [dict create label $label m0 $m0 m1 $m1 m2 $m2 m3 $m3 \
        outer_nor $outer_nor inner_nor $inner_nor outer_net $outer_net inner_net $inner_net and_gate $and_gate]
}
puts "revb_eco: 17 close-pair sites of the expected form"

# ------------------------------------------------------------------
# Unused spare cells
# ------------------------------------------------------------------

# A spare gate is free while every input sits on its own tie-low net
# (spare_INDEX_GATE_PIN_low) and its output drives nothing. A spare
# flop is free while its D is tied low and its reset tied high; its Q
# already feeds the next flop of its scan chain.
set free  {}
set flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_(a21oi|nand2|o21ai|inv|nor2)_1$} $name -> cluster kind]} {
        set unused 1
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} { set unused 0 }
            } elseif {$net eq "NULL" || [$net getName] ne "${name}_[[$iterm getMTerm] getName]_low"} {
                set unused 0
            }
        }
        if {$unused} {
            dict set free $name [list $cluster $kind $inst]
        }
    } elseif {[regexp {^spare_(\d+)_sdfrbpq_1$} $name -> cluster]} {
        set d     [[$inst findITerm D] getNet]
        set reset [[$inst findITerm RESET_B] getNet]
        set clock [[$inst findITerm CLK] getNet]
        if {$d eq "NULL" || $reset eq "NULL" || $clock eq "NULL"} continue
        if {[$d getName] ne "${name}_D_low" || [$reset getName] ne "spare_${cluster}_high"} continue
        set root [through_buffers $clock {^sg13g2_(buf|dlygate)}]
        set port ""
        foreach bterm [$root getBTerms] {
            set port [$bterm getName]
        }
        if {$port in {clk ring_clk}} {
            dict set flops $name [list $cluster $port $inst]
        }
    }
}
puts "revb_eco: [dict size $free] unused spare gates, [dict size $flops] unused spare flops on clk or ring_clk"

# ------------------------------------------------------------------
# Close-pair mapping
# ------------------------------------------------------------------

# Each site takes either one a21oi, ~(match1 & match2 | outer) with
# outer the nearby outer match, or a nand2-like gate and an
# inverter-like gate of one cluster, whose AND of match1 and match2
# enters the existing nor. The a21oi sits at the and2 (north side,
# with match0 and match1) or at the inner nor (south side, with match2
# and match3). The other nor then takes its own outer match twice and
# passes its inverse. An o21ai with A2 tied low is a nand2, and a nor2
# with B tied low an inverter.
proc options {site} {
    global free spare_reach
    set result {}
    foreach side {north south} {
        set anchor [dict get $site [expr {$side eq "north" ? "and_gate" : "inner_nor"}]]
        set nand_like {}
        set inv_like  {}
        dict for {name entry} $free {
            lassign $entry cluster kind inst
            set reach [distance $inst $anchor]
            if {$reach > $spare_reach} continue
            switch $kind {
                a21oi { lappend result [list 1 $reach $side [list $name]] }
                nand2 - o21ai { dict lappend nand_like $cluster [list $name $reach] }
                inv - nor2 { dict lappend inv_like $cluster [list $name $reach] }
            }
        }
        dict for {cluster pairs} $nand_like {
            if {![dict exists $inv_like $cluster]} continue
            foreach nand $pairs {
                foreach inv [dict get $inv_like $cluster] {
                    set reach [expr {max([lindex $nand 1], [lindex $inv 1])}]
                    lappend result [list 2 $reach $side [list [lindex $nand 0] [lindex $inv 0]]]
                }
            }
        }
    }
    return [lsort -integer -index 0 [lsort -real -index 1 $result]]
}

# sites with the fewest options choose first
set ranked {}
foreach site $sites {
    lappend ranked [list [llength [options $site]] $site]
}
set taken {}
set plan  {}
foreach pair [lsort -integer -index 0 $ranked] {
    set site [lindex $pair 1]
    set chosen ""
    foreach option [options $site] {
        set clash 0
        foreach name [lindex $option 3] {
            if {[dict exists $taken $name]} { set clash 1 }
        }
        if {!$clash} {
            set chosen $option
            break
        }
    }
    if {$chosen eq ""} {
        fail "entry [dict get $site label] has no free spare gates within $spare_reach um"
    }
    foreach name [lindex $chosen 3] {
        dict set taken $name 1
    }
    dict set plan [dict get $site label] [list $site $chosen]
}
set taken_cells {}
foreach name [dict keys $taken] {
    dict set taken_cells $name [dict get $free $name]
    dict unset free $name
}

# ------------------------------------------------------------------
# Overflow flag sites
# ------------------------------------------------------------------

# Status bits 3 and 7 (the flags) and 8 (revision 0xA to 0xB) are
# constants in revision A, folded into each chain register's load gate
# as nor2b(capture, next chain bit).
set status {}
foreach bit {3 7 8} {
    set register [register_named "u_ring.u_chain.chain\[[expr {96 + $bit}]\]"]
    set next_bit [pin_net [register_named "u_ring.u_chain.chain\[[expr {97 + $bit}]\]"] Q]
    set shift    [pin_net $register D]
    set gate     [[driver $shift] getInst]
    if {![string match sg13g2_nor2b_* [[$gate getMaster] getName]] || [pin_net $gate B_N] ne $next_bit} {
        fail "status bit $bit: D of [plain $register] is not nor2b(capture, chain\[[expr {97 + $bit}]\])"
    }
    set capture [pin_net $gate A]
    if {[plain [through_buffers $capture]] ne "ring_capture"} {
        fail "status bit $bit: [plain $capture] does not come from ring_capture"
    }
    dict set status $bit [dict create register $register shift $shift capture $capture]
}

# the clear bits of CUT_CHI, the status image and the snapshot
set clear_bits {}
foreach plane {0 1} {
    lappend clear_bits [register_named "u_ring.u_chain.cut_chi\[[expr {12 + $plane}]\]"]
}
set status_image [register_named u_ring.u_chain.drain_image]
set snapshot     [register_named "u_ring.snap_hold\[256\]"]

# drop events: count_inc[7][0] and [8][0], bits 21 and 24 of inc_reg
set drops     {}
set drop_site {}
foreach plane {0 1} counter_bit {21 24} {
    set net [net_named bin_overflow[expr {$plane + 1}]]
    set source [[driver $net] getInst]
    if {![string match "u_inner[expr {$plane + 1}].overflow\$*" [plain $source]]} {
        fail "[plain $net] is driven by [plain $source], not the binner's overflow register"
    }
    set counter [register_named "u_ring.u_core.inc_reg\[$counter_bit\]"]
    if {[pin_net $counter D] ne $net} {
        fail "[plain $net] does not load [plain $counter], count_inc\[[expr {7 + $plane}]\]\[0\]"
    }
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [$iterm getInst]
    }
    lappend drops $net
    lappend drop_site $cells
}

# copy_load = cut_req_sync & ~cut_ack, which revision A folds into the
# copy gate's enable
set cut_ack      [register_named u_ring.cut_ack]
set cut_req_sync [register_named u_ring.u_core.cut_req_sync]
if {[pin_net $cut_ack D] ne [pin_net $cut_req_sync Q]} {
    fail "[plain $cut_ack] does not load cut_req_sync"
}
set copy_site [list $cut_ack $cut_req_sync]
set copy_load ""
if {[dict exists $nets u_ring.u_core.copy_load] && [driver_or_null [dict get $nets u_ring.u_core.copy_load]] ne "NULL"} {
    set copy_load [dict get $nets u_ring.u_core.copy_load]
}
set request_low ""
foreach iterm [loads [pin_net $cut_req_sync Q]] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        set request_low [output_net [$iterm getInst]]
    }
}

# The nets of a gated clock's tree, trunk nets ahead of leaves. A long
# branch on a leaf broke the antenna rule on Metal4 in run r29, where
# the same branch on the trunk net ahead of that leaf, whose clock
# buffer inputs add gate area, passed.
proc clock_leaves {gate_name} {
    set pending [list [pin_net [inst_named $gate_name] GCLK]]
    set leaves  {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
        if {[llength [loads $net]] > 0} {
            lappend leaves $net
        }
    }
    if {[llength $leaves] == 0} {
        fail "$gate_name clocks no register"
    }
    return $leaves
}

set clock_trees [dict create \
    ring_hold  [clock_leaves u_ring.u_chain.u_hold_gate.u_cell] \
    ring_image [clock_leaves u_ring.u_chain.u_image_gate.u_cell] \
    core_hold  [clock_leaves u_ring.u_core.u_hold_gate.u_cell]]

# nearest tree net with room under the fanout limit, and its distance,
# counting the registers that the change has already put on it
set leaf_extra {}
proc clock_leaf {tree inst} {
    global clock_trees clock_fanout leaf_extra
    set best ""
    foreach net [dict get $clock_trees $tree] {
        set extra [expr {[dict exists $leaf_extra $net] ? [dict get $leaf_extra $net] : 0}]
        if {[llength [loads $net]] + $extra >= $clock_fanout} continue
        foreach iterm [$net getITerms] {
            set gap [distance $inst [$iterm getInst]]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $net $gap]
            }
        }
    }
    if {$best eq ""} {
        fail "no leaf of $tree has room for another register"
    }
    dict incr leaf_extra [lindex $best 0]
    return $best
}

# the reset net of the nearest register with an asynchronous reset in
# the named unit, checked back to its reset synchronizer
proc reset_near {inst prefix root} {
    global registers
    set best ""
    dict for {name found} $registers {
        if {![string match $prefix* $name]} continue
        foreach register $found {
            if {![string match *_DFF_PN0_ [plain $register]]} continue
            set gap [distance $inst $register]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list [pin_net $register RESET_B] $gap]
            }
        }
    }
    if {$best eq "" || [plain [through_buffers [lindex $best 0]]] ne $root} {
        fail "no reset net from $root near [plain $inst]"
    }
    return [lindex $best 0]
}

# ------------------------------------------------------------------
# Overflow flag mapping
# ------------------------------------------------------------------

# Each new register takes a spare flop of its clock domain within reach
# of its site. A crossing register may sit at either end of its
# crossing, so the site of cut_hold[64 + k] is the clear bit that it
# copies or the drop event where plane k's flag is built. Every
# assignment of the flops is tried, and the one with the smallest
# largest reach is kept.
proc flop_options {anchors domain} {
    global flops spare_reach
    set result {}
    dict for {name entry} $flops {
        lassign $entry cluster port inst
        if {$port ne $domain} continue
        lassign [reach_to $inst $anchors] reach anchor
        if {$reach <= $spare_reach} {
            lappend result [list $name $reach $anchor]
        }
    }
    return $result
}

proc assign_flops {functions taken} {
    if {[llength $functions] == 0} {
        return [list 0.0 0.0 {}]
    }
    lassign [lindex $functions 0] label options
    set best {}
    foreach option $options {
        if {[lindex $option 0] in $taken} continue
        set rest [assign_flops [lrange $functions 1 end] [concat $taken [list [lindex $option 0]]]]
        if {$rest eq ""} continue
        lassign $rest worst total picks
        set worst [expr {max($worst, [lindex $option 1])}]
        set total [expr {$total + [lindex $option 1]}]
        if {$best eq "" || $worst < [lindex $best 0] || ($worst == [lindex $best 0] && $total < [lindex $best 1])} {
            set best [list $worst $total [linsert $picks 0 [list $label {*}$option]]]
        }
    }
    return $best
}

proc place_flops {functions domain} {
    global flop_plan flops
    set wanted {}
    foreach {label anchors} $functions {
        set options [flop_options $anchors $domain]
        if {[llength $options] == 0} {
            fail "$label has no free $domain spare flop within reach of its site"
        }
        lappend wanted [list $label $options]
    }
    set best [assign_flops $wanted {}]
    if {$best eq ""} {
        fail "[join [dict keys $functions] {, }] can't each take their own $domain spare flop within reach"
    }
    foreach pick [lindex $best 2] {
        lassign $pick label name reach anchor
        dict set flop_plan $label [list [lindex [dict get $flops $name] 2] $reach $anchor]
        dict unset flops $name
    }
}

set flop_plan {}
place_flops [list \
    flag_image0 [list [dict get $status 3 register] $status_image] \
    flag_image1 [list [dict get $status 7 register] $status_image] \
    cut_hold64  [concat [list [lindex $clear_bits 0]] [lindex $drop_site 0]] \
    cut_hold65  [concat [list [lindex $clear_bits 1]] [lindex $drop_site 1]]] ring_clk

# A flag is built at its drop event, next to its cut_hold register
# where that sits at the reader's end.
set plane_site {}
foreach plane {0 1} {
    lassign [dict get $flop_plan cut_hold[expr {64 + $plane}]] hold reach anchor
    if {$anchor eq [lindex $clear_bits $plane]} {
        lappend plane_site [lindex $drop_site $plane]
    } else {
        set near {}
        foreach cell [lindex $drop_site $plane] {
            if {[distance $hold $cell] <= $spare_reach} {
                lappend near $cell
            }
        }
        lappend plane_site $near
    }
}

place_flops [list \
    overflow_flag0 [lindex $plane_site 0] \
    overflow_flag1 [lindex $plane_site 1] \
    snap_hold257   [list $snapshot] \
    snap_hold258   [list $snapshot]] clk

# Gates. An o21ai with A2 tied low is a nand2, an a21oi with A1 and A2
# joined a nor2, and a nor2 with B tied low or a nand2 with both inputs
# joined an inverter. Each form lists the pins of every input.
set forms {
    aoi  {{a21oi {A1 A2 B1}}}
    nand {{nand2 {A B}} {o21ai {A1 B1}}}
    nor  {{nor2 {A B}} {a21oi {{A1 A2} B1}}}
    inv  {{inv {A}} {nor2 {A}} {nand2 {{A B}}}}
}

set gate_functions {}
proc gate_function {label kind inputs output anchors text} {
    global gate_functions
    lappend gate_functions [dict create label $label kind $kind inputs $inputs output $output anchors $anchors text $text]
}

if {$copy_load eq ""} {
    if {$request_low eq ""} {
        gate_function copy_request inv [list [pin_net $cut_req_sync Q]] new:eco_revb_request_low $copy_site \
            "~cut_req_sync"
        set request_low new:eco_revb_request_low
    }
    gate_function copy_load nor [list [pin_net $cut_ack Q] $request_low] new:eco_revb_copy_load $copy_site \
        "copy_load = ~(cut_ack | ~cut_req_sync)"
    set copy_load new:eco_revb_copy_load
}
foreach plane {0 1} {
    set site [lindex $plane_site $plane]
    gate_function flag${plane}_clear nand [list $copy_load q:cut_hold[expr {64 + $plane}]] new:eco_revb_flag${plane}_clear_n $site \
        "flag_clear\[$plane\] low = ~(copy_load & cut_hold\[[expr {64 + $plane}]\])"
    gate_function flag${plane}_hold aoi [list q:overflow_flag$plane new:eco_revb_flag${plane}_clear_n [lindex $drops $plane]] \
        new:eco_revb_flag${plane}_next_n $site \
        "~(overflow_flag\[$plane\] & ~flag_clear\[$plane\] | bin_drop\[$plane\])"
    gate_function flag${plane}_next inv [list new:eco_revb_flag${plane}_next_n] new:eco_revb_flag${plane}_next $site \
        "D of overflow_flag\[$plane\]"
}
foreach bit {3 7} plane {0 1} {
    set register [dict get $status $bit register]
    gate_function status${bit}_mux aoi [list [dict get $status $bit capture] q:flag_image$plane [dict get $status $bit shift]] \
        new:eco_revb_status${bit}_n [list $register] "~(capture & flag_image\[$plane\] | ~capture & chain\[[expr {97 + $bit}]\])"
    gate_function status${bit}_out inv [list new:eco_revb_status${bit}_n] new:eco_revb_status$bit [list $register] \
        "D of chain\[[expr {96 + $bit}]\], status bit $bit"
}
set register [dict get $status 8 register]
gate_function status8_or nor [list [dict get $status 8 capture] [dict get $status 8 shift]] new:eco_revb_status8_n \
    [list $register] "~(capture | ~capture & chain\[105\]), revision bit 0"
gate_function status8_out inv [list new:eco_revb_status8_n] new:eco_revb_status8 [list $register] \
    "D of chain\[104\], revision 0xB"

proc gate_options {function} {
    global free forms spare_reach
    set result {}
    dict for {name entry} $free {
        lassign $entry cluster kind inst
        set index 0
        foreach form [dict get $forms [dict get $function kind]] {
            if {[lindex $form 0] eq $kind} {
                lassign [reach_to $inst [dict get $function anchors]] reach anchor
                if {$reach <= $spare_reach} {
                    lappend result [list [expr {$index > 0}] $reach $name $form $anchor]
                }
            }
            incr index
        }
    }
    return [lsort -integer -index 0 [lsort -real -index 1 $result]]
}

# functions with the fewest options choose first, own forms before
# substitutes
set ranked {}
foreach function $gate_functions {
    lappend ranked [list [llength [gate_options $function]] $function]
}
set gate_plan {}
foreach pair [lsort -integer -index 0 $ranked] {
    set function [lindex $pair 1]
    set options [gate_options $function]
    if {[llength $options] == 0} {
        fail "[dict get $function label] has no free spare gate within $spare_reach um of its site"
    }
    lassign [lindex $options 0] substitute reach name form anchor
    dict set gate_plan [dict get $function label] [list $function [lindex [dict get $free $name] 2] $form $reach $anchor]
    dict unset free $name
}
puts "revb_eco: flags mapped on [dict size $flop_plan] spare flops and [dict size $gate_plan] spare gates"

# D, clock leaf and reset of every new register
set flop_wiring {}
foreach plane {0 1} {
    set inst [lindex [dict get $flop_plan flag_image$plane] 0]
    dict set flop_wiring flag_image$plane [list q:snap_hold[expr {257 + $plane}] {*}[clock_leaf ring_image $inst] \
        [reset_near $inst u_ring.u_chain. ring_reset_n] "flag_image\[$plane\] <= snap_hold\[[expr {257 + $plane}]\], ring reset"]
    set inst [lindex [dict get $flop_plan cut_hold[expr {64 + $plane}]] 0]
    dict set flop_wiring cut_hold[expr {64 + $plane}] [list [pin_net [lindex $clear_bits $plane] Q] {*}[clock_leaf ring_hold $inst] \
        "" "cut_hold\[[expr {64 + $plane}]\] <= cut_chi\[[expr {12 + $plane}]\], no reset"]
    set inst [lindex [dict get $flop_plan overflow_flag$plane] 0]
    dict set flop_wiring overflow_flag$plane [list new:eco_revb_flag${plane}_next [pin_net $inst CLK] "" \
        [reset_near $inst u_ring.u_core. core_reset_n] "overflow_flag\[$plane\], core reset"]
    set inst [lindex [dict get $flop_plan snap_hold[expr {257 + $plane}]] 0]
    dict set flop_wiring snap_hold[expr {257 + $plane}] [list q:overflow_flag$plane {*}[clock_leaf core_hold $inst] \
        "" "snap_hold\[[expr {257 + $plane}]\] <= overflow_flag\[$plane\], no reset"]
}

# ------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------

# The settings of the flow's global routing. The incremental window
# opens ahead of the first edit, so that the router sees the changed
# nets as dirty when it closes.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# every changed net with its pin count before the change
set touched {}
proc touch {net} {
    global touched
    if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] [list $net [llength [$net getITerms]]]
    }
}

set moved_inputs {}
proc move {iterm net} {
    global moved_inputs
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        touch $net
        $iterm connect $net
        if {[$iterm isInputSignal]} {
            lappend moved_inputs $iterm
        }
    }
}

# A net that already drives the Liberty's eight loads hands the new
# input to the nearest net of its buffer tree with room for one more,
# since the ECO may add no buffer and a ninth load breaks the fanout
# limit (run r29c: fanout8607 and place18036).
proc buffer_tree {net} {
    while {1} {
        set source [driver_or_null $net]
        if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} break
        set net [[[$source getInst] findITerm A] getNet]
    }
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [loads [lindex $tree $index]] {
            set cell [$iterm getInst]
            if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                lappend tree [[$cell findITerm X] getNet]
            }
        }
    }
    return $tree
}

proc roomy_net {net inst} {
    if {[llength [loads $net]] < 8 || [$net getSigType] eq "CLOCK"} {
        return $net
    }
    set best ""
    foreach candidate [buffer_tree $net] {
        if {[llength [loads $candidate]] >= 8} continue
        set source [driver_or_null $candidate]
        if {$source eq "NULL"} continue
        set gap [distance $inst [$source getInst]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $candidate]
        }
    }
    if {$best eq ""} {
        fail "net [plain $net] and its buffer tree have no room for another load"
    }
    puts [format "revb_eco: %s takes %s for %s, %.1f um away" [plain $inst] [plain [lindex $best 1]] [plain $net] [lindex $best 0]]
    return [lindex $best 1]
}

proc spare_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[plain $inst] has no pin $pin"
    }
    if {$net ne "NULL" && [$iterm isInputSignal] && $pin ne "CLK"} {
        set net [roomy_net $net $inst]
    }
    move $iterm $net
}

# new nets by name, a register's Q by its label, or a net as it is
proc net_ref {ref} {
    global block flop_plan
    if {[string match new:* $ref]} {
        set name [string range $ref 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }
    if {[string match q:* $ref]} {
        set label [string range $ref 2 end]
        set inst [lindex [dict get $flop_plan $label] 0]
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_revb_$label]
            touch $net
            [$inst findITerm Q] connect $net
        }
        return $net
    }
    return $ref
}

set rows {}
foreach label {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 prior} {
    lassign [dict get $plan $label] site chosen
    lassign $chosen gates reach side names
    foreach key {m0 m1 m2 m3 outer_nor inner_nor outer_net inner_net and_gate} {
        set $key [dict get $site $key]
    }
    set spares {}
    foreach name $names {
        lappend spares [lindex [dict get $taken_cells $name] 2]
        [lindex [dict get $taken_cells $name] 2] setDoNotTouch 0
    }
    set entry [expr {$label eq "prior" ? "prior candidate" : "entry $label"}]
    set anchor [expr {$side eq "north" ? $and_gate : $inner_nor}]

    if {$gates == 1} {
        set aoi [lindex $spares 0]
        spare_pin $aoi A1 $m1
        spare_pin $aoi A2 $m2
        if {$side eq "north"} {
            move [pin_on $inner_nor $m2] $m3
            move [driver $outer_net] NULL
            spare_pin $aoi B1 $m0
            spare_pin $aoi Y  $outer_net
            set text "$entry close pair, ~(match1 & match2 | match0) for [plain $outer_nor]"
        } else {
            move [pin_on $outer_nor $m1] $m0
            move [driver $inner_net] NULL
            spare_pin $aoi B1 $m3
            spare_pin $aoi Y  $inner_net
            set text "$entry close pair, ~(match1 & match2 | match3) for [plain $inner_nor]"
        }
        lappend rows [list [plain $aoi] sg13g2_a21oi_1 $text [plain $anchor] $reach]
    } else {
        lassign $spares nand inv
        set base     [string map {prior prior_candidate} "eco_revb_entry_$label"]
        set nand_net [odb::dbNet_create $block ${base}_nand]
        set and_net  [odb::dbNet_create $block ${base}_and]
        if {[[$nand getMaster] getName] eq "sg13g2_o21ai_1"} {
            spare_pin $nand A1 $m1
            spare_pin $nand B1 $m2
        } else {
            spare_pin $nand A $m1
            spare_pin $nand B $m2
        }
        spare_pin $nand Y $nand_net
        spare_pin $inv A $nand_net
        spare_pin $inv Y $and_net
        if {$side eq "north"} {
            move [pin_on $outer_nor $m1] $and_net
            move [pin_on $inner_nor $m2] $m3
        } else {
            move [pin_on $inner_nor $m2] $and_net
            move [pin_on $outer_nor $m1] $m0
        }
        lappend rows [list [plain $nand] [[$nand getMaster] getName] "$entry close pair, ~(match1 & match2)" [plain $anchor] $reach]
        lappend rows [list [plain $inv] [[$inv getMaster] getName] "$entry close pair, match1 & match2" [plain $anchor] $reach]
    }
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
}

# The spare flops' output nets take their registers' RTL names, as
# synthesis gives every other register's output. Sign-off's rtl check
# pairs registers by name, and with the spares' own names it left
# registers that synthesis had merged, in units the change does not
# touch, without a partner (run r32).
set register_names {
    cut_hold64     u_ring.cut_hold[64]
    cut_hold65     u_ring.cut_hold[65]
    overflow_flag0 u_ring.u_core.overflow_flag[0]
    overflow_flag1 u_ring.u_core.overflow_flag[1]
    snap_hold257   u_ring.snap_hold[257]
    snap_hold258   u_ring.snap_hold[258]
    flag_image0    u_ring.u_chain.flag_image[0]
    flag_image1    u_ring.u_chain.flag_image[1]
}
dict for {label name} $register_names {
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[$block findNet $escaped] ne "NULL"} {
        fail "a net $name exists before the change"
    }
    set output [[lindex [dict get $flop_plan $label] 0] findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block $escaped]
        touch $net
        $output connect $net
    } else {
        [$output getNet] rename $escaped
    }
}

# flag registers
set reclocked {}
foreach label {cut_hold64 cut_hold65 overflow_flag0 overflow_flag1 snap_hold257 snap_hold258 flag_image0 flag_image1} {
    lassign [dict get $flop_plan $label] inst reach anchor
    lassign [dict get $flop_wiring $label] data clock branch reset text
    spare_pin $inst D [net_ref $data]
    if {[pin_net $inst CLK] ne $clock} {
        spare_pin $inst CLK $clock
        lappend reclocked $inst
    }
    if {$reset ne ""} {
        spare_pin $inst RESET_B $reset
    }
    if {$branch eq ""} {
        set text "$text, its own clock [plain $clock]"
    } else {
        set text [format "%s, clock %s (%.1f um)" $text [plain $clock] $branch]
    }
    lappend rows [list [plain $inst] [[$inst getMaster] getName] $text [plain $anchor] $reach]
}

# flag and status gates
dict for {label entry} $gate_plan {
    lassign $entry function inst form reach anchor
    $inst setDoNotTouch 0
    foreach ref [dict get $function inputs] pins [lindex $form 1] {
        foreach pin $pins {
            spare_pin $inst $pin [net_ref $ref]
        }
    }
    spare_pin $inst Y [net_ref [dict get $function output]]
    $inst setDoNotTouch 1
    lappend rows [list [plain $inst] [[$inst getMaster] getName] [dict get $function text] [plain $anchor] $reach]
}

# status registers take the new load values
foreach bit {3 7 8} {
    move [[dict get $status $bit register] findITerm D] [net_ref new:eco_revb_status$bit]
}

# ------------------------------------------------------------------
# Relays on long wires
# ------------------------------------------------------------------

# A new wire of several hundred um into one gate input broke the
# antenna rule in runs r29d and r33 (cut_hold[64], 1,160 um to its
# clear gate), and the ECO may add no diode. Each new connection longer
# than relay_span is therefore cut by pairs of free inverting spares
# along the line from its driver to its load. In run r35 a 246 um
# connection still broke the rule (cumulative ratios of 209 on Metal3
# and 226 on Metal4 against 200), so the span is 150 um.
set relay_span  150.0
set relay_reach 120.0
set relay_rows  {}
set relay_count 0

# An inverter, a nor2 on A (B tied low) or an a21oi on B1 (A1 and A2
# tied low) each invert. The ring's corner ran out of free inverters
# within reach in run r35.
set relay_inputs {inv A nor2 A a21oi B1}

proc nearest_inverter {x y} {
    global free relay_reach relay_inputs
    set best ""
    dict for {name entry} $free {
        lassign $entry cluster kind inst
        if {![dict exists $relay_inputs $kind]} continue
        lassign [centre $inst] cell_x cell_y
        set gap [expr {hypot($cell_x - $x, $cell_y - $y)}]
        if {$gap <= $relay_reach && ($best eq "" || $gap < [lindex $best 0])} {
            set best [list $gap $name $inst [dict get $relay_inputs $kind]]
        }
    }
    return $best
}

# The loads move together onto the last relay's output. The relays lie
# on the line from the driver to the loads' centre.
proc relay {net load_iterms label} {
    global block free relay_span relay_rows relay_count
    set source [driver_or_null $net]
    lassign [centre [$source getInst]] from_x from_y
    set to_x 0.0
    set to_y 0.0
    foreach iterm $load_iterms {
        lassign [centre [$iterm getInst]] x y
        set to_x [expr {$to_x + $x / [llength $load_iterms]}]
        set to_y [expr {$to_y + $y / [llength $load_iterms]}]
    }
    set length [expr {hypot($to_x - $from_x, $to_y - $from_y)}]
    set relays [expr {int(ceil($length / $relay_span)) - 1}]
    set relays [expr {max(2, $relays + $relays % 2)}]
    set current $net
    for {set step 1} {$step <= $relays} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / ($relays + 1.0)}]
        set y [expr {$from_y + ($to_y - $from_y) * $step / ($relays + 1.0)}]
        set pick [nearest_inverter $x $y]
        if {$pick eq ""} {
            fail [format "no free spare inverter within %.0f um of (%.1f, %.1f) for the wire of %s" $::relay_reach $x $y [plain $net]]
        }
        lassign $pick reach name inverter pin
        dict unset free $name
        $inverter setDoNotTouch 0
        spare_pin $inverter $pin $current
        set current [odb::dbNet_create $block eco_revb_relay_$relay_count]
        incr relay_count
        spare_pin $inverter Y $current
        $inverter setDoNotTouch 1
        lappend relay_rows [list $name [[$inverter getMaster] getName] $reach [format "relay %d of %d, %s to %s, %.0f um" \
            $step $relays [plain $net] $label $length]]
    }
    foreach iterm $load_iterms {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        move $iterm $current
        $load setDoNotTouch $kept
    }
}

foreach iterm $moved_inputs {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK RESET_B}} continue
    set source [driver_or_null $net]
    if {$source eq "NULL"} continue
    if {[distance [$source getInst] [$iterm getInst]] <= $relay_span} continue
    relay $net [list $iterm] "[plain [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# A flag register moved onto a gated leaf is clocked up to 0.25 ns
# before its scan successor on the register tree, and trial T10 of run
# r39 missed hold by 12 ps at fast from snap_hold[258]'s Q to the next
# SCD. The scan successors of every reclocked flop therefore take their
# data through a relay pair.
foreach inst $reclocked {
    set net [[$inst findITerm Q] getNet]
    set successors {}
    foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend successors $iterm
        }
    }
    if {[llength $successors] == 0} {
        puts "revb_eco: [plain $inst] drives no scan input directly"
        continue
    }
    relay $net $successors "[plain [[lindex $successors 0] getInst]]/SCD, scan successor"
}

# Every changed net is routed again from scratch, so revision A's
# wires no longer keep its older long branches within the antenna rule.
# In run r35 the reroute of bin_overflow2, which had gained one near
# load, broke the rule at a scan input on its 294 um branch. The loads
# of a changed net that lie farther than relay_span from its driver go
# behind relays too, all of one net together. Diodes stay where they
# are, and the moved inputs above are already on relays.
foreach name [lsort [dict keys $touched]] {
    set net [lindex [dict get $touched $name] 0]
    if {[$net getSigType] eq "CLOCK" || [string match eco_revb_relay_* $name]} continue
    set source [driver_or_null $net]
    if {$source eq "NULL"} continue
    set far {}
    foreach iterm [loads $net] {
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq "sg13g2_antennanp" || [[$iterm getMTerm] getName] in {CLK RESET_B}} continue
        if {[distance [$source getInst] $load] > $relay_span} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} continue

    # at most eight loads on each relay chain, for the fanout limit
    set far [lsort -command {apply {{a b} {
        expr {[lindex [centre [$a getInst]] 0] < [lindex [centre [$b getInst]] 0] ? -1 : 1}
    }}} $far]
    for {set index 0} {$index < [llength $far]} {incr index 8} {
        set group [lrange $far $index [expr {$index + 7}]]
        set first [lindex $group 0]
        set label "[plain [$first getInst]]/[[$first getMTerm] getName]"
        if {[llength $group] > 1} {
            append label " and [expr {[llength $group] - 1}] more"
        }
        relay $net $group $label
    }
}
foreach row $relay_rows {
    lassign $row name master reach text
    puts [format "revb_eco: %-22s %6.1f um  %s" $name $reach $text]
}
puts "revb_eco: [llength $relay_rows] relay gates on long wires"

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set channel [open $report_dir/revb_eco_spares.rpt w]
puts $channel [format "%-22s %-16s %8s  %-40s %s" spare master reach_um site function]
foreach row $rows {
    lassign $row name master text anchor reach
    puts $channel [format "%-22s %-16s %8.1f  %-40s %s" $name $master $reach $anchor $text]
}
foreach row $relay_rows {
    lassign $row name master reach text
    puts $channel [format "%-22s %-16s %8.1f  %-40s %s" $name $master $reach "line point" $text]
}
close $channel

set channel [open $report_dir/revb_eco_nets.rpt w]
puts $channel [format "%-48s %6s %6s" net before after]
foreach name [lsort [dict keys $touched]] {
    lassign [dict get $touched $name] net before
    puts $channel [format "%-48s %6d %6d" [string map {\\ {}} $name] $before [llength [$net getITerms]]]
}
close $channel

foreach row $rows {
    lassign $row name master text anchor reach
    puts [format "revb_eco: %-22s %6.1f um  %s" $name $reach $text]
}
set worst 0.0
foreach row $rows {
    set worst [expr {max($worst, [lindex $row 4])}]
}
puts [format "revb_eco: %d spares used, farthest %.1f um from its site, %d nets changed" \
    [llength $rows] $worst [dict size $touched]]

# a mapping on another layout is tried without routing, and may write
# the changed netlist
if {$plan_only} {
    if {[info exists ::env(ECO_NETLIST)] && $::env(ECO_NETLIST) ne ""} {
        write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(ECO_NETLIST)
        puts "revb_eco: plan only, netlist $::env(ECO_NETLIST) written"
    } else {
        puts "revb_eco: plan only, nothing written"
    }
    exit
}

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

# ECO_EXTRA_NETS names nets whose wires are also removed, for a
# detailed routing that stopped on a pin without access (DRT-1231).
if {[info exists ::env(ECO_EXTRA_NETS)]} {
    foreach name $::env(ECO_EXTRA_NETS) {
        touch [net_named $name]
    }
}
dict for {name entry} $touched {
    set wire [[lindex $entry 0] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set routed_global [clock seconds]

set_thread_count $::env(ROUTE_THREADS)
source [file join [file dirname [info script]] .. flow cut_spacing.tcl]

set instance_count [llength [$block getInsts]]
set drc_report     $report_dir/revb_eco_drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]} {
    fail "detailed routing stopped: $message (a pin without access, DRT-1231, needs its net in ECO_EXTRA_NETS)"
}

# Revision B can add no diode. The installed repair_antennas inserts
# layer jumpers only on global routes of a block without detailed
# routes, so on this routed block it is run once with -jumper_only and
# the instance count is checked afterwards. Routing runs again only
# where the repair took a wire away, since a second pass over the
# block costs about 20 minutes (run r29).
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -jumper_only -iterations 1
    if {[llength [$block getInsts]] != $instance_count} {
        fail "antenna repair added [expr {[llength [$block getInsts]] - $instance_count}] instances"
    }
    if {[design_is_routed]} {
        puts "revb_eco: the jumper-only repair changed no wire"
    } else {
        if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
            fail "detailed routing after the antenna repair stopped: $message"
        }
        set antennas [check_antennas]
    }
}
check_antennas -report_file $report_dir/revb_eco_antennas.rpt

set markers 0
if {![file exists $drc_report]} {
    fail "the router wrote no violation report $drc_report"
}
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel
set routed [design_is_routed]

# the kit's cut spacing again, for the checks that read the database
foreach {rule spacing} $cut_spacing_rules {
    $rule setSpacing $spacing
}
if {[llength [$block getInsts]] != $instance_count} {
    fail "the instance count changed during routing"
}

set finished [clock seconds]
puts [format "revb_eco: %d router violations, %d antenna violations, global %d s, total %d s" \
    $markers $antennas [expr {$routed_global - $started}] [expr {$finished - $started}]]

# A failed change is kept beside the outputs for inspection, never
# under their names.
set problems {}
if {!$routed} {
    lappend problems "some nets are left unrouted"
}
if {$markers > 0} {
    lappend problems "$markers router violations left"
}
if {$antennas > 0} {
    lappend problems "$antennas antenna violations left"
}
if {[llength $problems] > 0} {
    write_db [file rootname $::env(ECO_OUT)]_failed.odb
    fail "[join $problems {, }]; database kept as [file rootname $::env(ECO_OUT)]_failed.odb"
}

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [file rootname $::env(ECO_OUT)].v
puts "revb_eco: pass, $::env(ECO_OUT) and $::env(ECO_DEF) written"
