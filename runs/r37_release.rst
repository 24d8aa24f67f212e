=================================================
Run r37: release 1.0.1
=================================================

Run r37 is the release run of release 1.0.1: one ``make signoff`` from
an empty build folder in a clean checkout of commit 9dec0e8, with
nothing else running on the machine. Four threads, twelve for detailed
routing, seven cores for each sign-off run, which take turns. The run
started at 00:07 UTC. Release 1.0.1 changes no function and no target.
It makes the build repeat, keeps moved spare flops on short clock
leaves, and runs both revisions' sign-off inside one ``make signoff``.

1. Why two builds of one commit parted
======================================

A rebuild of commit e1b624b on another machine of the same kind matched
run r36 in every figure up to the clock tree, but its global-route
stage gave setup +0.056 ns against r36's +0.005 ns, and the layouts
differed from there on. Three reruns on this machine, from run r36's
own stage databases at the pinned four threads, placed the fault.

================================== ======================================
Rerun                              Result
================================== ======================================
Clock tree from r36's placed       Another database. The twelve macros
database, unchanged scripts        were taken in another order, so their
                                   tap buffers got other numbers and four
                                   macro advances moved by 1 ps. Slow
                                   setup (+0.191 ns) and fast hold
                                   (+0.078 ns) read as in r36, fast
                                   setup +2.278 against +2.271 ns
Global routing from r36's clock    The same bytes as r36's database and
tree database, twice               reports, both times
Clock tree with the fix below,     The same bytes both times
twice
================================== ======================================

The global-route stage repeats from the same clock tree database, so
the rebuild's difference was born in the clock tree, in figures too
small to show in its report. The cause is the order of two lists. In
Tcl an OpenDB object is a handle such as
``_a07b3aa43d560000_p_odb__dbInst``, made from the object's address,
and ``lsort -unique`` on handles orders the objects by address. The
allocator places objects at other addresses in each run. The clock
tree stage sorted the macros this way before it chose each macro's tap,
and a tap net takes at most eight loads, so the order decides which
macro gets which net. The port registers were sorted the same way
before their buffers were grouped and numbered. Both lists are now
sorted by instance name (``flow/cts.tcl``, ``flow/clock_taps.tcl``).
No other list of handles is sorted in the flow or the ECO, dictionaries
keep their insertion order, and the thread counts are pinned. The flow
has no time limit.

KLayout wrote the date into the GDS headers, so two GDS files of one
layout differed. ``flow/stream_gds.py`` now writes none. The SPEF
views carry their date line, which the comparison below leaves out.

``make compare-builds COMPARE_WITH=DIR`` compares every stage's outputs
of ``build/`` with another build folder: the checkpoint of each stage,
its reports, the final database, DEF, netlist and GDS, and every view,
of both revisions. It fails on any difference or missing file.
``make compare-builds-bad`` feeds it a build with one changed netlist
line, one with a missing report and one with a SPEF changed beyond its
date, and fails unless each is caught and a SPEF that differs in its
date alone passes. It passed in this run.

This run's stages were compared with two other builds as they ended.
Up to the placement repair its outputs are those of run r36, built a
day earlier from the same inputs. The clock tree and global-route
stages changed in this release, so they were compared with the reruns
above, made on this machine from r36's placed database with commit
9dec0e8's scripts (the clock tree once more, then global routing on
that clock tree)::

    synth      synth.v                        same
    floorplan  floorplan.odb                  same
    place      place_global.odb               same
    repair     place.odb                      same
    cts        cts.odb                        same
    groute     groute.odb                     same
    groute     groute_spares.rpt              same
    compare_builds: PASS, 4 same, 0 differ, 0 missing

Detailed routing, the routed repair, the final files and the views
were not built twice in this release, so their repeat is not shown
here. The next rebuild of commit 9dec0e8 is compared with this run's
build by ``make compare-builds``.

2. Spare clusters and their clock leaves
========================================

