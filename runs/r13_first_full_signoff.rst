======================================
Run r13: first whole sign-off run
======================================

Run r13 is ``make signoff THREADS=4 ROUTE_THREADS=8`` on a clean
checkout of commit bb6c1ba, with ``build/`` empty: every stage from
synthesis to GDS and the views, then the whole sign-off run with
``--record``, then every own check and its bad-input test. The RTL is
that of commit 7cd3d7d, so synthesis gave the same 73,534 logic cells.

The run took 4 h 35 min (06:40 to 11:15 by the machine's clock) and
ended with make's error, because the sign-off run and the clock-skew
check failed. Every bad-input test caught its fault.

Three earlier starts of this run were stopped or failed, and each one
changed the flow before the next. The first was stopped in synthesis,
to put back the hold repair on the global routes, which the trials of
run r12 had shown to end in 13 minutes. The second was stopped in the
repair stage, because a false path from the scan inputs in the function
constraints left the first scan pin of each chain unconstrained. The
third stopped at global routing on a stray line in ``flow/groute.tcl``.

Stages
======

The following table gives each stage's time and result.

============ ======== ==================================================
Stage        Time (s) Result
============ ======== ==================================================
synth        116      73,534 logic cells, 13,230 flip-flops
place        83       global placement, spares, scan
repair       392      233 port buffers, 11,452 repair buffers
cts          322      ``clk`` spread 1.058 ns at slow, macro advance
                      0.30 to 0.55 ns, 58 far-sink buffers, 1,687 hold
                      cells; setup -0.132 ns, hold +0.078 ns at fast
groute       998      0 overflow; 112 buffers for 51 slew and 68
                      capacitance misses, 68 hold cells; setup -0.022
                      ns, hold +0.041 ns at slow, +0.042 ns at fast
route        3372     0 router violations, 0 antenna violations
final, gds   47       GDS with 12 macros
views        274      LEF, Liberty of both corners, SPEF, netlist, SDC
============ ======== ==================================================

The views of this run were extracted with the kit's magic rules and are
pessimistic (run r14). The view stage has been changed since.

Sign-off
========

The sign-off run took about two hours at four cores, most of it in
the DRC deck. It ends ``SIGNOFF FAIL``, because the pending rows for
DRC and the record no longer had anything under them, and would
otherwise end ``SIGNOFF OPEN``. The lock check is not applicable here,
because the run was made in a checkout with no locked limits beside it;
the limits file is the locked one.

::

    FAIL  drc          3 of 4 items passed, 7514 s
            fail pending/*: nothing fails under the pending row longbill_tf:drc: remove the row
    SIGNOFF FAIL longbill_tf (not signed off): 23 passed; failed: drc, record; open:
    parasitics, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The following table gives every check's result.

=========================== ======== ============================================
Check                       Result   Figure
=========================== ======== ============================================
design, size, structure     pass     73,528 cells counted (limit 99,000)
bench, coverage, mutants    pass     128, 4 and 176 cycles; 100% lines, branches
gatesim, equiv, rtl         pass     13,224 registers proved equal
crossings                   pass
placement, macros, grid     pass
routing, antenna            pass     0 opens, shorts, rule or antenna markers
lvs                         pass     0 opens, 0 shorts
drc                         pass     862 rules, no marker (rows to remove)
corners, sdc, constrained,  pass
exceptions
power, ir                   pass     170.3 mW; 0.21% on VDD, 0.16% on VSS
parasitics                  open     2 spare tie nets split by the extraction
electrical                  open     168 slew, 96 capacitance misses at slow
slack                       open     setup -3.635 ns (1,082 endpoints), hold
                                     -0.213 ns at fast (201 endpoints)
clocks                      open     port-register skew 1.029 ns, clock-pin
                                     slew 277 ps on 2 pins
record                      pass     16 figures written (row to remove)
=========================== ======== ============================================

The project's own checks on the same layout give the figures below.

=========================== ======== ============================================
Check                       Result   Figure
=========================== ======== ============================================
scan-shift                  pass     9 of 9 chains, 13,770 flops
reset-x                     pass     no unknown output, synthesized and final
spares                      pass     3.28% of routed cells, 46 of 46 sites
utilization                 pass     51.87% at the floorplan, 63.01% routed
tm2                         pass     no TopMetal2 shape
arbiter-reserve             pass     decision 0.693 ns, compare 3.000 ns
clock-skew                  fail     four macros at -0.128 to 0.059 ns of
                                     advance; port registers up to 0.942 ns
                                     from the mean
=========================== ======== ============================================

The macro buffers were tapped for 0.30 to 0.55 ns of advance after the
tree on placement parasitics. Their taps lie 142 to 735 um away, and
once routed four of them arrived 0.3 to 0.5 ns later than estimated.
Distance alone does not explain it, since the worst (lane 2's plane 1
odd macro, -0.128 ns) is the nearest to its tap. The cause is not yet
found.

Cause of the setup miss
=======================

The global routes promised setup within 0.022 ns, and the extracted
layout missed by 3.635 ns. The worst paths and slews lie on nets that
cross a macro row. The placer put connected cells of one unit on both
sides of lane 0's plane 1 macros, which block the routing layers below
Metal5. Net ``_25757_`` of the inner binner for plane 1 joins a nand3
in the north margin (1051, 1758 um) to one in lane 0's channel (1150,
1512 um), 343 um apart. Its routed wire runs west along Metal5 to the
west strip, down Metal4 there and back east, about 1,450 um.

::

    - _25757_ ( u_inner1.cell8136 A ) ( u_inner1.cell8112 Y ) + USE SIGNAL
      NEW Metal5 ( 996960 1760220 ) ( 1051200 * )
      NEW Metal4 ( 519840 1641780 ) ( * 1758540 )
      NEW Metal5 ( 745440 1524180 ) ( 1151520 * )

The following table compares its wire capacitance at each stage.

=========================== ==============
Parasitics                  Wire (fF)
=========================== ==============
Placement estimate          59.6
Global route                143.4
Extracted (sign-off, slow)  331.7
=========================== ==============

Repair on the global routes saw only part of the detour, so the nand3
was left to drive it, at 4.5 ns of slew. The fix belongs in placement,
which must keep such pairs on one side of a macro row, and a repair
after routing for what is left. Placement with timing-driven and
routability-driven modes took the missed endpoints from 1,082 to 153
(run r15) and is now in the flow.
