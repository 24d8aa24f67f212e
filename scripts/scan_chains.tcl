# ------------------------------------------------------------------
# scan_chains.tcl    Scan chain lengths from the stitched database
# ------------------------------------------------------------------

# openroad -no_init -exit scripts/scan_chains.tcl, with SCAN_ODB set.
# Prints one line "chain K length L first NAME" for each scan_in port.

set path $::env(SCAN_ODB)
if {![file readable $path]} {
    error "scan_chains: can't read $path"
}
read_db $path
set block [ord::get_db_block]

# chain records of the stitching, by member flop
set record_of {}
set lengths {}
foreach chain [[$block getDft] getScanChains] {
    set count 0
    foreach partition [$chain getScanPartitions] {
        foreach list [$partition getScanLists] {
            foreach scan_inst [$list getScanInsts] {
                dict set record_of [[$scan_inst getInst] getName] [$chain getName]
                incr count
            }
        }
    }
    dict set lengths [$chain getName] $count
}
if {[dict size $lengths] != 9} {
    error "scan_chains: $path holds [dict size $lengths] chain records, expected 9"
}

# The port's first flop names the record, through any buffers and hold
# delay cells that repair put after the port.
for {set bit 0} {$bit < 9} {incr bit} {
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_chains: scan_in\[$bit\] is not connected"
    }
    set nets [list [$port getNet]]
    set first ""
    while {[llength $nets] > 0 && $first eq ""} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set type [[$inst getMaster] getName]
            set pin  [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $type] && $pin eq "SCD"} {
                set first $inst
            } elseif {[regexp {^sg13g2_(buf_|dlygate)} $type] && $pin eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {$first eq ""} {
        error "scan_chains: scan_in\[$bit\] reaches no scan flop"
    }
    set name [$first getName]
    if {![dict exists $record_of $name]} {
        error "scan_chains: $name is in no chain record"
    }
    puts "chain $bit length [dict get $lengths [dict get $record_of $name]] first $name"
}
