=====================================================================
Run r20: macro rows on the core edges and clock taps, to global route
=====================================================================

Run r13's worst setup paths cross a macro row (run record r13), and
run r15's placement still left cells of the plane 1 inner binner above
lane 0's macros, in the north margin. Run r20 takes the flow to global
route on r13's synthesis with four changes, judged there before a
whole run.

* The die grows to 2744.64 x 1829.52 um (1.5002 to 1) with the same
  core, and the north margin goes, so the outer macro rows lie along
  the core's north and south edges and no row of cells lies beyond
  them. The control pins move to the north edge over the west strip.
* The global router gets no Metal2 or Metal4 capacity over the macros
  outside a 10 um strip along their pins. A query of r15's routed DEF
  found no detailed wire there on any layer (Metal2 to Metal5 over
  macros: 0 um of 6.5 m).
* Every macro input that logic drives gets its own buffer beside the
  pin (624 of them).
* The macro clock buffers and new buffers for the port registers of
  each leaf are hung on tree taps chosen on the delays after the tree,
  and again on the global routes.

The trial ran from the working tree of commit 578b3b4 with the later
changes of 9f960d3 and 66458e4 in progress, with four threads. Its
first clock tree stage stopped in hold repair:

::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'g_lane\[0\].u_lane.occ_request$_DFF_PN0_/Q'.

The macro input buffers were dont_touch then, and a register whose only
load is such a buffer leaves the hold repair nothing to insert before.
They are no longer dont_touch, and the stages from repair on were run
again.

The table compares r20 at each stage with runs r13 and r15, both on
the earlier floorplan.

================================== ============ ========== ================
Figure                             r13          r15        r20
================================== ============ ========== ================
Global placement (s)               83           705        467
Setup WNS after the tree (ns)      -0.132       +0.138     +0.031
Hold WNS after the tree, fast (ns) +0.078       +0.046     +0.080
Global route overflow              0            0          0
Global route wire length (m)       9.39         8.48       8.22
Setup WNS on global routes (ns)    -0.022       +0.045     -0.090 (1)
Hold WNS on global routes, fast    +0.042       +0.019     +0.035
Slew, capacitance misses, routes   not listed   not listed 0, 0
Port registers from the mean (ns)  up to +0.942 not listed -0.086 to +0.011
================================== ============ ========== ================

The port register figures of r13 are after routing and extraction, and
those of r20 on the global routes, so they are not alike. r20's come
from a session that loads ``groute.odb`` with the slow corner and the
global routes' parasitics.

On the same routes the macro clock advance read 0.229 to 0.642 ns
(window 0.30 to 0.60 ns), because the macro buffers' taps were chosen
once on the routes and the new taps' own wires were routed only after.
A second choice on the routed taps follows in commit 66458e4, together
with a rule that no tap may reach its buffer across a macro row. That
version was tried only on r20's ``groute.odb`` without rerouting
(22 buffers moved), not as a stage.

Not run: detailed routing, extraction and sign-off of this layout. The
whole run r21 on commit c81a933 carries these changes, with the weak
buffers barred for the placer's own repair as well.
