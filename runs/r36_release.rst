=================================================
Run r36: spare reach on the global routes
=================================================

Run r36 is one ``make signoff`` from an empty build folder in a clean
checkout of commit b399072, which moves spare clusters to the places'
settled reference cells on the global routes. Four threads, twelve for
detailed routing, seven cores for each sign-off run. The run started at
13:22 UTC.

1. Cause and fix
================

Run r35 served 48 of 49 places. Its record first put the centroid of
lane 2's sixth slice on a macro. A probe of the slice's cells on r36's
databases, which equal r35's up to the clock tree, found two rows
instead. The slice's cells lie along the pins of its plane 2 even macro
(y about 210 um) and of its plane 1 even macro (y about 415 um), and the
centroid lies in the empty middle of the channel. The five cells
nearest the centroid, in um from it:

============== ============ ==============================================
Database       Centroid     Nearest cells
============== ============ ==============================================
Placement      (1300, 313)  103.9 south, 104.2 north, 104.3 north,
                            105.0 south, 106.3 south
Clock tree     (1296, 313)  96.1 south, 96.2 south, 100.6 south,
                            100.9 south, 101.3 south
Global route   (1296, 316)  94.3 north, 94.5 north, 94.7 north,
(r36)                       99.4 south, 99.5 south
============== ============ ==============================================

The reference at placement, where the flow put the slice's cluster, was
0.3 um nearer than the north row's nearest cell. A few um of
legalization decide the row.

The global-route stage now calls ``serve_spare_places``
(``flow/spare_reach.tcl``) after the last timing repair and before the
antenna repair. Every cell within 10 um of the nearest distance to a
place's centroid is taken as a possible reference. Each one without two
spare gates and a spare flop within 35 um gets the nearest grid cluster
that serves no place, moved whole with its tie cells. The clusters at
the places and at revision B's sites, the first 75 made, never move. The
places are the layout check's own, now listed once in the spare survey
for both, and the check's result on r35's final layout is unchanged.

A dry run on r35's global-route database and this run moved the same
seven clusters.

======= ======================== ========== ================== ==========
Cluster Place                    Moved (um) Reference's         Clock leaf
                                            distance from       after (um,
                                            centroid (um)       HPWL)
======= ======================== ========== ================== ==========
662     lane 0, slice 2          173        20.5                274
432     lane 1, slice 10         56         6.6                 75
225     lane 2, slice 4          64         169.8               74
224     lane 2, slice 4          59         169.9               110
223     lane 2, slice 4          66         173.9               110
239     lane 2, slice 9          67         71.3                117
230     lane 2, slice 6          43         99.4                82
======= ======================== ========== ================== ==========

On the global routes the layout check served 49 of 49 places, and the
timing equalled run r35's.

============================== ============== ==============
Item                           Run r35        Run r36
============================== ============== ==============
Places served, global routes   48 of 49       49 of 49
Setup WNS, global routes       +0.005 ns      +0.005 ns
Hold WNS at fast, global       +0.078 ns      +0.080 ns
routes
============================== ============== ==============

Cluster 662's flop stays on its leaf, which now spans 274 um with eight
sinks.

2. Stages of revision A
=======================

Synthesis, the floorplan and the placed netlist equal run r35's byte
for byte, and so does the clock tree's timing report. The stages ran
in the times below, beside a local CI run until the clock tree.

============================== ========== ===================================
Stage                          Time (s)   Result
============================== ========== ===================================
Synthesis                      129
Placement, repair              363, 151   700 spare clusters, 4.12% of the
                                          placed area (gates and flops)
Clock tree                     454        setup +0.191, hold +0.078 (fast)
Global route and repair        1,277      setup +0.005, hold +0.080 (fast),
                                          no overflow, 7 spare clusters
                                          moved, no place without spares
Detailed route                 3,295      0 violations, two antenna passes
                                          (23 nets, then 1, then none)
Repair on the routed layout    2,358      one round: 16 cells added, 3
                                          resized, 43 nets changed, 0
                                          violations
Final, GDS, views              20, 36,    slow, typical and fast Liberty
                               503
============================== ========== ===================================

The routed layout read +0.222 ns of setup and +0.018 ns of hold at fast
on the flow's extraction before the repair, and +0.207 and +0.052 ns
after it.

3. Sign-off of revision A
=========================

The sign-off run ended::

    PASS  drc          3 of 3 items passed, 6618 s
    SIGNOFF PASS longbill_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================== ==================== ====================
