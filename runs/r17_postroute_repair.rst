============================================
Run r17: repair stage on the routed database
============================================

Run r17 is the first trial of ``flow/postroute.tcl``, the stage that
``make`` now runs between routing and the final database. The stage
extracts both corners with the sign-off's rules, repairs slew,
capacitance, setup and hold on those parasitics, legalises only the
new and resized cells, routes the changed nets again and repeats the
antenna rounds of the route stage. It was run by ``make postroute
THREADS=4 ROUTE_THREADS=4`` at commit 26d926d on a copy of run r15's
routed database, with r15's earlier stage files beside it, so that make
rebuilt nothing before the stage.

1. Extraction
=============

The stage extracts in a session of its own (``flow/extract.tcl``),
because extraction drops the router's patches from the database that it
reads. The pattern rules are nominal, so one extraction is written
twice, with the capacitance unit scaled by 1.12 for the slow corner and
0.88 for the fast one. The route stage leaves the platform's via
resistance of 2 ohm in the database, and the extraction sets the cuts
back to the technology LEF's values first, as the sign-off does. The
view stage does not do this yet.

On r15's routed database the SPEFs equal the sign-off's r15 SPEFs line
for line, apart from the date and the hierarchy divider. Timed in one
session with both corners, they give the sign-off's figures with no
difference, as the following table shows.

======================================= ================ ===================
Figure                                  Sign-off, r15    Stage, own SPEF
======================================= ================ ===================
Setup WNS, slow (ns)                    -3.057           -3.057
Setup and recovery TNS, slow (ns)       -97.311          -97.311
Setup and recovery endpoints, slow      161              161
Hold WNS, fast (ns)                     -0.166           -0.166
Hold TNS, fast (ns)                     -2.841           -2.841
Missed hold endpoints, fast             55               55
Slew misses                             100              100
Capacitance misses                      149              149
======================================= ================ ===================

Of the 161 endpoints, 8 are recovery checks and 153 setup checks.

2. Repair
=========

The repair commands are the installed ones, with the same margins, dont-use
cells, arbiter pass and scan case analysis as on the global routes.
Hold is repaired with ``scan_en`` and ``test_mode`` free and a margin
of 0.05 ns. Three properties of the tool decide the order of the
steps.

* Nets that the repair changes lose their extracted parasitics and are
  estimated again. From the global routes this stops with RSZ-0074
  (a route reaches 1 of 3 pins), even after a fresh global route, so
  the stage sets the Steiner estimate (``est::set_parasitics_src
  placement``).
* ``repair_timing`` switches to its own routed-design source while
  every net is routed, and then no buffer can be inserted (RSZ-0075 on
  every attempt, so only sizing and pin swaps remain). Once ``repair_design`` has
  added buffers, the new nets are unrouted and the Steiner estimate
  stays.
* With ``global_route -start_incremental`` active, ``repair_timing``
  stopped with GRT-0703 in its first pass. The stage therefore routes
  all nets globally afresh after the legalisation (62 s), in place of
  an incremental global route around the repair.

The following lines are from the stage's log.

::

    [INFO RSZ-0034] Found 170 slew violations.
    [INFO RSZ-0036] Found 132 capacitance violations.
    [INFO RSZ-0038] Inserted 46 buffers in 213 nets.
    [INFO RSZ-0094] Found 84 endpoints with setup violations.
    [INFO RSZ-0051] Resized 55 instances: 55 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 162 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 38 hold buffers.
    postroute: round 1 added 239 cells, resized 173, moved 0, removed 3
    postroute: round 1 wires of 760 of 999 changed nets removed

3. Legalisation and rerouting
=============================

Every cell whose master and place are unchanged is locked around
``detailed_placement`` and placed again after it, so only the new and
resized cells move. The wires of each net whose pins changed, or whose
cells changed or moved, are removed before the global route, and the
router then routes those nets in detail. DRT-1231 was not met.

The wires of 760 of the 999 changed nets were removed, and the other
239 nets were new. The three detailed routes of the round each took about
half an hour at four threads, and each began with 15 minutes of pin
access for the whole block, however few nets had changed. The first
left 66 nets over the antenna rules, the second 5 and the third none.

=============================== ========== ===============================
Step                            Time (s)   Result
=============================== ========== ===============================
Extraction of route.odb         101        SPEFs of both corners
Repair                          194        239 cells added, 173 resized,
                                           3 removed
Global route, all nets          62         no overflow reported
Detailed route                  2,122      0 violations, 66 antenna nets
Antenna round 1                 1,811      123 diodes, 5 antenna nets
Antenna round 2                 1,803      14 diodes, 0 antenna nets
Extraction of the new layout    75         SPEFs of both corners
Round in all                    6,542
=============================== ========== ===============================

The 239 added cells are 189 ``sg13g2_dlygate4sd3_1`` for hold, 23
``sg13g2_buf_4``, 17 ``sg13g2_buf_8`` and 10 ``sg13g2_buf_16``. The
antenna rounds added 137 diodes. No cell that the repair left alone
moved in the legalisation.

