# ------------------------------------------------------------------
# flag_spares.tcl    Spares near flag sites and arbiter entries
# ------------------------------------------------------------------

source [file dirname [info script]]/spare_survey.tcl

set reach 40.0
set path  $::env(SPARES_ODB)
if {![file readable $path]} {
    error "flag_spares: can't read $path"
}
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "flag_spares: $path holds no design"
}

# ------------------------------------------------------------------
# Spare cells and cluster centres
# ------------------------------------------------------------------

# the port behind a clock net, through the tree's buffers and inverters
proc clock_port {net} {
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
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set census [survey_spares $block]
set cells   {}
set centres {}
dict for {index insts} [dict get $census clusters] {
    foreach inst $insts {
        set kind [survey_kind $inst]
        if {$kind eq "tie"} continue
        set clock ""
        if {$kind eq "flop"} {
            set clock [clock_port [[$inst findITerm CLK] getNet]]
        }
        lappend cells [list $kind $clock {*}[survey_centre $block [list $inst]]]
    }
    lappend centres [survey_centre $block $insts]
}
if {[llength $cells] == 0} {
    error "flag_spares: no spare cells in $path"
}

# gates, flops on ring_clk and flops on other nets within reach
proc spares_near {x y} {
    global cells reach
    set gates 0
    set ring  0
    set other 0
    foreach cell $cells {
        lassign $cell kind clock cell_x cell_y
        if {hypot($cell_x - $x, $cell_y - $y) > $reach} continue
        if {$kind eq "gate"} {
            incr gates
        } elseif {$clock eq "ring_clk"} {
            incr ring
        } else {
            incr other
        }
    }
    return [list $gates $ring $other]
}

proc nearest_cluster {x y} {
    global centres
    set nearest 1e9
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
    }
    return $nearest
}

# ------------------------------------------------------------------
# Flag sites
# ------------------------------------------------------------------

# The same sites as flow/spares.tcl anchors.
set flag_sites {
    status_bit3  {^u_ring\.u_chain\.chain\[99\]}
    status_bit7  {^u_ring\.u_chain\.chain\[103\]}
    status_bit8  {^u_ring\.u_chain\.chain\[104\]}
    clear_bit12  {^u_ring\.u_chain\.cut_chi\[12\]}
    clear_bit13  {^u_ring\.u_chain\.cut_chi\[13\]}
    status_image {^u_ring\.u_chain\.drain_image}
    snapshot     {^u_ring\.snap_hold\[256\]}
    copy_gate    {^u_ring\.u_core\.u_copy_gate}
}
set sites {}
foreach {label pattern} $flag_sites {
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            dict lappend sites $label $inst
        }
    }
    if {![dict exists $sites $label]} {
        error "flag_spares: no cells for the $label site"
    }
}
foreach plane {1 2} {
    set net [$block findNet bin_overflow$plane]
    if {$net eq "NULL"} {
        error "flag_spares: no net bin_overflow$plane"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend sites overflow$plane [$iterm getInst]
        }
    }
    if {![dict exists $sites overflow$plane]} {
        error "flag_spares: bin_overflow$plane has no driver"
    }
}

puts [format "%-14s %9s %9s %6s %9s %9s" site x_um y_um gates ring_clk other_clk]
dict for {label insts} $sites {
    lassign [survey_centre $block $insts] x y
    puts [format "%-14s %9.1f %9.1f %6d %9d %9d" $label $x $y {*}[spares_near $x $y]]
}

# ------------------------------------------------------------------
# Arbiter entries
# ------------------------------------------------------------------

# The gap is how much farther the second-nearest match driver lies from
# the drivers' centroid than the nearest, which the reference point is.
# A small gap lets the reference jump between driver groups.
set drivers {}
foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if {![regexp {^u_arbiter\.match[0-3]\[(\d+)\]$} $name -> entry]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend drivers $entry [$iterm getInst]
        }
    }
}
if {[dict size $drivers] != 16} {
    error "flag_spares: found [dict size $drivers] arbiter entries, expected 16"
}

puts ""
puts [format "%-6s %9s %9s %8s %8s %6s %6s %7s" entry x_um y_um cluster gap_um gates flops spread]
set worst 0.0
foreach entry [lsort -integer [dict keys $drivers]] {
    set insts [dict get $drivers $entry]
    lassign [survey_centre $block $insts] x y
    set points {}
    set mean_x 0.0
    set mean_y 0.0
    foreach inst $insts {
        lassign [survey_centre $block [list $inst]] cell_x cell_y
        lappend points [list $cell_x $cell_y]
        set mean_x [expr {$mean_x + $cell_x / [llength $insts]}]
        set mean_y [expr {$mean_y + $cell_y / [llength $insts]}]
    }
    set distances {}
    set spread 0.0
    foreach point $points {
        lassign $point px py
        lappend distances [expr {hypot($px - $mean_x, $py - $mean_y)}]
        foreach other $points {
            set spread [expr {max($spread, hypot($px - [lindex $other 0], $py - [lindex $other 1]))}]
        }
    }
    set distances [lsort -real $distances]
    set gap [expr {[llength $distances] > 1 ? [lindex $distances 1] - [lindex $distances 0] : 0.0}]
    set nearest [nearest_cluster $x $y]
    set worst [expr {max($worst, $nearest)}]
    lassign [spares_near $x $y] gates ring other
    puts [format "%-6d %9.1f %9.1f %8.1f %8.1f %6d %6d %7.1f" $entry $x $y $nearest $gap $gates [expr {$ring + $other}] $spread]
}
puts [format "worst arbiter entry to cluster %.1f um on %s" $worst $path]
