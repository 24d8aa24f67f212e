# ------------------------------------------------------------------
# rc.tcl    Layer capacitance fitted to the sign-off extraction
# ------------------------------------------------------------------

# The platform's Metal5 capacitance is 0.086 fF/um, while the sign-off
# extraction gives 0.220 fF/um at the slow corner, fitted over every net
# of runs r13 and r15 (run record r18). Metal2 to Metal4 agree within
# 6%. The slow figures are the fit, and the fast ones scale them by
# 0.88 / 1.12, as the sign-off scales its corners' capacitance.
set layer_capacitance {
    Metal2 1.69121E-04
    Metal3 1.82832E-04
    Metal4 1.66454E-04
    Metal5 2.20200E-04
}
set layer_resistance {
    Metal2 2.53519E-03
    Metal3 1.54329E-03
    Metal4 6.31424E-04
    Metal5 6.84051E-04
}
foreach {layer capacitance} $layer_capacitance {
    set resistance [dict get $layer_resistance $layer]
    set_layer_rc -layer $layer -corner slow -resistance $resistance -capacitance $capacitance
    set_layer_rc -layer $layer -corner fast -resistance $resistance \
        -capacitance [expr {$capacitance * 0.88 / 1.12}]
}