A moved spare cluster's flop must not stretch its leaf beyond the
longest leaf of its tree, taken before any cluster moves (117 um on
``clk``). It joins the leaf that stays shortest with it if that leaf
has fewer than eight loads and stays within that span. Otherwise it
keeps its own leaf if that stays within the span, and failing both it
gets a leaf buffer of its own (sg13g2_buf_4) on the nearest branch of
its tree with room. On run r36's global-route database 821 of the 892
leaves of ``clk`` held eight sinks, and no leaf with room lay near
cluster 662's new place, so a leaf buffer is the usual answer to a
long move.

This run moved six clusters, one fewer than run r36, whose clock tree
differed (section 1). The table gives each one's clock leaf from
``groute_spares.rpt``, as the half perimeter of its pins.

======= ================ ========== =================== ===================
Cluster Place            Moved (um) Own leaf after the  Leaf taken (um)
                                    move (um)
======= ================ ========== =================== ===================
662     lane 0, slice 2  173        273                 2, own buffer on a
                                                        branch of 170 um
                                                        (207 um after)
432     lane 1, slice 10 62         89                  89, kept
224     lane 2, slice 4  63         112                 112, kept
225     lane 2, slice 4  64         74                  74, kept
239     lane 2, slice 9  67         119                 2, own buffer on a
                                                        branch of 167 um
                                                        (240 um after)
230     lane 2, slice 6  43         83                  83, kept
======= ================ ========== =================== ===================

Every flop now sits on a leaf within the tree's longest, 117 um, at
the cost of two clock buffers. No place lacked spares within 40 um on
the global routes.

``make spare-references`` compares every place's reference cell on the
global routes with the final layout. In this run none moved, the
binners' and the arbiter entries' included::

    spare_references: arbiter   16 places,   0 moved, farthest 0.0 um
    spare_references: lane      30 places,   0 moved, farthest 0.0 um
    spare_references: u_inner1   1 places,   0 moved, farthest 0.0 um
    spare_references: u_inner2   1 places,   0 moved, farthest 0.0 um
    spare_references: u_outer    1 places,   0 moved, farthest 0.0 um

Run r36's databases gave the same table, so the places that the flow
serves on the global routes are the ones that the layout check judges.

3. Stages of revision A
=======================

The flow ran from 00:07 to 02:27 UTC, alone on the machine. Each
stage's peak is the resident memory of its own process.

============================== ========== ========= ==========================
Stage                          Time (s)   Peak (MB) Result
============================== ========== ========= ==========================
Synthesis                      141        325
Floorplan, power grid          8, 4       296, 235
Placement, repair              453, 187   1,418,    700 spare clusters
                                          906
Clock tree                     553        1,270     setup +0.191, hold +0.078
                                                    (fast)
Global route and repair        1,264      2,551     setup +0.079, hold +0.061
                                                    (fast), no overflow, 6
                                                    spare clusters moved, no
                                                    place without spares
Detailed route                 3,690      7,483     0 violations, two antenna
                                                    passes (15 nets, then 1,
                                                    then none)
Repair on the routed layout    1,554      9,527     one round: 11 cells added,
                                                    2 resized, 28 nets
                                                    changed, 0 violations
Final, GDS                     18, 30     911, 839
Views (slow, typical, fast,    170, 148,  1,488,
shift)                         125, 49    1,177,
                                          1,177,
                                          1,054
============================== ========== ========= ==========================

The routed layout read +0.295 ns of setup and +0.032 ns of hold at fast
on the flow's extraction before the repair, and +0.295 and +0.050 ns
after it.

4. Sign-off of revision A
=========================

The sign-off run of revision A ran from 02:27 to 04:36 UTC and ended::

    PASS  drc          3 of 3 items passed, 7690 s
    SIGNOFF PASS longbill_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================== ==================== ====================
