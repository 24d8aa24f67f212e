# ------------------------------------------------------------------
# scan.tcl    Scan chain stitching by placement
# ------------------------------------------------------------------

set block [ord::get_db_block]

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# the flop whose Q drives a net, as stitched
proc driver_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "scan: net [$net getName] has no driver"
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# The RTL ties every scan_out low until the chains exist. Take the ties
# off so that each port can end its chain.
for {set bit 0} {$bit < 9} {incr bit} {
    set port [$block findBTerm "scan_out\[$bit\]"]
    set net  [$port getNet]
    $port disconnect
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------

# Chains 0 to 7 share the core clock's flops and chain 8 takes the ring
# clock's. One unbounded plan gives the flop count of each domain.
set_dft_config -max_length 1000000 -clock_mixing no_mix
set plan_file $::env(OUT_DIR)/scan_domains.rpt
sta::redirect_file_begin $plan_file
report_dft_plan
sta::redirect_file_end
set channel [open $plan_file]
set matches [regexp -all -inline -line {has (\d+) cells} [read $channel]]
close $channel
set domain_sizes [lsort -integer -decreasing [lmap {match size} $matches {set size}]]
if {[llength $domain_sizes] != 2} {
    error "scan: expected two clock domains, found [llength $domain_sizes]"
}
lassign $domain_sizes core_flops ring_flops
set max_length [expr {($core_flops + 7) / 8}]
if {$ring_flops > $max_length} {
    error "scan: $ring_flops ring flops do not fit one chain of $max_length"
}

set_dft_config -max_length $max_length -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern {scan_in[{}]} \
    -scan_out_name_pattern {scan_out[{}]}
report_dft_config
execute_dft_plan

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

set chains {}
foreach chain [[$block getDft] getScanChains] {
    regexp {(\d+)$} [$chain getName] -> index
    set insts {}
    foreach partition [$chain getScanPartitions] {
        foreach list [$partition getScanLists] {
            foreach scan_inst [$list getScanInsts] {
                lappend insts [$scan_inst getInst]
                set clock [$scan_inst getScanClock]
            }
        }
    }
    dict set chains $index [list $clock $insts]
}
if {[dict size $chains] != 9} {
    error "scan: stitched [dict size $chains] chains, expected 9"
}

# A chain must not end on a synchronizer's first stage, whose output
# would then reach a port. Such a flop is moved one place up the chain.
# The chain is traced back from its port through the SCD pins, since
# the stitching order need not follow the order of the scan records.
dict for {index chain} $chains {
    set port [$block findBTerm "scan_out\[$index\]"]
    set last [driver_flop [$port getNet]]
    if {![string match {*.stage1$*} [$last getName]]} continue
    set before  [driver_flop [pin_net $last SCD]]
    set earlier [driver_flop [pin_net $before SCD]]
    set earlier_net [pin_net $earlier Q]
    set before_net  [pin_net $before Q]
    set last_net    [pin_net $last Q]
    move_pin $last SCD $earlier_net
    move_pin $before SCD $last_net
    $port disconnect
    $port connect $before_net
    puts "scan: chain $index now ends on [$before getName]"
}

# The ring chain takes the ports of chain 8.
set ring_index ""
dict for {index chain} $chains {
    if {[lindex $chain 0] eq "ring_clk"} {
        set ring_index $index
    }
}
if {$ring_index eq ""} {
    error "scan: no chain on ring_clk"
}
if {$ring_index != 8} {
    foreach name {scan_in scan_out} {
        set ring_port  [$block findBTerm "$name\[$ring_index\]"]
        set eight_port [$block findBTerm "$name\[8\]"]
        set ring_net   [$ring_port getNet]
        set eight_net  [$eight_port getNet]
        $ring_port disconnect
        $eight_port disconnect
        $ring_port connect $eight_net
        $eight_port connect $ring_net

        # The written netlist joins pins to ports by net name, so a net
        # named after its old port takes the name of its new one.
        set ring_name  [$ring_net getName]
        set eight_name [$eight_net getName]
        if {$ring_name eq [$ring_port getName]} {
            $ring_net rename "${ring_name}_moved"
        }
        if {$eight_name eq [$eight_port getName]} {
            $eight_net rename [$ring_port getName]
        }
        if {$ring_name eq [$ring_port getName]} {
            $ring_net rename [$eight_port getName]
        }
    }
    puts "scan: ring chain moved from ports $ring_index to 8"
}
