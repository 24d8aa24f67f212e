# ------------------------------------------------------------------
# break_floorplan.tcl    Floorplan copy grown past its utilization
# ------------------------------------------------------------------

# deliberate test fault: 10,000 unplaced sg13g2_buf_16 cells are added,
# which lifts the floorplan figure above 55%
read_db $::env(FLOORPLAN_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < 10000} {incr index} {
    odb::dbInst_create $block $master extra_buffer_$index
}
write_db $::env(BAD_ODB)
