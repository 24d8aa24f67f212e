=================================================================
Run r42: release run of commit 04edc79
=================================================================

Run r42 is one ``make signoff`` from an empty build folder in a clean
checkout of commit 04edc79, the flow of trial T15 (run record r41,
section 5): the buf_2 ahead of early macro buffers on the global
routes and the port taps chosen again on the extracted layout. Four
threads, twelve for detailed routing, seven cores for each sign-off
run, which take turns. It started at 07:53 UTC beside run r41's
revision B sign-off and a local CI run, so its times are not
comparable with those of a run alone.

1. Stages of revision A
=======================

The flow ran from 07:53 to 09:42 UTC. Its final database and netlist
equal trial T15's byte for byte.

============================== ========== ========= ==========================
Stage                          Time (s)   Peak (MB) Result
============================== ========== ========= ==========================
Synthesis                      74         322
Placement, repair              425, 140   1,358,
                                          915
Clock tree                     403        1,208
Global route and repair        1,432      2,468     setup -0.110, hold -0.008
                                                    (fast), no overflow
Detailed route                 2,286      7,485     0 violations
Repair on the routed layout    1,443      9,789     23 port buffers retapped,
                                                    29 cells added, 3 resized
Final, GDS                     11, 17     916, 836
============================== ========== ========= ==========================

2. Sign-off of revision A
=========================

The sign-off run of revision A ran from 09:42 to 10:45 UTC and ended::

    SIGNOFF PASS longbill_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The following table gives the main figures against release run r40.

=============================== ==================== ====================
Item                            Run r40 (1.1)        Run r42
=============================== ==================== ====================
Setup WNS, slow, extracted      +0.165 ns            +0.173 ns
Hold WNS, fast / slow / typ     +0.049 / +0.086 /    +0.017 / +0.087 /
                                +0.122 ns            +0.126 ns
Recovery, slow                  +0.621 ns            +0.644 ns
Port registers, clk, slow       0.268 ns             0.191 ns
Clock-pin slew, typical         112.9 ps             105.7 ps
Routed standard cell area       1,812,567 um2        1,812,415 um2
Power, sustained workload       87.1 mW             87.1 mW
IR drop, VDD                    2.02 mV              1.99 mV
DRC markers                     0                    0
Mutants, main / control         100% / 95%           96.7% / 95%
=============================== ==================== ====================

