==========================
Run r19: unit fences
==========================

The extracted setup misses of runs r13 and r15 lie on nets of one unit
whose cells the placer had put on both sides of a macro row. Run r19
holds every unit in a placement region of its own and judges the result
at global route, against a run of the same flow without the regions.

Both runs start from the synthesis of run r13 (same stamp) and were
made with the flow of commit 18d28d9, whose fence changes do nothing
with ``FENCES=0``:

::

    make groute OUT=build/longbill_tf THREADS=2 FENCES=1
    make groute OUT=build/base        THREADS=2 FENCES=0

The two ran side by side on a shared machine. The fenced run's repair,
tree and global-route stages were run again, from the same placement,
as the faults below were mended, and its last global-route stage ran
with four threads. ``make fences-bad`` passed.

Fences
======

Six exclusive regions cover every row of the core. The front end
(links, binners, seed issuer, frame timer, core reset) and the ring
share the west strip, widened to the rows beside the macro row ends.
The ring takes the strip's north end, in the share of its height that
the ring's cells have of the strip's cells. Each lane fills its channel
across the centre. The fit units, arbiter and output buffer share the
east strip, where no macro row can split a unit. The 94 top-level gates
of the netlist join the fence that most of their nets reach. Cells
created later join the fence that holds them, or the nearest one,
before each legalization (``fence_join`` in ``flow/fences.tcl``).

The table gives each fence on the global routes (``fences_groute.rpt``).

====== ==================================== =========== =========== =====
Fence  Box (um)                             Rows (um2)  Cells (um2) Fill
====== ==================================== =========== =========== =====
front  17.28, 11.34 to 749.28, 1542.24      1,120,619   859,351     0.767
ring   17.28, 1542.24 to 749.28, 1818.18    201,988     152,805     0.757
lane0  749.28, 1394.82 to 2235.36, 1636.74  359,512     124,332     0.346
lane1  749.28, 793.80 to 2235.36, 1035.72   359,512     129,965     0.362
lane2  749.28, 189.00 to 2235.36, 434.70    365,130     126,026     0.345
east   2235.36, 11.34 to 2727.36, 1818.18   888,965     496,082     0.558
====== ==================================== =========== =========== =====

Before placement the front end and ring fill 0.58 of their rows and
the east strip 0.43, and sizing stops at a fill of 0.80. The front end
holds about half of the logic in a third of the rows, so it ends as
the fullest fence, and the placer spread it evenly at 0.82 with its
padding (GPL-0302).

Behaviour of the tools
======================

Both region types were tried on the real design. The global placer
gives each region its own spreading problem over the bounding box of
its boxes, and both types gave the same placement: every member inside
its region, and the top-level gates spread over the regions as well.
The legalizer refused every cell that is not a member anywhere inside
a region, again for both types, and failed on 83 such gates (DPL-0034).
Both types therefore act as exclusive fences in this OpenROAD.

Four more faults were found and mended on the way:

- The timing-driven placer's rebuffering stopped with
  ``[CRITICAL RSZ-2008] buffering pin u_core_reset.cell4/Y: wire step
  options empty``. With fences, both reset nets are kept dont_touch
  through global placement, and repair.tcl buffers them.
- The placer keeps the buffers of its own repair (8,691 here), which
  join no region. With every row fenced they had no room, and the
  half-perimeter wire length rose from 2.5 m to 10.7 m in one pass.
  With fences the placer's repair is left virtual
  (``-keep_resize_below_overflow 0``).
- ``fence_join`` gave each repair buffer its fence, but the legalizer
  stopped with ``[ERROR DPL-0017] cannot place instance
  g_lane\[2\].u_lane.slot_word\[87\]$_DFF_P_``, with lane 2 a third full.
  Its group placement fails as a whole once a member lies outside its
  region (here up to 200 um, over a macro), and then packs the group
  against the region's edges. Members outside their fence are now
  first moved to its nearest point. 4,383 moved after repair, and the
  legalizer's largest move was 53.7 um.
- The antenna repair legalizes its own diodes, which join no group,
  and failed inside the fences (DPL-0036). The fences are taken off
  after the last legalization of the global-route stage.

Legalization inside fences is slow with timing loaded. The repair
stage's legalization took under a minute in a session without
constraints, and some minutes in repair.tcl. This and the loaded
machine account for the longer stages below.

Results
=======

A net crosses a macro row when its pins lie in two lane bands. A band
runs from a lane's plane 2 macro row to its plane 1 macro row, and a
macro pin faces its own channel. ``scripts/row_crossings.tcl`` counts
these nets, and finds their units at both ends of any chain of repair
buffers and delay cells. The following table compares the two runs.

========================================= ============ ============
Figure                                    No fences    Fences
========================================= ============ ============
Global placement (s)                      579          565
Repair and legalization (s)               272          698
Tree and its repair (s)                   515          1,261
Global route and its repair (s)           1,013        1,588
HPWL after legalization (m)               5.00         5.30
Nets across a macro row, placed           558          233
  of them within one unit                 221          1
Repair and hold cells, all stages         13,153       12,797
  hold cells                              1,301        1,053
Setup WNS after the tree (ns)             +0.031       +0.004
Global route wire length (m)              8.19         8.50
Global route overflow                     0            0
Nets across a macro row, global routes    551          232
  of them within one unit                 181          1
