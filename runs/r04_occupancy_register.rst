=========================================
Run r04: occupancy answer in the binners
=========================================

Run r03's worst paths were the lanes' occupancy lookups, a
combinational request from the lane band to the inner binner in the west
strip and back in one cycle. Commit 49eece4 moved the register that
holds the answer from the lane into the inner binner, so the answer has
a cycle of its own to return. The bench and the mutation check pass on
it. ``make place timing`` on the same settings as r03:

::

    corner check      wns_ns       tns_ns
    slow   setup      -2.900     -170.950
    fast   hold       -0.174       -7.383
    -2.90 clk g_lane[1].u_lane.g_window[0].u_window.bin[5]$_DFFE_PP_ u_inner1.occ_bits[5]$_DFFE_PP_
    stage         wns_ns  reserve
    compare        1.455     kept
    decision       0.046    short

The change did not help. The request half alone misses by 2.9 ns: the
lane still forms the odd and even bin from its window register through
about six gates, the request then crosses about 1 mm on a chain of six
buffers (2.1 ns), and the 384-way select in the binner takes another
3.4 ns. The return path, now a cycle of its own, is no longer on the
list.

================================ ============ ============
Figure                           r03          r04
================================ ============ ============
Setup WNS, slow (ns)             -2.867       -2.900
Setup TNS, slow (ns)             -159.7       -171.0
Hold WNS, fast (ns)              -0.171       -0.174
Arbiter compare stage (ns)       2.330        1.455
Arbiter decision stage (ns)      0.129        0.046
================================ ============ ============

The arbiter figures moved with placement alone, since its RTL did not
change, so the decision stage's reserve needs a change of its own.

The next step is to register the request as well: the lane presents
registered bins one edge earlier (its slot 0 window is known in the
cycle before), and the binner splits the select over the two cycles.
The target of -0.35 ns at placement is not met.
