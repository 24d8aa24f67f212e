# ------------------------------------------------------------------
# check_spares.tcl    Spare share, reach and hookup on the layout
# ------------------------------------------------------------------

# openroad -no_init -exit scripts/check_spares.tcl, with SPARES_ODB set.

set spare_share   3.0
set spare_reach  40.0

set failures 0
proc fail {message} {
    global failures
    puts "spares: FAIL $message"
    incr failures
}

source [file dirname [info script]]/spare_survey.tcl

set path $::env(SPARES_ODB)
if {![file readable $path]} {
    error "spares: FAIL can't read $path"
}
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "spares: FAIL $path holds no design"
}

# ------------------------------------------------------------------
# Share of the cell area
# ------------------------------------------------------------------

# Standard cells only: the twelve macros and the fill and decap cells
# are left out of the area.
set census   [survey_spares $block]
set clusters [dict get $census clusters]
set share    [expr {100.0 * [dict get $census spare_area] / max(1.0, [dict get $census cell_area])}]
set line [format "%.0f um2 of spares in %.0f um2 of standard cells, %.2f%%, %d clusters" \
    [dict get $census spare_area] [dict get $census cell_area] $share [dict size $clusters]]
if {$share < $spare_share} {
    fail "$line, below $spare_share%"
} else {
    puts "spares: $line"
}

# ------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------

set spares {}
dict for {index insts} $clusters {
    foreach inst $insts {
        set kind [survey_kind $inst]
        if {$kind ne "tie"} {
            lappend spares [list $kind {*}[survey_centre $block [list $inst]]]
        }
    }
}

# The places are those at which the flow put the clusters: binners at
# the centroid of their cells, lanes at the centroid of their cells in
# each 200 um slice of the band, arbiter entries at their match gates.
set members [survey_places $block]
foreach needed {u_outer u_inner1 u_inner2} {
    if {![dict exists $members $needed]} {
        fail "no cells of $needed"
    }
}
set entries [dict size [dict filter $members key {arbiter entry *}]]
if {$entries != 16} {
    fail "found $entries arbiter entries, expected 16"
}
set anchors {}
dict for {unit insts} $members {
    dict set anchors $unit [survey_centre $block $insts]
}
set lanes [dict size [dict filter $anchors key {lane *}]]
if {$lanes == 0} {
    fail "no lane flops"
}

set served 0
dict for {unit point} $anchors {
    lassign $point x y
    set gates 0
    set flops_near 0
    foreach spare $spares {
        lassign $spare kind sx sy
        if {hypot($sx - $x, $sy - $y) <= $spare_reach} {
            if {$kind eq "flop"} {
                incr flops_near
            } else {
                incr gates
            }
        }
    }
    if {$gates < 2 || $flops_near < 1} {
        fail [format "%s at (%.0f, %.0f) has %d spare gates and %d spare flops within %.0f um" \
            $unit $x $y $gates $flops_near $spare_reach]
    } else {
        incr served
    }
}
puts "spares: $served of [dict size $anchors] places have two spare gates and a spare flop within $spare_reach um ($lanes lane slices)"

# ------------------------------------------------------------------
# Spare flops on clock leaves and scan chains
# ------------------------------------------------------------------

# the port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set type [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $type]} {
                set next [[$inst findITerm A] getNet]
            } elseif {[string match sg13g2_*lgcp* $type]} {
                set next [[$inst findITerm CLK] getNet]
            }
        }
        set net $next
    }
    return ""
}

proc driver_kind {net} {
    if {$net eq "NULL"} {
        return none
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return port
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [survey_kind [$iterm getInst]]
        }
    }
    return none
}

set chained {}
foreach chain [[$block getDft] getScanChains] {
    foreach partition [$chain getScanPartitions] {
        foreach list [$partition getScanLists] {
            foreach scan_inst [$list getScanInsts] {
                dict set chained [[$scan_inst getInst] getName] 1
            }
        }
    }
}

set spare_flops 0
set off_tree 0
set off_chain 0
dict for {index insts} $clusters {
    foreach inst $insts {
        if {[survey_kind $inst] ne "flop"} continue
        incr spare_flops
        set name [$inst getName]
        set clock [source_port [[$inst findITerm CLK] getNet]]
        if {$clock ni {clk ring_clk}} {
            if {[incr off_tree] <= 5} {
                fail "spare flop $name is clocked from '$clock', not from the clock tree"
            }
        }
        set enable [source_port [[$inst findITerm SCE] getNet]]
        set serial [driver_kind [[$inst findITerm SCD] getNet]]
        if {![dict exists $chained $name] || $enable ne "scan_en" || $serial ni {flop gate port}} {
            if {[incr off_chain] <= 5} {
                fail "spare flop $name is off the scan chains (enable from '$enable', serial input from $serial)"
            }
        }
    }
}
if {$spare_flops == 0} {
    fail "no spare flops"
}
puts "spares: $spare_flops spare flops, [expr {$spare_flops - $off_tree}] on clock leaves, [expr {$spare_flops - $off_chain}] on scan chains"

if {$failures > 0} {
    error "spares: FAIL $failures targets missed on $path"
}
puts "spares: all targets met on $path"
