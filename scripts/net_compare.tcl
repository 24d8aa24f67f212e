# ------------------------------------------------------------------
# net_compare.tcl    Global against detailed routes on worst nets
# ------------------------------------------------------------------

# openroad -no_init -exit scripts/net_compare.tcl, once with
# NET_STAGE=routed (ROUTE_ODB, NET_SPEF) and then with NET_STAGE=global
# (GROUTE_ODB), both with REPORT_DIR set. NET_LIST names the nets,
# else they come from the NET_PATHS worst setup paths.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set layers   {Metal2 Metal3 Metal4 Metal5}

proc fail {message} {
    error "net_compare: FAIL $message"
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc readable {name} {
    set path [setting $name]
    if {![file readable $path]} {
        fail "can't read $name $path"
    }
    return $path
}

# SPEF, odb and Verilog escape brackets and dots differently
proc plain {name} {
    string map {\\ {}} $name
}

proc unit_of {instance} {
    set instance [plain $instance]
    set last [string last . $instance]
    expr {$last < 0 ? "top" : [string range $instance 0 [expr {$last - 1}]]}
}

proc um {dbu} {
    expr {double($dbu) / $::dbu}
}

# length of the part of a wire's centre line inside a box
proc inside {x0 y0 x1 y1 box} {
    lassign $box bx0 by0 bx1 by1
    if {$y0 == $y1} {
        if {$y0 < $by0 || $y0 > $by1} { return 0 }
        return [expr {max(0, min($x1, $bx1) - max($x0, $bx0))}]
    }
    if {$x0 < $bx0 || $x0 > $bx1} { return 0 }
    return [expr {max(0, min($y1, $by1) - max($y0, $by0))}]
}

proc macro_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict set boxes [plain [$inst getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    }
    if {[dict size $boxes] == 0} {
        fail "the design holds no macro"
    }
    return $boxes
}

# one table in the layout of a reStructuredText simple table
proc table {channel header rows} {
    set widths {}
    foreach word $header {
        lappend widths [string length $word]
    }
    foreach row $rows {
        set column 0
        foreach word $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $word])}]
            incr column
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    puts $channel $rule
    puts $channel [string trimright [join [lmap word $header width $widths { format %-*s $width $word }] " "]]
    puts $channel $rule
    foreach row $rows {
        puts $channel [string trimright [join [lmap word $row width $widths { format %-*s $width $word }] " "]]
    }
    puts $channel $rule
    puts $channel ""
}

set stage      [setting NET_STAGE]
set report_dir [setting REPORT_DIR]
set routed_tsv $report_dir/net_compare_routed.tsv
file mkdir $report_dir

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram_lib}_slow_1p08V_125C.lib

if {$stage eq "routed"} {

# ------------------------------------------------------------------
# Routed design and its extraction
# ------------------------------------------------------------------

set route_odb [readable ROUTE_ODB]
set spef      [readable NET_SPEF]
set sdc       [readable NET_SDC]
set count     [setting NET_COUNT 20]
set paths     [setting NET_PATHS 100]

read_db $route_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set macros [macro_boxes $block]

# named nets are looked up before the long SPEF read
set listed {}
if {[info exists ::env(NET_LIST)] && $::env(NET_LIST) ne ""} {
    set channel [open [readable NET_LIST]]
    while {[gets $channel line] >= 0} {
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "net $name of NET_LIST is not in $route_odb"
        }
        lappend listed $net
    }
    close $channel
    if {[llength $listed] == 0} {
        fail "NET_LIST names no net"
    }
}

read_spef $spef

