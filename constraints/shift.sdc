# ------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints, longbill_tf
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# setup 3% of the period, hold 50 ps
set_clock_uncertainty -setup 1.20 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ring_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# resets come straight from rst_n and ring_rst_n, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

# same neighbours as in function mode
set inputs [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

# A quarter of the shift period is left to the tester on each side of
# the chain pins. The functional pins keep their function mode budgets.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_clock -min  0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min  0.0 $core_scan_outputs

set link_inputs [get_ports {link*_valid link*_data[*] link*_eof frame_mark}]
set_input_delay {*}$core_clock -max 3.8 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs

set core_outputs [get_ports {link*_ready track_valid track_data[*]}]
set_output_delay {*}$core_clock -max 3.2 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# ------------------------------------------------------------------
# Ring clock interfaces
# ------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

# chain 8 holds the ring registers
set_input_delay  {*}$ring_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_clock -min  0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min  0.0 [get_ports {scan_out[8]}]

set ring_inputs [get_ports {ring_si ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_clock -max 22.5 $ring_inputs
set_input_delay {*}$ring_clock -min  0.0 $ring_inputs

set_output_delay {*}$ring_clock -max 22.5 [get_ports ring_so]
set_output_delay {*}$ring_clock -min  0.0 [get_ports ring_so]

# ------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------

# With the bypass on, each reset pin reaches the reset of every flop in
# its domain. The tester holds it still during a shift, so it is bounded
# to one shift period and has no hold check.
set resets [get_ports {rst_n ring_rst_n}]
# reset through the test bypass
set_max_delay 40.0 -ignore_clock_latency -from $resets
# reset through the test bypass, no hold
set_false_path -hold -from $resets

# The tester starts both clocks from its own sources, so the two
# domains stay unrelated in shift mode too. Chain 8 keeps to the ring
# domain, and only the functional crossings are left between them.
# core to ring
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# core to ring, no hold
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring to core, no hold
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
