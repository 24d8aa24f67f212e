=================================================
Run r35: the release run of both revisions
=================================================

Run r35 is one ``make signoff`` from an empty build folder in a clean
checkout of commit 0f95603, the first with one tie cell for each spare
input and with the global-route fix of run r34. Four threads, twelve
for detailed routing, seven cores for each sign-off run.

The run started at 07:24 UTC. Revision A's stages and sign-off ran
once, on 0f95603. Revision B's first ECO failed on an antenna
violation (section 4), and so did its second, on commit 5977e0c. The
checkout then moved to 2b5e383, which changes only the ECO script and
the documents, and revision B's branch (``make signoff-revision-b``)
ran a third time on r35's revision A database, beside revision A's
sign-off run. The first two branches' sign-off runs, which had no
layout to judge, were stopped.

1. Stages of revision A
=======================

The stages ran in the times below. Synthesis, floorplan and placement
gave files identical byte for byte to run r34's, and synthesis the
same netlist as run r33's, so the flow repeats exactly at a fixed
thread count.

============================== ========== ===================================
Stage                          Time (s)   Result
============================== ========== ===================================
Synthesis                      83
Placement, repair              291, 129   700 spare clusters, 4.12% of the
                                          placed area (gates and flops)
Clock tree                     385        setup +0.191, hold +0.078 (fast)
Global route and repair        1,014      setup +0.005, hold +0.078 (fast),
                                          no overflow, six diode nets split
                                          in the first round
Detailed route                 2,600      0 violations, 0 antenna nets
Repair on the routed layout    2,632      one round: 28 cells added, 2
                                          resized, 61 nets changed, three
                                          routing passes for one antenna
                                          net, 0 violations
Final, GDS, views              17, 38,    slow, typical and fast Liberty
                               388
============================== ========== ===================================

The routed layout read +0.223 ns of setup and +0.015 ns of hold at fast
on its own extraction before the repair, and +0.223 and +0.051 ns after
it. ``make net-parts`` found no net in more than one ordered tree on
the routed, the final and revision B's databases.

2. Sign-off of revision A
=========================

The sign-off run ended::

    PASS  parasitics   3 of 3 items passed, 524 s
    PASS  drc          3 of 3 items passed, 6524 s
    SIGNOFF PASS longbill_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The parasitics check noted that nothing failed under the pending row
of the spare tie nets, which is now removed. The table compares the
figures with run r33's, extracted with 5% OCV.

================================ ========================= =========================
Figure                           r33                       r35
================================ ========================= =========================
Setup WNS, slow, both modes      +0.333 ns                 +0.223 ns
Hold WNS, fast, both modes       +0.052 ns                 +0.051 ns
Hold WNS, slow / typical         +0.117 / +0.110 ns        +0.193 / +0.115 ns
Recovery, slow                   +2.574 ns                 +2.706 ns
Slew, capacitance, fanout        no miss                   no miss (worst fanout 8)
Clock-pin slew                   113 ps                    111 ps
Port-register skew (sign-off)    0.363 ns                  0.306 ns
Mutants                          100%, 90% control         96.7%, 90% control
DRC                              0 markers (5,505 s)       0 markers (6,524 s)
LVS                              clean                     clean
IR drop, power                   0.23%, 168.4 mW           0.17%, 169.1 mW
Parasitics                       2 spare tie nets split    every net extracted
Routed cell area                 1.957 mm2                 2.023 mm2
================================ ========================= =========================

The worst setup path runs from lane 2's plane 2 even macro (B_DOUT[28])
to its slot word register, and the worst hold endpoint at fast is a
ring register in function mode. Mutant 15, which sign-off proved
equivalent in run r33, was left undecided this time and counts as a
survivor. It is one of the three survivors that ``make mutant-proofs``
proves equivalent.

3. Own checks of revision A
===========================

Every own check and every bad-input test passed except ``make spares``.

