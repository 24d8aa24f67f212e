=================================================
Run r08: clock tree and the first global routes
=================================================

The placed database of run r04 (commit 12df41c) was taken through the
new stages ``make cts groute``, four threads, with detailed routing
tried by hand from a congested global route.

Clock tree
----------

The tree was built for both clocks with leaves of 8 sinks, 100 um
between buffers and no non-default rule. The builder used sg13g2_buf_16
alone (3,099 buffers and 47 delay buffers). The twelve macros were taken
off ``clk`` before the tree and each hung on its own buf_4 from an
earlier tree net afterwards. Insertion delay and skew at the registers,
from ``build/longbill_tf/cts_tree.rpt``:

::

    clock     corner   sinks     min_ns    mean_ns     max_ns    skew_ns
    clk       slow     12442      2.592      2.998      3.299      0.707
    clk       fast     12442      1.160      1.387      1.616      0.457
    ring_clk  slow       814      2.024      2.355      2.663      0.639
    ring_clk  fast       814      0.921      1.086      1.350      0.429

The macro clock pins lead the registers' mean arrival by 0.44 to
0.72 ns at the slow corner (0.15 to 0.27 ns at the fast corner). All
but ``g_lane[1].u_lane.mem_p1_even`` (0.72 ns) fall inside the 0.3 to
0.6 ns window. None of the 512 spare flip-flops is left on the root net.

The first pass stopped on the slew of ``scan_en`` (132 ns at 13,000
scan flip-flops). Both SDCs put ``scan_en`` and ``test_mode`` under case
analysis, so neither placement nor the tree's repair buffered them. The
stage now lifts their case analysis for the electrical repair, which
added 2,351 buffers. The same fault is in the placed database of r04.

Repair after the tree resized 69 cells on the worst setup paths and
added 1,025 hold buffers (hold margin 0.08 ns):

::

    corner check      wns_ns       tns_ns
    slow   setup      -2.703     -193.899
    slow   hold        0.120        0.000
    fast   setup       2.277        0.000
    fast   hold        0.072        0.000

Three read-address pins (``B_ADDR``) remain up to 0.06 ns over the
macro's 0.6 ns slew limit.

Global routing
--------------

Global routing does not converge. The macros block Metal1 to Metal4
and Metal5 runs horizontally, so a vertical wire can cross a lane band
only in the 92 um channels on either side of the macro rows and the
40 um gap between them, 224 um of the 1630 um centre. About 590 nets
cross the bands, most of them repair and clock buffer nets.

============================================ ========== ===================
Global route setting                         Overflow   Result
============================================ ========== ===================
Metal2 0.65, Metal3 0.5, above 0.15          not known  stopped after 26 of 50 extra iterations (9 min)
Metal2 0.3, Metal3 0.3, above 0.15           2,837      GRT-0116 after 50 extra iterations (34 min)
Metal2 0.3, Metal3 0.3, 2 iterations         15,606     congestion allowed
============================================ ========== ===================

With congestion allowed, Metal4 carried 11,771 of the 15,606 overflows,
almost all where the capacity is zero over the macros. The stage keeps
the stop on overflow, so ``make groute`` fails on this floorplan.

Detailed routing from the congested global route
------------------------------------------------

To try the later stages, ``flow/route.tcl`` was run by hand on the
route with 15,606 overflows, eight threads, stopped after the second
iteration and without the antenna rounds. Pin access and the first
iteration took 32 minutes and left 100,511 violations, 30,818 of them
shorts on Metal4:

::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        2      0   7619      0    118      0   9120      0   3735
    Short                0    111  14040    548   4227    471  30818    889   3847

A routed database of this kind can be streamed but not signed off.

Next
----

The floorplan must give the bands vertical room. Either the macro rows
leave wider channels (the centre is 1630 um wide and the rows take
1446 um of it), or signals may use TopMetal1 between the supply straps,
which the specification and the sign-off limits (``top_layer``) now
forbid. Fewer wires across the bands would help too: the clock tree
and the buffer trees of ``scan_en`` and the resets cross every band.