Setup WNS on global routes (ns)           -0.110       +0.045
Setup TNS on global routes (ns)           -0.182       0.000
Hold WNS on global routes, slow (ns)      +0.079       +0.053
Hold WNS on global routes, fast (ns)      +0.063       +0.037
========================================= ============ ============

With fences no net of one unit crosses a macro row. One net is a scan
link from a spare flop (``spare_21_sdfrbpq_1/Q``), and the other 231
run between units by design: the chain registers that pass from one
lane to the next (``g_lane[0].u_lane.p1_chain_data[11]`` to
``g_lane[1].u_lane.p1_chain_data[11]``), the binners' write buses to the
lanes' macros, and their repair buffers. Without fences, 181 nets of
one unit crossed a row on the global routes, most of them in lane 2
(54), the seed issuer (44) and the inner binners (45).

The routes are 4% longer. The fenced front end stands in a strip about
twice as tall as it is wide, and the demand moved from the horizontal
Metal5 to the vertical Metal4:

::

    Layer   Usage, no fences   Usage, fences
    Metal2  55.32%             55.30%
    Metal3  51.80%             49.85%
    Metal4  18.14%             27.12%
    Metal5  18.97%             15.87%

Neither run overflowed, so no congestion report was written.

``doc/layout_units.png`` shows the fenced run's placement after repair
(``place.odb``), drawn by ``scripts/layout_units.py``. The same picture
of the run without fences shows the front end in the west halves of
lane 0's and lane 2's channels, lane 2 spread into lane 1's channel,
fit-unit cells in all three channels, and the ring in two parts. With
fences, the lanes gather at the east ends of their channels, next to
the fit units, and the repair buffers of the macro pins line the
channel edges.

Verdict
=======

On the global routes the fenced run meets setup (+0.045 ns against
-0.110 ns), with no overflow in either run, but its hold margin is
26 ps smaller at both corners (both still met). It is therefore not as
good on every count, and the fences stay behind ``FENCES``, which is 0
by default. ``make groute FENCES=1`` builds them.

The hold paths were read in a session that routed each final database
afresh and timed it on those routes. The fenced run's worst hold
endpoints are macro inputs at the fast corner, where the lane's
registers now stand beside their macro:

::

    Startpoint: g_lane[0].u_lane.p2_chain_address[3]$_DFF_P_
    Endpoint: g_lane[0].u_lane.mem_p2_odd.u_macro
       1.50 ^ g_lane[0].u_lane.p2_chain_address[3]$_DFF_P_/CLK
       1.92 ^ g_lane[0].u_lane.mem_p2_odd.u_macro/A_ADDR[3]
       1.62 ^ g_lane[0].u_lane.mem_p2_odd.u_macro/A_CLK
       0.37   library hold time
      -0.03   slack (VIOLATED)

The macro is clocked 0.12 ns after the register that launches its
address, not ahead of it as intended, because its clock buffer hangs
on a tree net far from it (0.42 ns through the buffer). Without fences
the worst hold endpoints are scan data pins in lane 2. The fresh routes
also show how far the figures on global routes move with the routing
itself: setup +0.031 ns fenced and -0.370 ns without fences, hold at
fast -0.033 ns and +0.031 ns. The hold difference between the runs is
smaller than that spread.

On those routes the worst setup path without fences ends at
``g_lane[2].u_lane.mem_p1_odd.u_macro/B_ADDR[4]`` (-0.37 ns), behind five
hold delay cells of 0.67 to 0.96 ns each, which hold repair put on the
same address. With fences the worst setup endpoints are
front-end registers in the full west fence
(``u_issuer.seed_hit3[90]``, +0.03 ns). Both runs thus show the same
weak point at the macro inputs. The macro's hold time of 0.37 ns at
fast is met there by delay cells, which cost setup, or by the wire, so
the macro's clock arrival against its drivers' decides the margin.

Not checked
===========

Detailed routing, extraction and sign-off were not run on either
layout, so the extracted setup misses that led to the fences are not
measured yet.

Both runs predate the later flow of the main line, which the branch
has since taken in: macro input buffers, taps for the port registers,
taps chosen again on the global routes, the fitted Metal5 capacitance,
and Metal2 and Metal4 no longer closed over the macros. The fences now
also join the cells of the new legalizations there. A fenced run of
that flow (``OUT=build/merged``, four threads) passed global placement
(374 s) and repair (645 s, 624 macro input buffers, 4,607 cells moved
into their fences, largest legalizer move 48.2 um) and the tree (1,535
s, setup +0.013 ns, hold +0.084 ns at slow and +0.054 ns at fast on
placement parasitics) and the global route (1,557 s). On its global
routes it has no overflow, 8.52 m of wire, setup WNS +0.035 ns with no
TNS, and hold WNS +0.205 ns at slow and +0.061 ns at fast, after 734
and 407 hold cells. 239 nets cross a macro row, 3 of them within one
unit. Its antenna check left one net in violation. No run of the
merged flow without fences was made, so these figures have no baseline
of their own. Stage times come from a shared machine and are coarse.
The fenced run's final global-route stage used four threads and the
run without fences two.
