# ------------------------------------------------------------------
# break_placed.tcl    Placed design with two planted floorplan faults
# ------------------------------------------------------------------

# deliberate test faults: one plane 1 macro turned to MX and the clk
# pin moved to the south edge
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set flipped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {*mem_p1_even*} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
        set flipped 1
        break
    }
}
if {!$flipped} {
    error "break_placed: no plane 1 macro found"
}

set pin [$block findBTerm clk]
set bpin [lindex [$pin getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {[[$block getDieArea] xMax] / 2}]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height

write_db $::env(BAD_ODB)
