=====================
Longbill-TF run table
=====================

Each row is one run of the flow on the full-size design. Slack figures
are from the flow's own timing with estimated placement parasitics,
slow corner for setup, fast corner for hold, func mode. A run that ends
at placement gives ``make timing`` with ideal clocks, and one that
reaches the clock tree gives that stage's report with propagated
clocks. A record of each run that
decided something is in this folder under the run's name.
``runs/signoff.csv`` holds the figures of the last whole sign-off run,
written by ``signoff run --record`` in ``make signoff``. Run r16
checked revision B's function in simulation and ran no flow stage, so
it has a record and no row. Run r18 measured the routes of runs r13 and r15
and built nothing, so it too has a record and no row. Run r32 traced
revision B's ``rtl`` check on the files of run r29c and built no
layout, so it has a record and no row.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Logic area (mm2)
   * - r01
     - 0709739
     - global placement, failed (GPL-0301)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 1.846
   * - r02
     - 8c50712
     - placement
     - -13.839
     - -21,559
     - -0.245
     - not run
     - not run
     - 1.096
   * - r03
     - ed53fd4
     - placement
     - -2.867
     - -159.7
     - -0.171
     - not run
     - not run
     - 1.294 (scan-inserted, at the floorplan)
   * - r04
     - 49eece4
     - placement
     - -2.900
     - -171.0
     - -0.174
     - not run
     - not run
     - 1.294 (scan-inserted, at the floorplan)
   * - r05
     - 95cb2e9
     - placement
     - -1.589
     - -46.6
     - -0.190
     - not run
     - not run
     - 1.117 (synthesis)
   * - r06
     - 12df41c, synthesis of 5794f15
     - placement
     - -2.322
     - -58.6
     - -0.199
     - not run
     - not run
     - 1.187 (synthesis)
   * - r07
     - 00c0b2d
     - placement
     - -0.926
     - -28.9
     - -0.194
     - not run
     - not run
     - 1.380 (scan-inserted, at the floorplan)
   * - r08
     - 12df41c
     - clock tree; global routing failed (GRT-0116)
     - -2.703
     - -193.9
     - 0.072
     - 2,837 (Metal2 and Metal3 at 0.3)
     - 44,552 after two iterations, by hand on a congested route
     - 1.294 (scan-inserted, at the floorplan)
   * - r09
     - 7cd3d7d
     - placement
     - -0.166
     - -0.27
     - -0.175
     - not run
     - not run
     - 1.385 (scan-inserted, at the floorplan)
   * - r10
     - 3c2ea77 (placement of 7cd3d7d)
     - routed, GDS, sign-off in groups
     - -4.821 (extracted; -0.225 after the tree)
     - -1,206 (extracted)
     - -0.595 (extracted)
     - 0
     - 0
     - 1.918 (routed standard cells)
   * - r11
     - repair stage of commit 33c0d99 (synthesis and placement of 7cd3d7d)
     - placement
     - -0.147
     - -0.25
     - -0.175
     - not run
     - not run
     - 1.385 (scan-inserted, at the floorplan)
   * - r12
     - stages of bb6c1ba on the placement of 7cd3d7d (trials)
     - global route
     - -0.253 (global routes)
     - -0.28
     - -0.016
     - 0
     - not run
     - not measured
   * - r14
     - repair trial on the routed database of r10 (not merged)
     - routed, sign-off slack and electrical only
     - -3.445 (extracted)
     - -65.7 (extracted)
     - -0.182 (extracted)
     - 0
     - 0 router markers
     - not measured
   * - r13
     - bb6c1ba, ``make signoff`` from a clean checkout
     - routed, GDS, views, whole sign-off run
     - -3.635 (extracted; -0.022 on the global routes)
     - -934.9 (extracted)
     - -0.213 (extracted)
     - 0
     - 0 (deck and router)
     - 1.930 (routed standard cells)
   * - r15
     - global placement of bb6c1ba with timing-driven and routability-driven modes (trial)
     - routed, sign-off slack, electrical, clocks, parasitics
     - -3.057 (extracted; +0.045 on the global routes)
     - -96.6 (extracted)
     - -0.166 (extracted)
     - 0
     - 0 router markers, DRC not run
     - not measured
   * - r17
     - 26d926d, repair stage on the routed database of r15, one round (trial)
     - routed, sign-off slack, electrical, parasitics
     - -0.871 (extracted)
     - -2.357 (extracted)
     - +0.020 (extracted)
     - 0
     - 0 router markers, DRC not run
     - not measured
   * - r20
     - 578b3b4 with 9f960d3 and 66458e4 in progress (trial)
     - global route
     - -0.090 (global routes)
     - -0.090 (global routes)
     - +0.035 (global routes)
     - 0
     - not run
     - not measured
   * - r19
     - 18d28d9, unit fences against none, both from r13's synthesis (trial)
     - global route
     - +0.045 fenced, -0.110 without (global routes)
     - 0.000 fenced, -0.182 without (global routes)
     - +0.037 fenced, +0.063 without (global routes)
     - 0
     - not run
     - not measured
   * - r21
     - 0321d56, ``make signoff`` continued twice from unchanged stages (record r21)
     - routed, GDS, views, whole sign-off run
     - +0.182 (extracted; +0.058 on the global routes)
     - 0.000 (extracted)
     - +0.039 (extracted)
     - 0
     - 0 router markers; DRC 0 markers
     - 1.956 (routed standard cells)
   * - r22
     - f8de233, close-pair ECO from spares on the routed database of r15 (trial)
     - routed ECO, sign-off frozen, antenna, routing, LVS
     - compare stage 2.463, decision stage 1.133 (own extraction)
     - not measured
     - not measured
     - 0
     - 0 router markers, DRC stopped unfinished
     - not measured
   * - r23
     - spare clusters at the flag sites, on r21's synthesis (trial)
     - placement
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - 1.725 (placed standard cells)
   * - r24
     - LVS short of r21 traced; two nets rerouted on a copy of r21's routed database with Via1 to Via4 cuts 0.23 um apart (trial, record r24)
     - detailed routing, stopped in its second pass
     - not measured
     - not measured
     - not measured
     - not run
     - 1 router marker after the first pass (Via1 cut spacing at 0.23 um)
     - not measured
   * - r27
     - 06b49ea, spare clusters at the flag sites and a second cluster at each arbiter entry, on r21's synthesis
     - global routes
     - +0.045 (global-route parasitics)
     - 0.000
     - +0.054
     - 0
     - not run
     - 1.956 (standard cells on the global routes)
   * - r25
     - 074cb92, global-route stage alone on r21's tree database (trial r25b, record r25)
     - global route
     - +0.057 (global routes)
     - 0.000 (global routes)
     - +0.080 (global routes)
     - 0 at first routing
     - not run
     - not measured
   * - r29
     - 740b81d, revision B ECO on r28's final database (record r29), refused for one antenna violation; trial r29b with the branch on a trunk net routed clean
     - detailed routing of the changed nets
     - +0.158 (own extraction, slow)
     - 0.000
     - -0.020 (own extraction, fast; r28's own figure)
     - not run
     - not run
     - unchanged (no instance added)
   * - r30a
     - ba4be55, global-route stage alone on r28's tree database, with the macro clock trim (trial r30a, record r30)
     - global route
     - -0.208 (global routes)
     - -0.208 (global routes)
     - +0.080 (global routes)
     - 0 at first routing
     - not run
     - not measured
   * - r30b
     - bf03406, clock trim stage on a copy of r28's routed database (trial r30b, record r30)
     - detailed routing of the trimmed nets (0 violations), antenna round not finished
     - +0.159 before the trim (extracted)
     - 0.000 before the trim (extracted)
     - -0.020 before the trim (extracted, fast)
     - not read
     - 0 router violations before the antenna round, 1 antenna pin
     - not measured
   * - r26
     - 2ccb65d and b8c5e71, tree and global-route stages on r21's placement with the macro taps aimed at the window's middle (trials r26a and r26b, record r26)
     - global route
     - +0.067 (global routes, r26b)
     - 0.000
     - +0.066 (global routes, r26b)
     - 0
     - not run
     - not measured
   * - r28
     - 4f8d809, one clean ``make signoff`` (record r28)
     - sign-off, own checks
     - +0.159 (extracted; +0.003 on the global routes)
     - 0.000 (extracted)
     - -0.020 on 7 endpoints (extracted)
     - 0
     - 0 router markers; DRC 0 markers
     - 1.958 (routed standard cells)
   * - r31
     - 4f8d809, repair stage on a copy of r28's routed database, then sign-off's timing, electrical, parasitic, routing and antenna checks (record r31)
     - repair stage, final database
     - +0.212 (extracted)
     - 0.000 (extracted)
     - +0.048 (extracted)
     - not measured
     - 0 router markers; DRC not run
     - not measured
   * - r29c
     - 983a4c7, committed revision B ECO on r28's final database, with part of revision B's sign-off (record r29, section 6)
     - detailed routing of the changed nets, sign-off checks frozen, equiv, rtl, slack, electrical, parasitics, antenna, clocks, placement
     - +0.158 at slow (sign-off, revision B)
     - 0.000
     - -0.020 on 7 endpoints (sign-off, fast; revision A's miss)
     - not read
     - 0 router violations; DRC not run
     - unchanged (no instance added)
   * - r29d
     - revision B ECO with the fanout rule for spare inputs, on r28's final database (record r29, section 6)
     - detailed routing of the changed nets, refused
     - not measured
     - not measured
     - not measured
     - not read
     - 0 router violations, 1 antenna violation (``spare_67_sdfrbpq_1/D``)
     - unchanged (no instance added)
   * - r33
     - c48e109 and 2efecfc (no revision A input changed), the release ``make signoff`` (record r33)
     - sign-off, own checks
     - +0.333 (extracted; +0.071 on the global routes)
     - 0.000 (extracted)
     - +0.052 (extracted, fast)
     - 0
     - 0 router markers; DRC 0 markers
     - 1.957 (routed standard cells)
   * - r33, revision B
     - fd68247, revision B's ECO with relay inverters on r33's final database, its sign-off and own checks (record r33, section 4)
     - ECO, sign-off, own checks
     - +0.332 (extracted)
     - 0.000 (extracted)
     - +0.011 (extracted, fast)
     - not read
     - 0 router violations, 0 antennas; DRC 0 markers
     - unchanged (no instance added)
   * - r34
     - 7cadb55, ``make signoff`` with one tie cell per spare input (record r34)
     - global routing, stopped on a fanout miss renewed by each antenna round
     - not measured
     - not measured
     - not measured
     - not read
     - not routed
     - not measured
   * - r34, groute again
     - 0f95603, the global-route stage again on r34's clock tree database (record r34, section 5)
     - global routing
     - +0.005 (global routes)
     - 0.000 (global routes)
     - +0.078 (global routes, fast)
     - 0
     - not routed
     - not measured
   * - r35
     - 0f95603, the release ``make signoff`` (record r35)
     - sign-off (SIGNOFF PASS), own checks (``make spares`` 48 of 49 places)
     - +0.223 (extracted; +0.005 on the global routes)
     - 0.000 (extracted)
     - +0.051 (extracted, fast)
     - 0
     - 0 router markers; DRC 0 markers
     - 2.023 (routed standard cells)
   * - r35, revision B
     - 2b5e383, revision B's ECO with relays on every far branch, on r35's final database, its sign-off and own checks (record r35, sections 4 and 5)
     - ECO, sign-off (SIGNOFF PASS), own checks (``make spares`` 48 of 49 places, ``make reset-x`` failed on the final netlist)
     - +0.223 (extracted)
     - 0.000 (extracted)
     - +0.051 (extracted, fast)
     - not read
     - 0 router violations, 0 antennas; DRC 0 markers
     - unchanged (no instance added)
   * - r36
     - b399072, the release ``make signoff`` with spare clusters moved to the settled references on the global routes (record r36)
     - sign-off (SIGNOFF PASS), own checks (all pass)
     - +0.207 (extracted; +0.005 on the global routes)
     - 0.000 (extracted)
     - +0.052 (extracted, fast)
     - 0
     - 0 router markers; DRC 0 markers
     - 2.023 (routed standard cells)
   * - r36, revision B
     - b399072, revision B's ECO on r36's final database, its own checks, and its sign-off run, killed for memory inside ``make signoff`` and again when repeated beside revision A's run, then run a third time outside ``make signoff`` on the same build (record r36, section 5)
     - ECO, sign-off (SIGNOFF PASS), own checks (all pass)
     - +0.207 (extracted)
     - 0.000 (extracted)
     - +0.052 (extracted, fast)
     - not read
     - 0 router violations, 0 antennas; DRC 0 markers
     - unchanged (no instance added)
   * - r37 reruns
     - e1b624b, then 9dec0e8: the clock tree stage rerun on r36's placed database, global routing rerun on r36's clock tree database twice, then both stages with commit 9dec0e8's scripts (record r37, section 1)
     - global route
     - +0.079 (global routes, 9dec0e8; +0.005 from r36's clock tree, as r36)
     - 0.000
     - +0.061 (global routes, fast)
     - 0
     - not routed
     - not measured
   * - r37
     - 9dec0e8, the release ``make signoff`` of release 1.0.1, alone on the machine (record r37)
     - sign-off (SIGNOFF PASS), own checks (all pass)
     - +0.295 (extracted; +0.079 on the global routes)
     - 0.000 (extracted)
     - +0.050 (extracted, fast)
     - 0
     - 0 router markers; DRC 0 markers
     - 2.021 (routed standard cells)
   * - r37, revision B
     - 9dec0e8, revision B's ECO on r37's final database and its sign-off run (record r37, section 5)
     - ECO (0 router and 0 antenna violations); sign-off run cut off in its DRC step when the machine was shut down, build folder lost
     - not read
     - not read
     - not read
     - not read
     - 0 router violations, 0 antennas; DRC not read
     - unchanged (no instance added)
   * - r38
     - 028f9e6, the release ``make signoff`` of release 1.0.1 on a new machine, no other build or check beside it (record r38)
     - sign-off (SIGNOFF PASS), own checks (all pass), ``signoff: every step passed``
     - +0.295 (extracted; +0.079 on the global routes)
     - 0.000 (extracted)
     - +0.050 (extracted, fast)
     - 0
     - 0 router markers; DRC 0 markers
     - 2.021 (routed standard cells)
   * - r38, revision B
     - 028f9e6, revision B's ECO on r38's final database and its sign-off run (record r38, section 5)
     - sign-off (SIGNOFF PASS, 31 checks), own checks (all pass)
     - +0.295 (extracted)
     - 0.000 (extracted)
     - +0.011 (extracted, fast)
     - 0
     - 0 router violations, 0 antennas; DRC 0 markers
     - 2.021, unchanged (no instance added)
   * - r39 T1
     - b68bac5, bank clock gates, tree sized by cone and load, shared ties (record r39)
     - global route
     - -0.765 (global routes; +0.071 after the tree)
     - -1.718
     - +0.080 (fast)
     - not read
     - not run
     - 1.873 (standard cells at the tree)
   * - r39 T2
     - 498c8ca with the tree's dummy loads left out (edit not committed)
     - clock tree
     - -0.049
     - not read
     - +0.044 (fast)
     - not run
     - not run
     - not read
   * - r39 T3
     - b2d8c89, buf_16 trunk and buf_4 leaves, trunk taps, buf_4 fanout trees; sign-off of revision A with the goals of 9060469
     - sign-off of revision A (SIGNOFF FAIL: clocks, goals, record; drc and lvs run apart)
     - +0.016 (extracted; -0.070 on the global routes)
     - 0.000 (extracted)
     - +0.007 (extracted, fast)
     - 0
     - 0 router violations; DRC 0 markers
     - 1.863 (routed standard cells)
   * - r39 T4
     - T3's placement, a buf_8 beside each macro tap's driver (not kept)
     - global route
     - -0.160
     - -0.334
     - +0.068 (fast)
     - not read
     - not run
     - not read
   * - r39 T5
     - b4d72bb on T3's placement, tree buffers moved back beside their pins (reverted)
     - global route
     - -0.042
     - -0.042
     - +0.080 (fast)
     - not read
     - not run
     - not read
   * - r39 T6
     - bc58841 on T3's placement, tap wire at 0.11 ns a millimetre (reverted)
     - global route, stopped in its repair
     - not reached
     - not reached
     - not reached
     - not read
     - not run
     - not read
   * - r39 T7
     - e020fb0 on T3's placement, scan chains' first registers tapped
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - r39 T8
     - 571fcf0, release 1.1's RTL, sg13g2_buf_2 fanout trees at placement
     - global route, stopped on a clock net with three diodes (fanout 11)
     - -0.048 (after the tree)
     - -0.048 (after the tree)
     - +0.078 (fast, after the tree)
     - not read
     - not run
     - 1.780 (standard cells at the tree)
   * - r39 T9
     - e020fb0, release 1.1's RTL with buf_4 fanout trees; five gated first registers moved to free taps
     - global route
     - -1.416
     - -12.869
     - +0.080 (fast)
     - not read
     - not run
     - 1.833 (standard cells at the tree)
   * - r39 T10
     - 9bc2d31 on T8's placement, the flow of main; sign-off of revision A
     - sign-off of revision A (SIGNOFF FAIL: record only; drc and lvs passed in a run of their own)
     - +0.165 (extracted; -0.109 on the global routes)
     - 0.000 (extracted)
     - +0.049 (extracted, fast)
     - 0
     - 0 router violations; DRC 0 markers
     - 1.813 (routed standard cells)
   * - r39 T11
     - T10's route.odb, taps chosen again on the extracted layout
     - routed repair, final
     - +0.003 (flow, extracted)
     - 0.000 (flow, extracted)
     - +0.049 (flow, extracted, fast)
     - 0
     - 0 router violations
     - not read
   * - r39 T12
     - as T11, no tap onto a net that clocks a macro
     - routed repair, final
     - +0.194 (flow, extracted)
     - 0.000 (flow, extracted)
     - +0.051 (flow, extracted, fast)
     - 0
     - 0 router violations
     - not read
   * - r39 T13
     - as T12, taps chosen again in the second round
     - routed repair, stopped with EST-0104 in its second round
     - +0.194 (after the first round)
     - 0.000 (after the first round)
     - +0.035 (fast, after the first round)
     - 0
     - 0 router violations in the first round
     - not read
   * - r40
     - 4b0788e, release 1.1, revision A
     - sign-off (SIGNOFF PASS, 29 passed); own checks: clock-skew failed
     - +0.165 (extracted; -0.109 on the global routes)
     - 0.000 (extracted)
     - +0.049 (extracted, fast)
     - 0
     - 0 router violations; DRC 0 markers
     - 1.813 (routed standard cells)
   * - r40 B
     - 4b0788e, release 1.1, revision B by the ECO
     - sign-off (SIGNOFF PASS, 31 passed); own checks: clock-skew and scan-shift failed
     - +0.166 (extracted)
     - 0.000 (extracted)
     - +0.048 (extracted, fast)
     - 0
     - 0 router violations; DRC 0 markers
     - 1.813 (routed standard cells)
   * - r39 T14
     - d037df5 on T10's cts.odb, a buf_2 ahead of early macro buffers
     - final, make clock-skew (macros met, port registers not)
     - +0.174 (flow, extracted; -0.110 on the global routes)
     - 0.000 (flow, extracted)
     - +0.018 (flow, extracted, fast)
     - 0
     - 0 router violations
     - not read
   * - r41
     - 51e80cd (flow of 4b0788e), revision A rebuilt on another machine
     - views; every stage output equal to r40's digests; sign-off not repeated
     - +0.165 (flow, extracted; -0.109 on the global routes)
     - 0.000 (flow, extracted)
     - +0.049 (flow, extracted, fast)
     - 0
     - 0 router violations
     - 1.813 (routed standard cells)
   * - r41 B
     - 705d2c9 on r41's revision A, revision B by the ECO, six spare flops excepted from frozen by name
     - sign-off (SIGNOFF PASS, 31 passed); own checks: clock-skew failed
     - +0.166 (extracted)
     - 0.000 (extracted)
     - +0.048 (extracted, fast)
     - 0
     - 0 router violations; DRC 0 markers
     - 1.813 (routed standard cells)
   * - r41 T15
     - 04edc79 on r41's cts.odb, port taps again on the extracted layout, buf_2 ahead of early macro buffers
     - final, make clock-skew (passed at both corners)
     - +0.173 (flow, extracted; -0.110 on the global routes)
     - 0.000 (flow, extracted)
     - +0.017 (flow, extracted, fast)
     - 0
     - 0 router violations
     - not read
   * - r42
     - 04edc79, revision A
     - sign-off (SIGNOFF PASS, 29 passed); every own check passed, make clock-skew among them
     - +0.173 (extracted; -0.110 on the global routes)
     - 0.000 (extracted)
     - +0.017 (extracted, fast)
     - 0
     - 0 router violations; DRC 0 markers
     - 1.812 (routed standard cells)
   * - r42 B
     - 04edc79, revision B by the ECO
     - sign-off (SIGNOFF PASS, 31 passed); every own check passed
     - +0.173 (extracted)
     - 0.000 (extracted)
     - +0.017 (extracted, fast)
     - 0
     - 0 router violations; DRC 0 markers
     - 1.812 (routed standard cells)
   * - r43
     - 74008e5 (flow of 04edc79), revision A, second build of release 1.2
     - sign-off (SIGNOFF PASS, 29 passed); every own check passed; every stage output equal to r42's
     - +0.173 (extracted; -0.110 on the global routes)
     - 0.000 (extracted)
     - +0.017 (extracted, fast)
     - 0
     - 0 router violations; DRC 0 markers
     - 1.812 (routed standard cells)
   * - r43 B
     - 74008e5, revision B by the ECO
     - sign-off (SIGNOFF PASS, 31 passed); every own check passed; every output equal to r42's
     - +0.173 (extracted)
     - 0.000 (extracted)
     - +0.017 (extracted, fast)
     - 0
     - 0 router violations; DRC 0 markers
     - 1.812 (routed standard cells)
