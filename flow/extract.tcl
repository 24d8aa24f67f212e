# ------------------------------------------------------------------
# extract.tcl    Corner parasitics of a routed database
# ------------------------------------------------------------------

set odb_file   $::env(EXTRACT_ODB)
set spef_stem  $::env(EXTRACT_SPEF)
set rules      $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

read_db $odb_file

# The route stage sources the platform's setRC.tcl, which leaves 2 ohm
# on Via1 to Via4 in the database. The cuts get the technology LEF's
# resistances back, as the sign-off extraction sets them.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The pattern rules are nominal. Each corner scales the capacitance
# unit by the rules' spread of 12%, so one extraction serves both.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $spef_stem.nominal.spef

foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $spef_stem.nominal.spef]
    set target [open $spef_stem.$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT $scale PF"
            incr scaled
        }
        puts $target $line
    }
    close $source
    close $target
    if {$scaled != 1} {
        error "extract: $spef_stem.nominal.spef has no capacitance unit of 1 PF to scale"
    }
}
file delete $spef_stem.nominal.spef
