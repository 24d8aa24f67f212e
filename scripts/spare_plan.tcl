# ------------------------------------------------------------------
# spare_plan.tcl    Spare cells nearest the revision B sites
# ------------------------------------------------------------------

# openroad -no_init -exit scripts/spare_plan.tcl, with PLAN_ODB set.
# Prints, as a reStructuredText table, the spare cluster given to each
# site that a revision B change touches, with the cluster's cells and
# its distance. Each site takes the nearest cluster that no earlier
# site took, in the order listed. The script fails when a site or the spares can't be
# found.

source [file dirname [info script]]/spare_survey.tcl

if {![info exists ::env(PLAN_ODB)] || ![file readable $::env(PLAN_ODB)]} {
    error "spare_plan: FAIL PLAN_ODB is not set or can't be read"
}
read_db $::env(PLAN_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------

# close-pair rule: the gates that drive each entry's match nets
set sites {}
dict for {entry point} [survey_entries $block] {
    lappend sites [list "Close-pair rule" "arbiter entry $entry" {*}$point]
}
if {[llength $sites] != 16} {
    error "spare_plan: FAIL found [llength $sites] arbiter entries, expected 16"
}

# overflow flags: each inner binner's overflow event register, and the
# ring's snapshot image that carries the flags to the status word
foreach {change label pattern} {
    "Overflow flag, plane 1" "inner binner 1 overflow event"  u_inner1.overflow*
    "Overflow flag, plane 2" "inner binner 2 overflow event"  u_inner2.overflow*
    "Overflow flags"         "ring status image"              u_ring.u_chain.drain_image*
    "Overflow flags"         "ring cut word 2 reserved bits"  u_ring.u_chain.cut_chi*
} {
    set insts {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend insts $inst
        }
    }
    if {[llength $insts] == 0} {
        error "spare_plan: FAIL no instance matches $pattern"
    }
    lappend sites [list $change $label {*}[survey_centre $block $insts]]
}

# ------------------------------------------------------------------
# Nearest cluster of each site
# ------------------------------------------------------------------

set survey [survey_spares $block]
set clusters {}
dict for {index insts} [dict get $survey clusters] {
    set gates 0
    set flops 0
    foreach inst $insts {
        switch [survey_kind $inst] {
            gate { incr gates }
            flop { incr flops }
        }
    }
    lappend clusters [list $index $gates $flops {*}[survey_centre $block $insts]]
}
if {[llength $clusters] == 0} {
    error "spare_plan: FAIL no spare clusters in $::env(PLAN_ODB)"
}

puts "======================== ================================ ========= ===== ===== ============="
puts "Change                   Site                             Cluster   Gates Flops Distance (um)"
puts "======================== ================================ ========= ===== ===== ============="
set taken {}
foreach site $sites {
    lassign $site change label x y
    set best ""
    foreach cluster $clusters {
        lassign $cluster index gates flops cx cy
        if {[dict exists $taken $index]} continue
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < [lindex $best end]} {
            set best [list $index $gates $flops $distance]
        }
    }
    lassign $best index gates flops distance
    dict set taken $index 1
    puts [format "%-24s %-32s %-9s %-5d %-5d %.1f" $change $label spare_$index $gates $flops $distance]
}
puts "======================== ================================ ========= ===== ===== ============="
