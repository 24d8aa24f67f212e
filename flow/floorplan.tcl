# ------------------------------------------------------------------
# floorplan.tcl    Outline, lane macros, pins and scan cells
# ------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
source [file dirname [info script]]/corners.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef

read_verilog $out_dir/synth.v
link_design longbill_tf
read_sdc $::env(SDC_FILE)

# ABC buffers go before the floorplan, and placement repairs what the
# nets need once the wires are known.
remove_buffers

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Core 2710 x 1807 um in whole sites (0.48 um) and rows (3.78 um).
# The scan-inserted netlist (1.39 mm2) and the twelve macros
# (1.155 mm2) fill 52% of it. The ring of 36 sites on the west and
# east and three rows on the north and south holds the pins and makes
# the die 1.5 to 1.
set site_width  0.48
set row_height  3.78
set core_width  [expr {round(2710.0 / $site_width) * $site_width}]
set core_height [expr {floor(1807.0 / $row_height) * $row_height}]
set core_x      [expr {36 * $site_width}]
set core_y      [expr {3 * $row_height}]
set die_width   [expr {$core_width + 2 * $core_x}]
set die_height  [expr {$core_height + 2 * $core_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# ------------------------------------------------------------------
# Lane macros
# ------------------------------------------------------------------

# Each lane band holds its plane 1 macros on top (R0, pins down), the
# lane channel, and its plane 2 macros below (MX, pins up). Bands are
# stacked from lane 0 at the core's north edge to lane 2 at its south
# edge and meet back to back, where the macros have no pins. No row
# lies beyond the outer macro rows, so no cell can sit on the far side
# of a row from its unit (run r13 had binner cells above lane 0).
set west_strip   660.0
set east_strip   420.0
set band_gap      40.0
set macro_gap     40.0
set halo          20.0

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]
set core_base  [expr {double([$core yMin]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    error "expected 12 lane macros, found [llength $macros]"
}

set master       [[lindex $macros 0] getMaster]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set band_pitch   [expr {($core_top - $core_base) / 3.0}]
set row_span     [expr {2 * $macro_width + $macro_gap}]
set centre_left  [expr {$core_left + $west_strip}]
set centre_span  [expr {$core_right - $east_strip - $centre_left}]
if {$row_span > $centre_span} {
    error "macro row of $row_span um does not fit the centre ($centre_span um)"
}
set row_left [expr {$centre_left + ($centre_span - $row_span) / 2.0}]

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_lane\\?\[(\d)\\?\]\.u_lane\.mem_p([12])_(even|odd)} $name -> lane plane parity]} {
        error "macro $name is no lane memory"
    }
    set band_top [expr {$core_top - $lane * $band_pitch}]
    if {$plane == 1} {
        set orient R0
        set y [expr {$band_top - $band_gap / 2.0 - $macro_height}]
    } else {
        set orient MX
        set y [expr {$band_top - $band_pitch + $band_gap / 2.0}]
    }
    set x [expr {$parity eq "even" ? $row_left : $row_left + $macro_width + $macro_gap}]
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_base + round(($y - $core_base) / $row_height) * $row_height}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-36s %-2s %9.2f %9.2f" $name $orient $x $y]
}

# No rows under the macros or within their halo. A halo of half the
# 40 um gaps leaves the gaps between back-to-back macros and between
# the two macros of a row free of cells. A cell there can reach its
# nets only along the gap or over a macro, which blocks Metal2 to
# Metal4, and the global routes of the r04 placement overflowed most
# around those gaps.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# links on the west from plane 0 at the north to plane 3 at the south,
# with frame_mark between planes 1 and 2
set die_top    [expr {double([[$block getDieArea] yMax]) / $dbu}]
set quarter    [expr {$die_top / 4.0}]
set middle     [expr {$die_top / 2.0}]
set mark_space 20.0
for {set plane 0} {$plane < 4} {incr plane} {
    set high [expr {$die_top - $plane * $quarter}]
    set low  [expr {$high - $quarter}]
    if {$plane == 1} { set low  [expr {$middle + $mark_space}] }
    if {$plane == 2} { set high [expr {$middle - $mark_space}] }
    set_io_pin_constraint -region left:$low-$high -group -order -pin_names [get_ports \
        [list link${plane}_valid link${plane}_eof link${plane}_ready link${plane}_data*]]
}
set_io_pin_constraint -region left:[expr {$middle - 5}]-[expr {$middle + 5}] -pin_names [get_ports frame_mark]

# Tracks on the east level with the output buffer. Controls on the
# north edge of the west strip, because the rest of the north edge
# lies over lane 0's macros.
set_io_pin_constraint -region right:[expr {$middle - 200}]-[expr {$middle + 200}] -group -order -pin_names [get_ports {track_valid track_data*}]
set north_left  [expr {$core_left + 20}]
set north_right [expr {$core_left + $west_strip - 20}]
set_io_pin_constraint -region top:$north_left-$north_right -group -order -pin_names [get_ports \
    {clk rst_n test_mode scan_en scan_in* scan_out* ring_clk ring_rst_n ring_si ring_so ring_shift ring_capture ring_update}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20

# ------------------------------------------------------------------
# Scan cells
# ------------------------------------------------------------------

# Swap every flop for its scan version now, because scan_replace
# crashes on this kit once the power grid is built.
scan_replace

write_db $out_dir/floorplan.odb
write_verilog $out_dir/floorplan.v