::

    spares: 71124 um2 of spares in 2023085 um2 of standard cells, 3.52%, 700 clusters
    spares: FAIL lane 2, slice 6 at (1301, 414) has 0 spare gates and 0 spare flops within 40 um
    spares: 48 of 49 places have two spare gates and a spare flop within 40.0 um (30 lane slices)

A slice's place is its cell nearest the centroid of its cells. Lane
2's cells in the sixth 200 um slice lie in two rows across its channel,
one along the pins of its plane 2 even macro on the south (y about 210
um) and one along those of its plane 1 even macro on the north (y about
415 um). The centroid, at (1296, 316) um, lies in the empty middle of
the channel, and the two rows are almost equally far from it. The table
follows the reference cell through the stages.

============== =========================================== ========== ==================
Database       Cell nearest the centroid                   From the   Nearest spare
                                                           centroid   gates, flop
============== =========================================== ========== ==================
Placement      ``p2_chain_data[22]`` at (1292, 210) um     103.9 um   4.0, 5.4, 9.0 um
Clock tree     a tie cell at (1309, 217) um                96.1 um    14.0, 18.9, 9.7 um
Global route   a tie cell at (1301, 414) um                98.0 um    41.0, 42.8, 41.6 um
and final
============== =========================================== ========== ==================

Placement put the slice's cluster by the south row's cell. The north
row's nearest cell, the tie cell of ``p1_chain_data[22]``, was 104.2 um
from the centroid at placement, 0.3 um farther than the south row's,
and after legalization on the global routes it became the reference.
The first reading of this case, in this record's first version, put the
centroid on a macro. A probe of run r36's databases (record r36) showed
the two rows and the empty channel. A trial after the run gave every
slice whose nearest cell lay more than 30 um from its centroid a second
cluster at the nearest cell on the other side, when that was within 20
um as near, as the flow already does for the arbiter entries (section
6).

The other own checks gave these figures: scan shift through all nine
chains (13,924 flops), no unknown control output after reset on the
synthesized and final netlists, utilization 51.87% at the floorplan
and 64.91% routed, no TopMetal2 shape, port registers within 0.064 ns
of the register mean at slow and 0.069 ns at fast, the macro clock
advance 0.385 to 0.581 ns at slow and 0.156 to 0.273 ns at fast, and
the arbiter reserve 1.574 ns in the decision stage and 2.601 ns in the
compare stage.

4. Revision B's ECO
===================

The ECO ran three times on r35's final database. Each pass used the
same 38 spares for the function, farthest 33.5 um from its site, and
the router left no violation. The first two failed on one antenna
violation each, which revision B can't mend with a diode.

=========== ========= ============ ========================================
Commit      Time (s)  Relay gates  Antenna violations left
=========== ========= ============ ========================================
0f95603     784       14           ``bin_overflow2`` at
                                   ``u_inner1.stage1_valid`` SCD,
                                   cumulative ratio 257.8 against 200
5977e0c     904       18           ``u_ring.u_core.overflow_flag[1]``,
                                   209.2 on Metal3 and 226.3 on Metal4
2b5e383     820       42           none
=========== ========= ============ ========================================

The ECO destroys the wires of every net that it changes and routes
them again, so revision A's routes no longer hold their old branches
within the antenna rule. ``bin_overflow2`` gained one load about 6 um from
its driver, and its reroute took a scan input onto a new trunk to a
ring counter register 294 um away. Commit 5977e0c therefore also cuts
the far branches of every rerouted net with relays, and lets a nor2
(A, with B tied low) or an a21oi (B1, with A1 and A2 tied low) serve
as a relay, since the ring's corner had no free inverter within reach.
The second pass then broke the rule on a new connection of 246 um,
below the 250 um span of the relays, and commit 2b5e383 lowered the
span to 150 um. That adds relays to eight close-pair inputs of 155 to
182 um on the arbiter's loop, which the arbiter reserve check measures
(section 5).

5. Sign-off of revision B
=========================

