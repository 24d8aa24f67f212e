# ------------------------------------------------------------------
# revb_spef.tcl    Slow-corner SPEF of a trial database
# ------------------------------------------------------------------

# openroad -no_init -exit eco/revb_spef.tcl, with SPEF_ODB and SPEF_OUT
# set. The extraction is that of the flow's views at the slow corner.

foreach name {SPEF_ODB SPEF_OUT} {
    if {![info exists ::env($name)]} {
        error "revb_spef: FAIL $name is not set"
    }
}
if {![file readable $::env(SPEF_ODB)]} {
    error "revb_spef: FAIL can't read $::env(SPEF_ODB)"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set c_scale  1.12

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram_lib}_slow_1p08V_125C.lib
read_db $::env(SPEF_ODB)

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_OUT).nominal

# nominal rules, scaled by the slow corner's capacitance spread
set source [open $::env(SPEF_OUT).nominal]
set target [open $::env(SPEF_OUT) w]
set scaled 0
while {[gets $source line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $c_scale PF"
        incr scaled
    }
    puts $target $line
}
close $source
close $target
file delete $::env(SPEF_OUT).nominal
if {$scaled != 1} {
    error "revb_spef: FAIL the nominal SPEF has no capacitance unit of 1 PF"
}
