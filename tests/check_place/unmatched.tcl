# ------------------------------------------------------------------
# unmatched.tcl    Bad input: a constraint that names no port
# ------------------------------------------------------------------

# Writes a copy of the functional SDC with one extra input delay on a
# port that does not exist. check_place.tcl must reject it.
set channel [open constraints/func.sdc]
set text [read $channel]
close $channel
set channel [open $::env(BAD_SDC) w]
puts $channel $text
puts $channel "set_input_delay 1.0 -clock clk \[get_ports link9_valid\]"
close $channel