# total capacitance of every *D_NET, in fF
set channel [open $spef]
set names {}
set unit ""
set extracted {}
while {[gets $channel line] >= 0} {
    switch -glob -- $line {
        {\*C_UNIT *} {
            lassign $line - value scale
            set unit [expr {$value * [dict get {FF 1e-3 PF 1.0 NF 1e3} [string toupper $scale]] * 1000.0}]
        }
        {\*D_NET *} {
            lassign $line - name total
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            if {$unit eq ""} {
                fail "$spef has no *C_UNIT ahead of its first *D_NET"
            }
            dict set extracted [plain $name] [expr {$total * $unit}]
        }
        {\*[0-9]* *} {
            if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
                dict set names $index $name
            }
        }
    }
}
close $channel
if {[dict size $extracted] == 0} {
    fail "$spef holds no *D_NET"
}

# ------------------------------------------------------------------
# Nets to compare
# ------------------------------------------------------------------

# Each net that a worst path crosses is ranked by its extracted
# capacitance, one path for each of the NET_PATHS worst endpoints.
if {[llength $listed] == 0} {
    set candidates {}
    set ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
    set taken 0
    foreach end $ends {
        if {[$end check_role] ne "setup" || $taken == $paths} continue
        incr taken
        set start [get_property $end startpoint]
        set pins [[$end path] pins]
        for {set index 0} {$index < [llength $pins] - 1} {incr index} {
            set load   [lindex $pins $index]
            set driver [lindex $pins [expr {$index + 1}]]
            if {$load eq $start} break
            set net [get_nets -quiet -of_objects $load]
            if {$net eq "" || $net ne [get_nets -quiet -of_objects $driver]} continue
            dict set candidates [get_full_name $net] $net
            if {$driver eq $start} break
        }
    }
    if {$taken == 0} {
        fail "no setup path found"
    }
    set ranked {}
    foreach name [dict keys $candidates] {
        if {![dict exists $extracted [plain $name]]} {
            fail "net $name of a worst path has no *D_NET in $spef"
        }
        lappend ranked [list $name [dict get $extracted [plain $name]]]
    }
    foreach pair [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$count - 1}]] {
        lappend listed [sta::sta_to_db_net [dict get $candidates [lindex $pair 0]]]
    }
    set chosen "the $count nets of highest extracted capacitance on the $taken worst setup paths (one for each endpoint)"
} else {
    set chosen "the [llength $listed] nets of $::env(NET_LIST)"
}

# ------------------------------------------------------------------
# Each net on the detailed routes
# ------------------------------------------------------------------