Hold at fast kept 17 ps, against 49 ps in r40. The trial's flow read
the same margin (record r41, section 5), and its cause was not traced
in this run. The mutant check caught 29 of 30 mutants of the main
draw, with none proved equivalent within the check (r40: 30 of 30 and
one proved equivalent). Its survivor is mutant 16, which the proof
``proof-count_16`` of ``make mutant-proofs`` shows to change no
output. That proof was not run in this release run::

    survivor 16 (all): rtl/longbill_tf.sv:511: bit 1 of 'count_inc[11] + 3'(candidate[l])' stuck at 0 in 'count_inc[11] + 3'(candidate[l])', in the logic of u_ring.u_core.count_inc (Yosys's $add, pin A, bit 1 of 2)

``--record`` wrote the new figures of revision A to
``runs/signoff.csv``.

3. Own checks of revision A
===========================

Every own check of revision A and every bad-input test passed,
``make clock-skew`` among them::

    clock_skew: slow 213 port registers, insertion 2.963 to 3.267 ns, skew 0.304 ns, worst -0.192 ns from the mean at u_ring.u_core.cut_copy[11]$_DFF_PN0_
    clock_skew: slow corner within limits, see build/longbill_tf/own/clock_skew/clock_skew_slow.rpt
    clock_skew: fast 213 port registers, insertion 1.402 to 1.558 ns, skew 0.157 ns, worst -0.108 ns from the mean at g_link[2].u_link.data_pin[4]$_DFF_P_
    clock_skew: fast corner within limits, see build/longbill_tf/own/clock_skew/clock_skew_fast.rpt

The twelve macros lay 0.353 to 0.554 ns ahead of the register mean at
slow, as in T15. The scan shift went through all nine chains (13,865
flops), no control output was unknown after reset on the synthesized
and final netlists, ``make spares`` met every target, utilization was
51.16% at the floorplan and 60.60% routed, no TopMetal2 shape was
drawn, no routed net was split by the wire ordering, and the arbiter
kept 0.811 ns in the decision stage and 2.528 ns in the compare stage against 0.5 ns.

4. Revision B
=============

The ECO ran from 09:42 to 09:56 UTC (490 s) and used 38 spares, the
farthest 31.9 um from its site, with 0 router and 0 antenna
violations. It reclocked the same six spare flip-flops as in run r41,
and ``scripts/frozen_except.py`` passed on its netlists. Revision B's
sign-off run ran from 10:45 to 11:58 UTC and ended::

    SIGNOFF PASS longbill_tf_revb: 31 passed; not applicable: rebuilt, levels, record

It read setup +0.173 ns at slow and hold +0.017 ns at fast. ``frozen``
passed with 0 changes in every kept item, the six named spare
flip-flops as its only allowed clock-tree changes and no except name
unmatched. Every own check of revision B and every bad-input test
passed, ``make clock-skew`` at both corners among them, and ``make
signoff`` ended::

    signoff: every step passed

5. Checks after the run
=======================

``make mutant-proofs``, ``make gating-equiv`` and ``make
compare-builds`` are not part of ``make signoff``. The first two read
only the RTL, and were run with their bad-input tests on commit
74008e5, whose RTL, tests and ECO patch are those of 04edc79. Every
proof passed, survivor 16 among them, and every bad input gave its
counterexample::

    prove: count_16 PASS (1 s)
    mutant-proofs-bad: the four counterexamples and the missing file were caught
    gating-equiv-bad: the five wrong enables were caught

``make build-digests`` wrote the digest lists of this run's stage
outputs of both revisions to ``runs/r42_digests/`` (35 files of
revision A and 17 of revision B, the same files as run r40's lists).

``make net-compare`` was run on this run's ``groute.odb``,
``route.odb`` and slow-corner sign-off SPEF. The SPEF is of the final
layout, so the 1,107 warnings of its read name cells and pins that the
repair on the extracted layout added or moved after ``route.odb``
was written. The 20 nets of highest capacitance on the 100 worst setup
paths were compared, and the extracted capacitance lay within 0.87 to
1.22 times the global-route estimate, 18 of the 20 within 20%. The
global and detailed lengths differ by 1% at most::

    #  global_estimate detailed_at_flow_rc extracted extracted/global
    4  312.6           310.6               378.1     1.21
    10 226.3           224.8               196.8     0.87
    15 153.9           154.8               188.1     1.22

Sign-off's hold report at fast was read for the 17 ps of section 2.
The worst path runs from ``u_outer.read_hits3[295]`` on the outer read
bank's gated clock (arrival 1.283 ns) to ``u_issuer.seed_hit3[7]`` on
the seed issuer's lane 0 gate (arrival 2.176 ns), through one
sg13g2_dlygate4sd3_1 of 0.416 ns. The capture clock spends 0.280 and
0.272 ns in two stages of the issuer's gated tree
(``clkbuf_2_0_0_u_issuer.g_lane[0].seed_clk`` and the stage after it),
where its other stages take 0.06 to 0.07 ns. On release 1.1's layout
(revision B of run r41) the worst paths at fast were of the same kind,
from the outer read banks to the issuer's seed registers, at +0.048 ns.
Why run r42's tree leaves them 31 ps less was not traced::

    0.0168 u_outer.read_hits3[295]$_DFF_P_  ->  u_issuer.seed_hit3[7]$_DFF_P_
    0.0351 u_outer.read_hits3[485]$_DFF_P_  ->  u_issuer.seed_hit3[5]$_DFF_P_
    0.0468 u_outer.read_hits3[299]$_DFF_P_  ->  u_issuer.seed_hit3[11]$_DFF_P_

Run r43, a second build of the same flow from commit 74008e5, gave
every stage output of both revisions equal to these digests (run
record r43).
