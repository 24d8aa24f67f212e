# ------------------------------------------------------------------
# repair.tcl    Electrical and setup repair, legal placement
# ------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
set threads $::env(THREADS)
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/fences.tcl
read_db $out_dir/place_global.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The function mode holds scan_en and test_mode by case analysis, and
# repair skips a constant net, which left the 12,700 scan enable pins on
# one unbuffered net. Freed here, both get their buffer trees.
unset_case_analysis [get_ports {scan_en test_mode}]

set_thread_count $threads
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# ------------------------------------------------------------------
# Electrical repair and legal placement
# ------------------------------------------------------------------

# The fanout limit of 8 turns every wide enable and the reset into
# buffer trees across the die. Left free, repair takes the weakest
# buffer-like cell (buf_1, or a delay cell), which gave trees of about
# 1 ns a level, so those are barred while the trees are built.
# Every port that switches gets a buffer of its own, so that no pin
# register or gate sees the outside wire directly.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Every macro input that logic drives gets a buffer of its own beside
# the pin, so that no long wire reaches the macro (run r13 had A_ADDR
# at 0.515 ns against the macro's own 0.476 ns limit at typical). The
# buffers are not made dont_touch, because hold repair then stops
# (RSZ-3009) on a register whose only load is such a buffer.
set block        [ord::get_db_block]
set macro_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name macro_input_$macro_inputs -net_name macro_input_net_$macro_inputs
        incr macro_inputs
    }
}
puts "repair: $macro_inputs macro input buffers"

set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
set_dont_use $weak_buffers
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Setup repair of the worst paths before the tree. The spare cells are
# dont_touch and stay as placed.
repair_timing -setup -setup_margin 0.1 -repair_tns 0 -max_passes 20

# The arbiter's decision stage keeps 0.5 ns of setup slack for revision
# B's close-pair rule (specification, section 8). Its endpoints are
# repaired once more against a limit 0.7 ns inside the period, which is
# taken off again, as after the tree.
set decision_pins [get_pins -of_objects [get_cells {u_arbiter.entry_* u_arbiter.closed_* u_arbiter.last_write*}] \
    -filter "direction == input && name == D"]
set_max_delay 6.3 -to $decision_pins
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 10
unset_path_exceptions -to $decision_pins
unset_dont_use $weak_buffers

set block [ord::get_db_block]
fence_join $block
detailed_placement

# ------------------------------------------------------------------
# Shared ties
# ------------------------------------------------------------------

# once every load sits in its row
source [file dirname [info script]]/ties.tcl

fence_report $block $out_dir/fences_repair.rpt
check_placement -verbose

# the spare gates were connected before they became dont_touch
suppress_message ODB 383
global_connect

write_db $out_dir/place.odb
write_verilog $out_dir/place.v