set iterator [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set shape    [odb::dbWirePathShape]

# Wire segments of one net as {layer x0 y0 x1 y1} centre lines, from
# the points of the wire's paths
proc segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set found {}
    $::iterator begin $wire
    while {[$::iterator getNextPath $::path]} {
        set point [odb::dbWirePath_point_get $::path]
        set x0 [$point x]
        set y0 [$point y]
        while {[$::iterator getNextShape $::shape]} {
            set point [odb::dbWirePathShape_point_get $::shape]
            set x1 [$point x]
            set y1 [$point y]
            set item [odb::dbWirePathShape_shape_get $::shape]
            if {![$item isVia] && ($x0 != $x1 || $y0 != $y1)} {
                lappend found [list [[$item getTechLayer] getName] \
                    [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
            set x0 $x1
            set y0 $y1
        }
    }
    return $found
}

set channel [open $routed_tsv w]
puts $channel "# $chosen"
foreach net $listed {
    set name [$net getName]
    if {![dict exists $extracted [plain $name]]} {
        fail "net $name has no *D_NET in $spef"
    }
    set lines [segments $net]
    if {[llength $lines] == 0} {
        fail "net $name has no detailed route in $route_odb"
    }

    # driver, loads and the pin box
    set driver ""
    set loads {}
    set load_units {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set driver_pin $pin
        } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
            lappend loads $pin
            dict incr load_units [unit_of [[$iterm getInst] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        lappend xs $x
        lappend ys $y
        set pin [sta::find_pin [$bterm getName]]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
            set driver_pin $pin
        } else {
            lappend loads $pin
        }
    }
    if {$driver eq ""} {
        fail "net $name has no driver"
    }
    if {[string match *dbITerm* $driver]} {
        set cell [[[$driver getInst] getMaster] getName]
        set unit [unit_of [[$driver getInst] getName]]
    } else {
        set cell port
        set unit top
    }
    # a repair buffer is named at the top, so its loads name the unit
    if {$unit eq "top" && [dict size $load_units] > 0} {
        set unit "([lindex [lsort -stride 2 -index 1 -integer -decreasing $load_units] 0])"
    }
    set left   [tcl::mathfunc::min {*}$xs]
    set right  [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top    [tcl::mathfunc::max {*}$ys]
    set hpwl   [um [expr {$right - $left + $top - $bottom}]]

    # macro rows between the pins, counted once per row
    set crossed {}
    dict for {macro box} $macros {
        lassign $box bx0 by0 bx1 by1
        if {$bottom < $by0 && $top > $by1 && $left < $bx1 && $right > $bx0} {
            dict set crossed $by0 1
        }
    }

    # worst wire delay from the driver to a load
    set slack [get_property $driver_pin slack_max]
    set delay 0.0
    foreach load $loads {
        foreach edge {rise fall} {
            set late [get_property $load arrival_max_$edge]
            set early [get_property $driver_pin arrival_max_$edge]
            if {[string is double -strict $late] && [string is double -strict $early]} {
                set delay [expr {max($delay, $late - $early)}]
            }
        }
    }

    # length by layer, and over the macros
    set length {}
    set over {}
    foreach layer $layers {
        dict set length $layer 0
        dict set over $layer 0
    }
    foreach line $lines {
        lassign $line layer x0 y0 x1 y1
        if {![dict exists $length $layer]} continue
        dict incr length $layer [expr {$x1 - $x0 + $y1 - $y0}]
        dict for {macro box} $macros {
            dict incr over $layer [inside $x0 $y0 $x1 $y1 [lrange $box 0 3]]
        }
    }

    set fields [list [plain $name] $cell $unit [llength $loads] [format %.3f $slack] [format %.3f $delay] \
        [format %.1f $hpwl] [dict size $crossed] [format %.2f [dict get $extracted [plain $name]]]]
    foreach layer $layers {
        lappend fields [format %.1f [um [dict get $length $layer]]]
    }
    foreach layer $layers {
        lappend fields [format %.1f [um [dict get $over $layer]]]
    }
    puts $channel [join $fields \t]
}

# ------------------------------------------------------------------
# Every detailed wire over the macros
# ------------------------------------------------------------------

# Obstructions of each macro in block coordinates, for the wires that
# run over it. Only R0 and MX are placed on this floorplan.
set blocked {}
dict for {macro box} $macros {
    lassign $box bx0 by0 bx1 by1 inst
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        fail "macro $macro is placed $orient"
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        if {$layer ni $layers} continue
        set x0 [expr {$bx0 + [$obstruction xMin]}]
        set x1 [expr {$bx0 + [$obstruction xMax]}]
        if {$orient eq "R0"} {
            set y0 [expr {$by0 + [$obstruction yMin]}]
            set y1 [expr {$by0 + [$obstruction yMax]}]
        } else {
            set y0 [expr {$by1 - [$obstruction yMax]}]
            set y1 [expr {$by1 - [$obstruction yMin]}]
        }
        dict lappend blocked $macro,$layer [list $x0 $y0 $x1 $y1]
    }
}

set tech [ord::get_db_tech]
set totals {}
set half {}
foreach layer $layers {
    dict set totals $layer {segments 0 length 0 crossing 0 own 0 clear 0 nets 0}
    dict set half $layer [expr {[[$tech findLayer $layer] getWidth] / 2}]
}

# normal equations of extracted capacitance against length by layer,
# with a constant for pins and vias
set terms [expr {[llength $layers] + 1}]
set normal [lrepeat $terms [lrepeat $terms 0.0]]
set moment [lrepeat $terms 0.0]
set fitted 0
set checked 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set touched {}
    set lines [segments $net]
    if {[llength $lines] == 0} continue
    incr checked
    set key [plain [$net getName]]
    if {[dict exists $extracted $key]} {
        set row [lrepeat $terms 0.0]
        lset row end 1.0
        foreach line $lines {
            lassign $line layer x0 y0 x1 y1
            set column [lsearch -exact $layers $layer]
            if {$column >= 0} {
                lset row $column [expr {[lindex $row $column] + [um [expr {$x1 - $x0 + $y1 - $y0}]]}]
            }
        }
        set value [dict get $extracted $key]
        for {set i 0} {$i < $terms} {incr i} {
            lset moment $i [expr {[lindex $moment $i] + [lindex $row $i] * $value}]
            for {set j 0} {$j < $terms} {incr j} {
                lset normal $i $j [expr {[lindex $normal $i $j] + [lindex $row $i] * [lindex $row $j]}]
            }
        }
        incr fitted
    }
    set owners {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set owners [plain [[$iterm getInst] getName]] 1
        }
    }
    foreach line $lines {
        lassign $line layer x0 y0 x1 y1
        if {$layer ni $layers} continue
        dict for {macro box} $macros {
            set part [inside $x0 $y0 $x1 $y1 [lrange $box 0 3]]
            if {$part == 0} continue
            lassign $box bx0 by0 bx1 by1
            dict with totals $layer {
                incr segments
                incr length $part
                if {($x0 <= $bx0 && $x1 >= $bx1) || ($y0 <= $by0 && $y1 >= $by1)} {
                    incr crossing
                }
                if {[dict exists $owners $macro]} {
                    incr own
                }
            }
            # clear when no obstruction of the layer touches the wire
            set free 1
            if {[dict exists $blocked $macro,$layer]} {
                set edge [dict get $half $layer]
                foreach obstruction [dict get $blocked $macro,$layer] {
                    lassign $obstruction ox0 oy0 ox1 oy1
                    if {$x1 + $edge > $ox0 && $x0 - $edge < $ox1 && $y1 + $edge > $oy0 && $y0 - $edge < $oy1} {
                        set free 0
                        break
                    }
                }
            }
            dict with totals $layer {
                incr clear $free
            }
            dict set touched $layer 1
        }
    }
    foreach layer [dict keys $touched] {
        dict with totals $layer {
            incr nets
        }
    }
}
if {$checked == 0} {
    fail "$route_odb holds no detailed wire"
}
foreach layer $layers {
    dict with totals $layer {
        puts $channel [join [list #over $layer $segments [format %.1f [um $length]] $crossing $own $clear $nets] \t]
    }
}
puts $channel "#checked\t$checked"

# Gaussian elimination with partial pivoting
if {$fitted < 100} {
    fail "only $fitted routed nets have a *D_NET in $spef"
}
for {set column 0} {$column < $terms} {incr column} {
    set pivot $column
    for {set i $column} {$i < $terms} {incr i} {
        if {abs([lindex $normal $i $column]) > abs([lindex $normal $pivot $column])} {
            set pivot $i
        }
    }
    if {abs([lindex $normal $pivot $column]) < 1e-9} {
        fail "length on [lindex [concat $layers constant] $column] does not vary over the routed nets"
    }
    set swap [lindex $normal $column]
    lset normal $column [lindex $normal $pivot]
    lset normal $pivot $swap
    set swap [lindex $moment $column]
    lset moment $column [lindex $moment $pivot]
    lset moment $pivot $swap
    for {set i 0} {$i < $terms} {incr i} {
        if {$i == $column} continue
        set factor [expr {[lindex $normal $i $column] / [lindex $normal $column $column]}]
        for {set j $column} {$j < $terms} {incr j} {
            lset normal $i $j [expr {[lindex $normal $i $j] - $factor * [lindex $normal $column $j]}]
        }
        lset moment $i [expr {[lindex $moment $i] - $factor * [lindex $moment $column]}]
    }
}
set solution {}
for {set i 0} {$i < $terms} {incr i} {
    lappend solution [format %.4f [expr {[lindex $moment $i] / [lindex $normal $i $i]}]]
}
puts $channel [join [concat #fit $fitted $solution] \t]
close $channel
puts "net_compare: routed stage wrote $routed_tsv"

} elseif {$stage eq "global"} {

# ------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------

set groute_odb [readable GROUTE_ODB]
set sdc        [readable NET_SDC]
if {![file readable $routed_tsv]} {
    fail "can't read $routed_tsv of the routed stage"
}

read_db $groute_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The flow's own slow-corner capacitances (flow/rc.tcl) replace the
# platform's, as in the flow's global-route stage. Only the slow
# corner is loaded here, so the figures are set without a corner.
set rc_channel [open [file join [file dirname [info script]] .. flow rc.tcl]]
set rc_text    [read $rc_channel]
close $rc_channel
if {![regexp {set layer_capacitance \{([^\}]*)\}} $rc_text -> rc_pairs]} {
    fail "can't read the layer capacitances of flow/rc.tcl"
}
foreach {layer capacitance} $rc_pairs {
    set_layer_rc -layer $layer -capacitance $capacitance
}
set macros [macro_boxes $block]

# as in the flow's global routing, which the guides came from
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
    fail "$groute_odb holds no global routes"
}
set segment_file $report_dir/net_compare_segments.txt
set estimate     $report_dir/net_compare_estimate.spef
grt::write_segments $segment_file
estimate_parasitics -global_routing -spef_file $estimate

# wire capacitance per um of each layer, in fF
set tech [ord::get_db_tech]
set per_um {}
foreach layer $layers {
    dict set per_um $layer [expr {[est::layer_capacitance [$tech findLayer $layer] [sta::cmd_scene]] * 1e9}]
}

set channel [open $estimate]
set estimated {}
while {[gets $channel line] >= 0} {
    if {[string match {\*C_UNIT *} $line] && $line ne "*C_UNIT 1 PF"} {
        fail "$estimate has the unit '$line', not 1 PF"
    }
    if {[string match {\*D_NET *} $line]} {
        lassign $line - name total
        dict set estimated [plain $name] [expr {$total * 1000.0}]
    }
}
close $channel

# the nets of the routed stage
set channel [open $routed_tsv]
set wanted {}
set over_detailed {}
set chosen ""
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -glob -- [lindex $fields 0] {
        "#over"    { dict set over_detailed [lindex $fields 1] [lrange $fields 2 end] }
        "#checked" { set checked_detailed [lindex $fields 1] }
        "#fit"     { set fit [lrange $fields 1 end] }
        "# *"      { set chosen [string range $line 2 end] }
        default    { dict set wanted [plain [lindex $fields 0]] $fields }
    }
}
close $channel
if {[dict size $wanted] == 0 || [dict size $over_detailed] != [llength $layers] || ![info exists fit]} {
    fail "$routed_tsv is incomplete"
}

# Walks every global segment. Wires are gcell centre to gcell centre,
# vias have one point.
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tile   [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
if {[lindex $grid_y 1] - [lindex $grid_y 0] != $tile} {
    fail "gcells of $groute_odb are not square"
}
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]

proc gcell {value origin count} {
    expr {min($count - 1, max(0, ($value - $origin) / $::tile))}
}

# gcells whose centre lies over a macro
set macro_cells {}
dict for {macro box} $macros {
    lassign $box bx0 by0 bx1 by1
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
        set centre [expr {$origin_x + $x * $tile + $tile / 2}]
        if {$centre < $bx0 || $centre > $bx1} continue
        for {set y 0} {$y < [llength $grid_y]} {incr y} {
            set middle [expr {$origin_y + $y * $tile + $tile / 2}]
            if {$middle >= $by0 && $middle <= $by1} {
                dict set macro_cells $x,$y 1
            }
        }
    }
}

set global {}
foreach layer $layers {
    dict set global $layer {segments 0 length 0 cells {} nets {}}
}
set per_net {}
set channel [open $segment_file]
set net ""
set lines 0
while {[gets $channel line] >= 0} {
    if {$line in {( )}} continue
    if {[llength $line] == 1} {
        set net [plain $line]
        continue
    }
    if {[llength $line] != 6} {
        fail "line '$line' of $segment_file not read"
    }
    incr lines
    lassign $line x0 y0 layer x1 y1 other
    if {$layer ne $other || $layer ni $layers} continue
    lassign [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] x0 y0 x1 y1
    set part 0
    dict for {macro box} $macros {
        set part [expr {$part + [inside $x0 $y0 $x1 $y1 [lrange $box 0 3]]}]
    }
    if {[dict exists $wanted $net]} {
        dict incr per_net $net,$layer [expr {$x1 - $x0 + $y1 - $y0}]
        dict incr per_net $net,$layer,over $part
    }
    if {$part == 0} continue
    dict with global $layer {
        incr segments
        incr length $part
        dict set nets $net 1
    }
    # each gcell the wire runs through
    set cx0 [gcell $x0 $origin_x [llength $grid_x]]
    set cy0 [gcell $y0 $origin_y [llength $grid_y]]
    set cx1 [gcell $x1 $origin_x [llength $grid_x]]
    set cy1 [gcell $y1 $origin_y [llength $grid_y]]
    for {set x $cx0} {$x <= $cx1} {incr x} {
        for {set y $cy0} {$y <= $cy1} {incr y} {
            if {[dict exists $macro_cells $x,$y]} {
                dict set global $layer cells $x,$y 1
            }
        }
    }
}
close $channel
if {$lines == 0} {
    fail "$segment_file holds no segment"
}

# ------------------------------------------------------------------
# Setup on the global routes at the fitted layer values
# ------------------------------------------------------------------

proc setup_slack {} {
    set scene [sta::cmd_scene]
    list [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
        [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}

# The fit replaces each layer's capacitance and keeps its resistance.
set slack_rows [list [list "flow's layer values" {*}[setup_slack]]]
foreach layer $layers value [lrange $fit 1 end-1] {
    set db_layer [$tech findLayer $layer]
    foreach scene [sta::scenes] {
        est::set_layer_rc_cmd $db_layer $scene [est::layer_resistance $db_layer $scene] [expr {$value * 1e-9}]
    }
}
estimate_parasitics -global_routing
lappend slack_rows [list "fitted layer values" {*}[setup_slack]]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report $report_dir/net_compare.rpt
set out [open $report w]
puts $out "Nets: $chosen."
puts $out "Routed design [setting ROUTE_ODB], SPEF [setting NET_SPEF], global routes $groute_odb."
puts $out ""

set identity {}
set lengths  {}
set overs    {}
set caps     {}
set number 0
dict for {name fields} $wanted {
    incr number
    lassign $fields full cell unit fanout slack delay hpwl rows extracted
    set detailed [lrange $fields 9 12]
    set detailed_over [lrange $fields 13 16]
    if {![dict exists $estimated $name]} {
        fail "net $full has no estimate on the global routes"
    }
    set routed 0
    foreach layer $layers {
        if {[dict exists $per_net $name,$layer]} {
            set routed 1
        }
    }
    if {!$routed} {
        fail "net $full has no global route in $groute_odb"
    }
    set global_total 0
    set global_over 0
    set global_by_layer {}
    foreach layer $layers {
        set value [expr {[dict exists $per_net $name,$layer] ? [um [dict get $per_net $name,$layer]] : 0.0}]
        set above [expr {[dict exists $per_net $name,$layer,over] ? [um [dict get $per_net $name,$layer,over]] : 0.0}]
        set global_total [expr {$global_total + $value}]
        set global_over [expr {$global_over + $above}]
        lappend global_by_layer [format %.1f $above]
    }
    set detailed_total [tcl::mathfunc::double [tcl::mathop::+ {*}$detailed]]
    set at_flow_rc 0.0
    foreach layer $layers value $detailed {
        set at_flow_rc [expr {$at_flow_rc + $value * [dict get $per_um $layer]}]
    }
    set estimate_ff [dict get $estimated $name]
    lappend identity [list $number $full $cell $unit $fanout $slack $delay $hpwl $rows]
    lappend lengths [list $number [format %.1f $global_total] [format %.1f $detailed_total] {*}$detailed \
        [format %.2f [expr {$global_total > 0 ? $detailed_total / $global_total : 0}]]]
    lappend overs [list $number {*}$global_by_layer {*}$detailed_over]
    lappend caps [list $number [format %.1f $estimate_ff] [format %.1f $at_flow_rc] [format %.1f $extracted] \
        [format %.2f [expr {$extracted / max($estimate_ff, 1e-3)}]] [format %.2f [expr {$extracted / max($at_flow_rc, 1e-3)}]]]
}

puts $out "Each net's driver and unit, worst slack at the driver and worst wire delay at the slow corner"
puts $out "(ns), half perimeter of its pins (um) and the macro rows between its pins are given below."
puts $out ""
table $out {# net driver unit fanout slack wire_delay half_perimeter rows_between} $identity
puts $out "The lengths of the global and detailed routes (um), the latter by layer, are compared below."
puts $out ""
table $out {# global detailed Metal2 Metal3 Metal4 Metal5 ratio} $lengths
puts $out "The length of each route that lies over a macro (um) is given below by layer."
puts $out ""
table $out {# global_M2 global_M3 global_M4 global_M5 detailed_M2 detailed_M3 detailed_M4 detailed_M5} $overs
puts $out "The wire capacitance (fF) estimated on the global routes, that of the detailed lengths at the"
puts $out "flow's layer values, and the extracted one are compared below."
puts $out ""
table $out {# global_estimate detailed_at_flow_rc extracted extracted/global extracted/detailed_at_flow_rc} $caps

# all nets over the macros
set rows {}
foreach layer $layers {
    set db_layer [$tech findLayer $layer]
    set capacity 0
    set usage 0
    dict for {cell _} $macro_cells {
        lassign [split $cell ,] x y
        incr capacity [expr {int([$grid getCapacity $db_layer $x $y])}]
        incr usage [expr {int([$grid getUsage $db_layer $x $y])}]
    }
    set cell_count [dict size $macro_cells]
    dict with global $layer {
        set global_row [list [dict size $cells] $segments [format %.1f [um $length]] [dict size $nets]]
    }
    lassign [dict get $over_detailed $layer] segments length crossing own clear nets
    lappend rows [list $layer {*}$global_row $segments $length $crossing $own $clear $nets \
        [format %.1f [expr {double($capacity) / $cell_count}]] [format %.1f [expr {double($usage) / $cell_count}]]]
}
puts $out "Over all nets, the wires over the [dict size $macros] macros ([dict size $macro_cells] gcells of [um $tile] um) are counted"
puts $out "below for each layer, global routes first."
puts $out ""
table $out {layer gcells_used global_segments global_um global_nets detailed_segments detailed_um crossing own_pins clear detailed_nets gcell_capacity gcell_usage} $rows
set rows {}
foreach layer $layers value [lrange $fit 1 end-1] {
    set flow [dict get $per_um $layer]
    lappend rows [list $layer [format %.4f $flow] $value [format %.2f [expr {$value / $flow}]]]
}
puts $out "The flow's capacitance per um is compared below with a least-squares fit of the extracted"
puts $out "capacitance to the detailed lengths of [lindex $fit 0] nets, whose constant is [lindex $fit end] fF a net."
puts $out ""
table $out {layer flow_fF/um extracted_fF/um ratio} $rows
puts $out "Setup at the slow corner on the global routes is given below for both sets of layer values."
puts $out ""
table $out {capacitance wns_ns tns_ns} $slack_rows
close $out

set channel [open $report]
puts [read $channel]
close $channel
puts "net_compare: [dict size $wanted] nets compared, report in $report"

} else {
    fail "NET_STAGE '$stage' is neither routed nor global"
}
