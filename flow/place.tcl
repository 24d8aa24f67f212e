# ------------------------------------------------------------------
# place.tcl    Global placement, spare cells and scan chains
# ------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
set threads $::env(THREADS)
source [file dirname [info script]]/corners.tcl
read_db $out_dir/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set_thread_count $threads
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# The target density leaves room above the free area's own utilization
# for the repair buffers, the spares and the clock tree.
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
set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
set_dont_use $weak_buffers
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven -routability_driven
unset_dont_use $weak_buffers

# ------------------------------------------------------------------
# Ties, spare cells and scan chains
# ------------------------------------------------------------------

# one tie cell for each load, next to it
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan.tcl

write_db $out_dir/place_global.odb