Item                           Run r35              Run r36
============================== ==================== ====================
Setup WNS, slow, extracted     +0.223 ns            +0.207 ns
Hold WNS, fast / slow / typ    +0.051 / +0.193 /    +0.052 / +0.196 /
                               +0.115 ns            +0.118 ns
Recovery, slow                 +2.706 ns            +2.719 ns
Port register skew (clk, slow) 0.306 ns             0.310 ns
Clock-pin slew, typical        111 ps               108 ps
Routed standard cell area      2.023 mm2            2.023 mm2
Power, sustained workload      169.1 mW             169.1 mW
IR drop                        0.17%                0.17% (2.06 mV)
DRC markers                    0                    0
============================== ==================== ====================

The mutant check caught 29 of 30 mutants and 18 of 20 control mutants,
as in run r35.

4. Own checks of revision A
===========================

Every own check and every bad-input test passed. ``make spares``
found 49 of 49 places served, with 3.52% of the routed cell area in
spares and all 700 spare flops on clock leaves and scan chains. The
other figures: scan shift through all nine chains (13,924 flops), no
unknown control output after reset on the synthesized and final
netlists, utilization 51.87% at the floorplan and 64.90% routed, no
TopMetal2 shape, port registers within 0.077 ns of the register mean
at fast and 0.072 ns at slow, the macro clock advance 0.384 to 0.581 ns
at slow and 0.154 to 0.280 ns at fast, and the arbiter reserve 1.558 ns
in the decision stage and 2.556 ns in the compare stage.

5. Revision B
=============

Revision B's ECO ran once, on r36's final database, in 983 s. It used
the same 8 spare flops and 13 spare gates for the flags as run r35, 17
spare a21oi gates for the close-pair rule (3.9 to 22.7 um from their
sites), and 42 relays on the same connections as run r35, and left::

    revb_eco: 38 spares used, farthest 33.5 um from its site, 301 nets changed
    revb_eco: 0 router violations, 0 antenna violations, global 21 s, total 968 s

None of the seven moved clusters was used. Every own check of revision
B and every bad-input test passed: 49 of 49 spare places, scan shift
through all nine chains, no unknown control output after reset on the
synthesized and final netlists (revision field 0xB), utilization
64.90%, no TopMetal2 shape, port registers within 0.077 ns of the mean
at fast and 0.072 ns at slow, the macro advance 0.383 to 0.581 ns at
slow, the arbiter reserve 1.545 ns in the decision stage and 2.317 ns
in the compare stage, all 17 share cones of the close-pair rule, and
no base-layer difference from revision A. The four-state reset test,
which failed on revision B's final netlist in run r35, passed in this
whole run with each output tested alone.

Revision B's sign-off run did not finish in ``make signoff``. It ran
beside revision A's, and at 16:29 UTC, with both in their DRC and LVS
runs, the machine's 47 GB ran out and the kernel killed revision B's
run after 2,491 s (its checks so far had passed). Its DRC processes
kept running without their parent and were stopped. A second
run, started at 16:51 beside revision A's last DRC decks, was killed
the same way at 16:56. It ran with the kernel's OOM score at its
maximum, so that the kernel would take it before revision A's run. The
third run, started at 17:12 once revision A's DRC had only two decks
left, on the same build folder, ended::

    PASS  drc          3 of 3 items passed, 5965 s
    SIGNOFF PASS longbill_tf_revb: 31 passed; not applicable: rebuilt, levels, record

Setup was +0.207 ns at slow, hold +0.052 ns at fast, +0.194 ns at slow
and +0.118 ns at typical, recovery +2.715 ns, and ``frozen`` found no
change to ports, pins, outline, placement, base layers or clock tree
beyond the listed spare flops. Power was 168.9 mW and the IR drop 0.17%.

``make signoff`` now runs the two sign-off runs in turn under one lock,
which lengthens it from about four and a half to about six and a half
hours.

6. Not checked, and weaknesses
==============================

- Cluster 662 moved 173 um, and its flop's clock leaf now spans 274 um
  with eight sinks. The clock-pin slew stayed at 108 ps at typical
  (limit 150 ps), but the move lengthens the leaf's other sinks' clock
  wire.
- The spare reach step runs once on the global routes. Repair on the
  routed layout could still move a reference. In runs r35 and r36 no
  lane slice's reference moved after global routing; the binners' and
  arbiter entries' references were not compared between the stages.
- ``make signoff`` on b399072 itself ended in failure, on revision B's
  killed sign-off run alone. The lock that now makes the two sign-off
  runs take turns has not yet been through a whole ``make signoff``.
- Revision B's sign-off ran outside ``make signoff``, on the same build
  folder and commit, after two runs were killed for memory.
