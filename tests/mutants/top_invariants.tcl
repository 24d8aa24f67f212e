# ------------------------------------------------------------------
# top_invariants.tcl    Whole design with the issue-order checkers
# ------------------------------------------------------------------

yosys -import

set files $::env(PREP_FILES)
set out   $::env(PREP_OUT)
set macro_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

foreach path [concat $files [list $macro_lib]] {
    if {![file exists $path]} {
        error "top_invariants: $path is missing"
    }
}

read_liberty -lib $macro_lib
read_slang --top longbill_tf {*}$files

# the checkers bound in by top_invariants.sv stay, the RTL's own go
select -assert-count 2 c:u_invariants.*
chformal -remove c:* c:u_invariants.* %d
yosys proc

# Cut points: the issuer's pending, each lane's found and each fit unit's
# chi_pass become free inputs. The checked properties hold for every
# value of them, so the cut widens the proof and shrinks the model.
select -assert-count 1 w:u_issuer.pending
select -assert-count 3 w:g_lane*.u_lane.found
select -assert-count 3 w:g_lane*.u_fit.chi_pass
cutpoint w:u_issuer.pending w:g_lane*.u_lane.found w:g_lane*.u_fit.chi_pass
cutpoint -blackbox
opt_clean

write_rtlil $out.il
