# ------------------------------------------------------------------
# place.tcl    Global placement, spare cells and scan chains
# ------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
set threads $::env(THREADS)
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/fences.tcl
read_db $out_dir/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set_thread_count $threads
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Unit fences
# ------------------------------------------------------------------

# Every unit is held in its own region, so that no net of one unit has
# cells on both sides of a macro row (runs r13 and r15). The placer and
# the legalizer of this OpenROAD treat inclusive regions as exclusive.
if {$::env(FENCES)} {
    fence_create $block EXCLUSIVE
}

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# The target density leaves room above the free area's own utilization
# for the repair buffers, the spares and the clock tree. A fence that is
# fuller than that is spread evenly over its rows (GPL-0302).
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set density [expr {min(0.92, $cell_area / $row_area + 0.20)}]
puts [format "cell area %.0f um2, row area %.0f um2, target density %.2f" $cell_area $row_area $density]

# Timing-driven and routability-driven modes cost about ten minutes and
# took the extracted setup misses from 1,082 endpoints to 153 (run r15).
# The timing-driven mode keeps the buffers of its last repair. The
# weakest buffer-like cells are barred for it as for the repair stage,
# because its sg13g2_buf_1 trees drove up to 366 fF at 2.3 ns of slew
# after routing in r15 (the core reset to the plane 1 inner binner,
# which missed recovery by 0.101 ns).
#
# With fences, the placer's own repair is not kept. The buffers that it
# adds join no group, and with every row fenced they had no room: the
# wire length tripled. repair.tcl adds them instead, where they join
# their fences. The rebuffering also stopped with RSZ-2008 (wire step
# options empty) on core_reset_n, which reaches every fence, so both
# reset nets are kept out of it and left to repair.tcl.
#
# Its repair took sg13g2_buf_8 for 7,110 of the fanout trees' buffers
# (0.168 mm2 in trial T1 of run record r39), where the fanout limit of
# 8 sets the load and sg13g2_buf_2 is enough, so the two largest
# buffers are barred as well and sg13g2_buf_2 is allowed. Setup repair
# sizes up the ones on slow paths.
set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
set strong_buffers [get_lib_cells {sg13g2_buf_8 sg13g2_buf_16}]
set_dont_use $weak_buffers
set_dont_use $strong_buffers
set placer_options {}
set reset_nets [get_nets {core_reset_n ring_reset_n}]
if {$::env(FENCES)} {
    set placer_options {-keep_resize_below_overflow 0}
    set_dont_touch $reset_nets
}
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven -routability_driven {*}$placer_options
unset_dont_touch $reset_nets
unset_dont_use $weak_buffers
unset_dont_use $strong_buffers

# ------------------------------------------------------------------
# Ties, spare cells and scan chains
# ------------------------------------------------------------------

# one tie cell for each load, next to it, shared after legalization
# (ties.tcl)
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan.tcl

fence_report $block $out_dir/fences_place.rpt
write_db $out_dir/place_global.odb