Item                           Run r36              Run r37
============================== ==================== ====================
Setup WNS, slow, extracted     +0.207 ns            +0.295 ns
Hold WNS, fast / slow / typ    +0.052 / +0.196 /    +0.050 / +0.154 /
                               +0.118 ns            +0.113 ns
Recovery, slow                 +2.719 ns            +2.768 ns
Port register skew (clk, slow) 0.310 ns             0.235 ns
Clock-pin slew, typical        108 ps               111 ps
Routed standard cell area      2.023 mm2            2.021 mm2
Power, sustained workload      169.1 mW             169.1 mW
IR drop, VDD / VSS             0.17% / 0.16%        0.17% (2.09 mV) /
                                                    0.16% (1.87 mV)
DRC markers                    0                    0
============================== ==================== ====================

The mutant check caught 29 of 30 mutants and 18 of 20 control mutants,
as in run r36. Every loaded net of the 111,934 was extracted at every
corner.

Every own check of revision A and every bad-input test passed, the
new ``compare-builds-bad`` included. ``make spares`` found 49 of 49
places served, 3.52% of the routed cell area in spares, and all 700
spare flops on clock leaves and scan chains. The scan shift went
through all nine chains (13,924 flops), no control output was unknown
after reset on the synthesized and final netlists, utilization was
51.87% at the floorplan and 64.87% routed, and no TopMetal2 shape was
drawn. The port registers lay within 0.076 ns of the register mean at
slow and 0.074 ns at fast, the macro clock advance was 0.395 to
0.573 ns at slow and 0.129 to 0.264 ns at fast, and the arbiter's
reserve 1.559 ns in the decision stage and 2.649 ns in the compare
stage.

5. Revision B
=============

Revision B's ECO ran once, on r37's final database, in 986 s, beside
revision A's sign-off run. It used 38 spares for the function and 42
relays on long wires, as in run r36, and left::

    revb_eco: 38 spares used, farthest 33.5 um from its site, 301 nets changed
    revb_eco: 0 router violations, 0 antenna violations, global 23 s, total 971 s

Its sign-off run started at 04:36 UTC, when revision A's ended and
released the lock. The machine was shut down at about 05:40 UTC while
that run was in its DRC step, so revision B's sign-off, its own checks
and ``make signoff``'s own verdict never ended, and the build folder
was lost with the machine. Run r38 repeats the release run of release
1.0.1 on a new machine.

6. Time and memory of make signoff
==================================

Each step's time comes from ``build/signoff/steps.log`` and its peak
from ``build/signoff/memory.log``, the machine's memory in use every
15 s (total less available). Steps of the two branches overlap.

============================== ============== ============= =============
Step                           Time           Machine peak  Largest
                                              (GB)          process (GB)
============================== ============== ============= =============
Flow, synthesis to views       2 h 20 min     10.0          9.3
                                                            (routed
                                                            repair)
Revision B's synthesis, ECO,   28 min         27.2          6.7 (ECO)
netlist, GDS, views
Revision A's sign-off run      2 h 9 min      27.2          8.2
Revision A's own checks and    17 min         21.2
bad-input tests
Revision B's sign-off run      cut off
============================== ============== ============= =============

The machine's peak so far was 27.2 GB, while revision A's sign-off run
and revision B's ECO ran side by side, well under the 47 GB that the two
sign-off runs outgrew together in run r36. Nothing else ran on the
machine, apart from this record's reading of the files.

7. Not checked, and weaknesses
==============================

- Detailed routing, the routed repair, the final files and the views
  were built once. Their repeat in a second build of 9dec0e8 is not
  shown, so the release's GDS and views are not yet shown to be those
  of a rebuild. ``make compare-builds`` is the check for it.
- Revision B's sign-off run, its own checks and the end of
  ``make signoff`` never ended (section 5).
- The two leaf buffers of the moved spare flops lengthen two branch
  nets of the tree to 207 and 240 um. Their flops' clock pins were
  within the slew limit (110.5 ps at typical at worst over the block).