Revision B's sign-off run ended::

    PASS  frozen       8 of 8 items passed, 578 s
    PASS  drc          3 of 3 items passed, 6515 s
    SIGNOFF PASS longbill_tf_revb: 31 passed; not applicable: rebuilt, levels, record

The table gives its figures beside revision A's.

================================ ========================= =========================
Figure                           Revision A                Revision B
================================ ========================= =========================
Setup WNS, slow, both modes      +0.223 ns                 +0.223 ns
Hold WNS, fast, both modes       +0.051 ns                 +0.051 ns
Hold WNS, slow / typical         +0.193 / +0.115 ns        +0.189 / +0.114 ns
Recovery, slow                   +2.706 ns                 +2.698 ns
Port-register skew (sign-off)    0.306 ns                  0.305 ns
Mutants                          96.7%, 90% control        96.7%, 90% control
IR drop, power                   0.17%, 169.1 mW           0.17%, 168.9 mW
Cells added, removed, moved      not applicable            0, 0, 0 (326 nets
                                                           rerouted)
================================ ========================= =========================

The arbiter reserve kept 1.552 ns in the decision stage and 2.342 ns
in the compare stage, against 1.574 and 2.601 ns in revision A, so the
relays on the close-pair inputs cost the decision stage 0.022 ns. The
base-layer XOR found no difference below the metal stack, the share
cones and flag registers follow revision B, and scan shift, clock skew,
utilization and TopMetal2 passed, as did the bad-input tests of the XOR,
the share cones and the revision field.

Two own checks failed. ``make spares`` gave the same 48 of 49 places as
revision A, since the ECO moves no cell. The four-state reset test
failed on revision B's final netlist.

::

    reset_x: unknown at 7.0 ns, core edge 0: ready 0000 track_valid 0 track_data 0000000000000000
    reset_x: checked 3357 core cycles and 470 ring cycles, 3357 unknown
    reset_x: captured STATUS 00000b31 COUNT_0_1 00000001
    reset_x: FAIL a control output is unknown after reset on build/longbill_tf_revb/final.v

Every core edge is counted unknown from the first, while the values
printed at those edges are all known. The test passed on revision B's
synthesized netlist and on revision A's final netlist, and it failed
again when run by hand. A copy of the bench that also printed the
unknown test of each output found each of ``ready``, ``track_valid``
and ``track_data`` known at every failing edge, while the test of
their concatenation still said unknown. Icarus evaluated that test
wrongly on this netlist, and in another copy, whose message printed
the three tests, the concatenation's test passed. The bench now tests
each output alone. By hand, after the run, it passed on both
revisions' synthesized and final netlists of run r35, and it still
fails on its bad input (the unreset marker counter, unknown from core
edge 293). That has not yet been through a whole ``make signoff``, so
the miss stays listed in ``signoff/pending``.

6. Trial of a second lane cluster
=================================

After the run, ``flow/spares.tcl`` was changed to give a lane slice
whose nearest cell lies more than 30 um from its centroid a second
cluster on the other side of the centroid, and the flow ran from
synthesis to global routing in a scratch folder. The placed design
served 49 of 49 places, with second clusters in three slices (lane 0
slice 7, lane 2 slices 6 and 7). On the global routes, other slices'
reference cells moved instead, and setup was worse.

============================== ============== ==============
Item                           Run r35        Trial
============================== ============== ==============
Places served, placement       49 of 49       49 of 49
Places served, global routes   48 of 49       47 of 49
Setup WNS, global routes       +0.005 ns      -0.148 ns
============================== ============== ==============

The misses on the trial's global routes were lane 0 slice 11 (no
spare within 40 um) and lane 1 slice 10 (nine gates and no flop). The
change was not kept. The reference of a lane slice, its cell nearest
the centroid, can move by about 200 um wherever the slice's cells lie
in two rows, so a cluster placed once at placement can't follow it.
Run r36 moves clusters to the references once they have settled, after
the last timing repair on the global routes.
