# ------------------------------------------------------------------
# func.sdc    Functional mode constraints, longbill_tf
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period  7.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# setup 3% of each period, hold 50 ps
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.50 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# scan shift is off, so the scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use, not their test bypass
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

# The neighbouring logic sends every input from a register through a
# port buffer, taken as sg13g2_buf_4. Each output drives about 35 um of
# wire (6 fF) into a buffer and a pin register of the receiver (4.8 fF).
set inputs [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set link_inputs [get_ports {link*_valid link*_data[*] link*_eof}]
set_input_delay {*}$core_clock -max 2.8 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs

set link_outputs [get_ports link*_ready]
set_output_delay {*}$core_clock -max 2.8 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

set_input_delay {*}$core_clock -max 3.8 [get_ports frame_mark]
set_input_delay {*}$core_clock -min 0.0 [get_ports frame_mark]

set track_outputs [get_ports {track_valid track_data[*]}]
set_output_delay {*}$core_clock -max 3.2 $track_outputs
set_output_delay {*}$core_clock -min 0.0 $track_outputs

# Scan chains 0 to 7 are on the core clock. Their pins carry the links'
# budgets, and the paths to scan_out are false in this mode (below).
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 2.8 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2.8 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# ------------------------------------------------------------------
# Ring clock interfaces
# ------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_si ring_shift ring_capture ring_update scan_in[8]}]
set_input_delay {*}$ring_clock -max 22.5 $ring_inputs
set_input_delay {*}$ring_clock -min  0.0 $ring_inputs

set ring_outputs [get_ports {ring_so scan_out[8]}]
set_output_delay {*}$ring_clock -max 22.5 $ring_outputs
set_output_delay {*}$ring_clock -min  0.0 $ring_outputs

# ------------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------------

# Scan data moves only in shift mode, which times these pins. Here
# scan_out shows the last flip-flop of each chain, and nothing outside
# samples it. The scan inputs keep their budget, since a false path
# from them would leave the first scan pin of each chain unconstrained.
# scan outputs, sampled in shift mode only
set_false_path -to [get_ports scan_out*]

# ------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------

# Both resets are asserted asynchronously and released through their
# reset_sync, so the wire to the synchronizer is bounded to one core
# period and has no hold check.
set resets [get_ports {rst_n ring_rst_n}]
# reset release, retimed in reset_sync
set_max_delay 7.0 -ignore_clock_latency -from $resets
# reset release, no hold against either clock
set_false_path -hold -from $resets

# The cut and counter transfers cross through sync_2ff with a
# four-phase handshake, and the data is held while the request is up.
# One core period lets the held data settle before the synchronized
# request can load it.
# core to ring, counter snapshot and acknowledge
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# core to ring, held data needs no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core, cut transfer and request
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring to core, held data needs no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
