# ------------------------------------------------------------------
# delay_clock.tcl    Layout copy with a port register clocked late
# ------------------------------------------------------------------

# deliberate test fault: the frame_mark pin register takes its clock
# through two delay cells placed beside it
read_db $::env(SKEW_ODB)
set block [ord::get_db_block]
set flop  [$block findInst {u_frame_timer.mark_pin$_DFF_PN0_}]
if {$flop eq "NULL"} {
    error "delay_clock: no frame_mark pin register"
}
set location [$flop getLocation]
set pin      [$flop findITerm CLK]
set net      [$pin getNet]
foreach index {1 2} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] late_clock_$index]
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$index]
    [$delay findITerm X] connect $net
}
$pin disconnect
$pin connect $net
global_connect
write_db $::env(BAD_ODB)
