# ------------------------------------------------------------------
# prep.tcl    Miter modules with the macro pins as ports
# ------------------------------------------------------------------

yosys -import

set tops  $::env(PREP_TOPS)
set files $::env(PREP_FILES)
set out   $::env(PREP_OUT)
set macro_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

foreach path [concat $files [list $macro_lib]] {
    if {![file exists $path]} {
        error "prep: $path is missing"
    }
}

read_liberty -lib $macro_lib
set top_args {}
foreach top $tops {
    lappend top_args --top $top
}
read_slang {*}$top_args {*}$files


# The RTL's own assertions are left out. The one that a proof relies
# on is assumed by the miter and proved in top_invariants.
chformal -remove
yosys proc
opt_clean

# Each macro is cut out: its inputs become outputs of the module, to be
# compared, and its outputs inputs, which the miter feeds to both copies.
expose -evert t:RM_IHPSG13_*
select -assert-none t:RM_IHPSG13_*

write_rtlil $out.il
write_json $out.json
