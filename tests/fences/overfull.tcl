# ------------------------------------------------------------------
# overfull.tcl    Fences with two binners counted to the east strip
# ------------------------------------------------------------------

source flow/corners.tcl
source flow/fences.tcl
read_db $::env(PDN_ODB)

# The outer and plane 1 inner binners join the fit units, arbiter and
# output buffer, which leaves the east fence about 88% full.
rename fence_of fence_of_design
proc fence_of {name} {
    if {[regexp {^(u_outer|u_inner1)[./]} [string map {\\ {}} $name]]} {
        return east
    }
    return [fence_of_design $name]
}

fence_create [ord::get_db_block] EXCLUSIVE
