# ------------------------------------------------------------------
# revb_eco.tcl    Revision B close-pair rule on spare cells
# ------------------------------------------------------------------

# openroad -no_init -exit -threads 4 eco/revb_eco.tcl, with ECO_IN (a
# routed revision A database), ECO_OUT, REPORT_DIR and THREADS set.
# ECO_PLAN_ONLY=1 stops after the mapping reports.

foreach name {ECO_IN ECO_OUT REPORT_DIR THREADS} {
    if {![info exists ::env($name)]} {
        error "revb_eco: FAIL $name is not set"
    }
}
if {![file readable $::env(ECO_IN)]} {
    error "revb_eco: FAIL can't read $::env(ECO_IN)"
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set spare_reach 40.0
set started     [clock seconds]

read_db $::env(ECO_IN)
set_thread_count $::env(THREADS)
suppress_message ODB 383

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------

set nets {}
foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
}

proc net_named {name} {
    global nets
    if {![dict exists $nets $name]} {
        error "revb_eco: FAIL no net $name"
    }
    return [dict get $nets $name]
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
    error "revb_eco: FAIL net [$net getName] has no driver"
}

# Repair may have resized a gate, so any drive strength is accepted.
proc only_load {net function} {
    set found [loads $net]
    if {[llength $found] != 1} {
        error "revb_eco: FAIL net [$net getName] has [llength $found] loads, expected one"
    }
    set iterm [lindex $found 0]
    set type [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_${function}_\[0-9\]* $type]} {
        error "revb_eco: FAIL net [$net getName] loads $type, expected a $function"
    }
    return $iterm
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "revb_eco: FAIL [$inst getName] has no output"
}

proc pin_on {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
            return $iterm
        }
    }
    error "revb_eco: FAIL [$inst getName] has no pin on [$net getName]"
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
        error "revb_eco: FAIL entry $label does not pair match0 with match1 and match3 with match2"
    }
    set outer_net [output_net $outer_nor]
    set inner_net [output_net $inner_nor]
    set and_gate  [[only_load $outer_net and2] getInst]
    if {[[only_load $inner_net and2] getInst] ne $and_gate} {
        error "revb_eco: FAIL entry $label has no common and2 after its match nors"
    }
    set no_share [output_net $and_gate]
    set kinds {}
    foreach iterm [loads $no_share] {
        lappend kinds [regsub {^sg13g2_(.*)_[0-9]+$} [[[$iterm getInst] getMaster] getName] {\1}]
    }
    if {[lsort $kinds] ne {a21oi inv}} {
        error "revb_eco: FAIL entry $label no-share net feeds $kinds"
    }
    lappend sites [dict create label $label m0 $m0 m1 $m1 m2 $m2 m3 $m3 \
        outer_nor $outer_nor inner_nor $inner_nor outer_net $outer_net inner_net $inner_net and_gate $and_gate]
}
puts "revb_eco: 17 close-pair sites of the expected form"

# ------------------------------------------------------------------
# Unused spare gates
# ------------------------------------------------------------------

# A spare gate is free while every input sits on its cluster's tie-low
# net and its output drives nothing.
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_(a21oi|nand2|o21ai|inv|nor2)_1$} $name -> cluster kind]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set unused 0 }
        } elseif {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
            set unused 0
        }
    }
    if {$unused} {
        dict set free $name [list $cluster $kind $inst]
    }
}
puts "revb_eco: [dict size $free] unused spare gates"

# ------------------------------------------------------------------
# Mapping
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
        error "revb_eco: FAIL entry [dict get $site label] has no free spare gates within $spare_reach um"
    }
    foreach name [lindex $chosen 3] {
        dict set taken $name 1
    }
    dict set plan [dict get $site label] [list $site $chosen]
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

set touched {}
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

proc move {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        touch $net
        $iterm connect $net
    }
}

proc spare_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "revb_eco: FAIL [$inst getName] has no pin $pin"
    }
    move $iterm $net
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
        lappend spares [lindex [dict get $free $name] 2]
        [lindex [dict get $free $name] 2] setDoNotTouch 0
    }

    if {$gates == 1} {
        set aoi [lindex $spares 0]
        spare_pin $aoi A1 $m1
        spare_pin $aoi A2 $m2
        if {$side eq "north"} {
            move [pin_on $inner_nor $m2] $m3
            move [driver $outer_net] NULL
            spare_pin $aoi B1 $m0
            spare_pin $aoi Y  $outer_net
        } else {
            move [pin_on $outer_nor $m1] $m0
            move [driver $inner_net] NULL
            spare_pin $aoi B1 $m3
            spare_pin $aoi Y  $inner_net
        }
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
    }
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    lappend rows [list $label $side $names $reach]
}

set channel [open $report_dir/revb_eco_spares.rpt w]
puts $channel [format "%-6s %-6s %-36s %s" entry side spares reach_um]
foreach row $rows {
    lassign $row label side names reach
    puts $channel [format "%-6s %-6s %-36s %.1f" $label $side [join $names ,] $reach]
}
close $channel
puts "revb_eco: [llength $rows] sites mapped, [dict size $touched] nets touched"

set channel [open $report_dir/revb_eco_nets.rpt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel

# a mapping on another layout is tried without routing
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)} {
    puts "revb_eco: plan only, nothing written"
    exit
}

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set routed_global [clock seconds]

detailed_route \
    -output_drc           $report_dir/revb_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1

# Antennas are repaired by layer jumpers alone, since revision B can
# add no diode.
set antennas [check_antennas]
for {set round 0} {$round < 2 && $antennas > 0} {incr round} {
    repair_antennas sg13g2_antennanp -jumper_only -iterations 2
    detailed_route \
        -output_drc           $report_dir/revb_eco_drc.rpt \
        -verbose              1
    set antennas [check_antennas]
}
check_antennas -report_file $report_dir/revb_eco_antennas.rpt

set markers 0
if {[file exists $report_dir/revb_eco_drc.rpt]} {
    set channel [open $report_dir/revb_eco_drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
}

write_db $::env(ECO_OUT)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [file rootname $::env(ECO_OUT)].v
write_def [file rootname $::env(ECO_OUT)].def

set finished [clock seconds]
puts [format "revb_eco: %d router violations, %d antenna violations, global %d s, total %d s" \
    $markers $antennas [expr {$routed_global - $started}] [expr {$finished - $started}]]
if {![design_is_routed]} {
    error "revb_eco: FAIL some nets are left unrouted"
}
if {$markers > 0 || $antennas > 0} {
    error "revb_eco: FAIL $markers router violations and $antennas antenna violations left"
}
