# ------------------------------------------------------------------
# take_name.tcl    Revision A database with a flag net name taken
# ------------------------------------------------------------------

read_db $::env(NAME_IN)
odb::dbNet_create [ord::get_db_block] {u_ring.cut_hold\[64\]}
write_db $::env(NAME_OUT)