4. Results
==========

The stage's own extraction of the repaired layout and the sign-off's
slack, electrical and parasitics groups agree exactly on setup at slow,
within 0.5 ps on hold and within 7 ps on setup at fast (2.481 against
2.474 ns). The stage sets the port delays once, on the parasitics
before the repair, which probably accounts for the latter. The
sign-off groups were run by ``signoff run signoff/longbill_tf.toml
--only parasitics,slack,electrical --out build/signoff/postroute_try
-j 4`` on a final database and GDS made from the round's database (see
section 5). The following table compares them with the sign-off's
figures of r15.

=============================== ==================== ====================
Figure                          r15, sign-off        r17, sign-off
=============================== ==================== ====================
Setup WNS, slow (ns)            -3.057               -0.871
Setup TNS, slow (ns)            -96.6                -2.357
Setup endpoints missed, slow    153                  8
Recovery, slow (ns)             -0.101 (8)           met
Hold WNS, fast (ns)             -0.166 (55)          +0.020
Hold WNS, typical (ns)          -0.094 (3)           +0.109
Hold WNS, slow (ns)             +0.049               +0.123
Slew misses, slow               100                  15, worst 2.995 ns
Capacitance misses, slow        149                  16, worst 368.4 fF
Capacitance misses, typical     79                   3
Capacitance misses, fast        25                   0
Router violations               0                    0
Antenna nets                    0                    0
=============================== ==================== ====================

The worst setup path is still the plane 1 inner binner
(``u_inner1.stage1_bank3[0]`` to ``u_inner1.slot``). Three endpoints
there miss by 0.871, 0.862 and 0.449 ns (``slot``, ``stage2_bin[13]``
and ``bin_occupied[1]``), and the other five by 57 ps at most. The
sign-off's lines were these.

::

    OPEN  slack        38 of 39 items passed, 402 s
            fail setup/func/slow_1p08V_125C: -0.87071 ns (at least 0),
            u_inner1.stage1_bank3[0]$_DFF_P_/Q to u_inner1.slot$_SDFF_PP0_/D;
            8 of 27636 endpoints miss, by 2.357 ns in all
    PASS  parasitics   3 of 3 items passed, 401 s
    OPEN  electrical   13 of 19 items passed, 396 s

After the repair, on the extracted nets and the Steiner estimates of
the changed ones, the stage read setup -0.007 ns and 6 slew and 22
capacitance misses. The extraction of the rerouted nets gave -0.871
ns, 15 and 16, so the estimates of the new nets missed 0.86 ns on the
worst path.

5. Open points
==============

* The stage did not finish. At the start of the second round
  ``repair_design`` stopped with EST-0104 (inconsistent parasitics
  state), because the estimator had kept every net that the
  legalisation, the diodes and the fill touched since the first round
  as stale. ``make postroute`` therefore failed after writing the first
  round's database, and the final database and GDS above were made by
  running ``flow/final.tcl`` and ``flow/stream_gds.py`` by hand on a
  copy of it as ``postroute.odb``. The stage now runs a full estimate
  before each later round and reads the extracted parasitics over it.
  In a scratch session on the round's database, a repair followed by
  legalisation, a global route, the removal of 50 nets' wires and the
  fill gave EST-0104 again, and with the estimate and the fresh reading
  ``repair_design`` ran. The second round and the make target have not
  yet run to the end.
* The buffer beside each driver that ``repair_design`` leaves over the
  slew or capacitance limit was added after this trial had started. A
  second trial of the stage at commit 82c79e0, run directly on the same
  database with ``POSTROUTE_ROUNDS=1``, buffered 35 nets so. After its
  repair the estimates read setup -0.007 ns, hold met and no slew or
  capacitance miss (6 and 22 in the first trial), with 275 cells added,
  163 resized and 4 removed. Its first detailed route took 1,726 s and
  ended with 0 violations and 75 antenna nets, for which the first
  antenna round put in 189 diodes. The trial was stopped during that
  round's detailed route for lack of time, so its layout was neither
  extracted nor signed off.
* The stage routes every net globally afresh, in place of an
  incremental global route around the repair, for the reasons in
  section 2. The untouched nets keep their wires but get new guides,
  and the first detailed route began with 7,665 violations.
* A round costs about 1 h 50 min at four threads, nearly all of it in
  the three detailed routes. ``make signoff`` grows by that much for
  each round.
* Only the slow and fast corners are repaired. The sign-off's typical
  corner keeps 3 capacitance misses.
* ``sta::max_fanout_violation_count`` crashes the timer on this design
  (segmentation fault in ``CheckFanouts``), so the stage reports no
  fanout figure. The sign-off's fanout items passed.
* The view stage extracts without setting the cut resistances back, so
  its SPEFs carry 2 ohm vias where the sign-off's carry 20.
* DRC, LVS, the clock, function and layout checks of the sign-off were
  not run on this layout. The sign-off noted that nothing fails under
  the pending row for parasitics any more.
