=================================================
Run r33: the release run of both revisions
=================================================

Run r33 is one ``make signoff`` from an empty build folder in a clean
checkout. It is the first whole run with the repair stage on the routed
layout in the chain to ``make final``, with the hold repairs keeping
the arbiter's 6.3 ns limit, with a ring-clock spare cluster at each
clear bit of CUT_CHI, and with both revisions signed off side by side.
Four threads, twelve for detailed routing, seven cores for each
sign-off run.

The run started at 00:46 UTC on commit c48e109. While revision A was
at global routing, the checkout moved to 2efecfc (01:12), which adds
the flag register names of the ECO (run r32) and removes the pending
row of ``slack``. No file that a revision A stage reads changed, so
every stage's content stamp is the one that 2efecfc gives. Revision
B's first ECO failed (section 4). The script was mended in fd68247,
which changes only ``eco/revb_eco.tcl``, the checkout moved there at
02:55, and revision B's branch (``make signoff-revision-b``) ran again
on r33's revision A database. That sign-off run was killed at 03:28
by the kernel's out-of-memory killer, while a routing trial of this
record (section 2) ran beside both sign-off runs, and revision B's
branch ran a third time from 04:15, alone, with twelve cores.

1. Stages of revision A
=======================

The stages ran in the times below.

============================== ========== ===================================
Stage                          Time (s)   Result
============================== ========== ===================================
Synthesis                      121
Placement, repair              445, 129   612 spare clusters, 4.12% of the
                                          placed area
Clock tree                     541        setup +0.182, hold +0.053 (fast)
Global route and repair        1,082      setup +0.071, hold +0.080 (fast),
                                          no overflow
Detailed route                 2,101      0 violations, 0 antenna nets
Repair on the routed layout    1,141      one round: 33 cells added, 1
                                          resized, 35 nets rerouted, 0
                                          violations, 0 antennas
Final, GDS, views              15, 27,    slow, typical and fast Liberty
                               466
============================== ========== ===================================

The routed layout read +0.333 ns of setup and +0.014 ns of hold at fast
on its own extraction before the repair, and +0.333 and +0.052 ns after
it. The macro clock taps read 0.427 to 0.593 ns of advance on the
global routes.

2. Sign-off of revision A
=========================

The sign-off run ended::

    SIGNOFF FAIL longbill_tf (not signed off): 28 passed; failed: parasitics;
        not applicable: frozen, rebuilt, levels, faults, record

The table compares its figures with run r28's, extracted with 5% OCV.

================================ ========================= =========================
Figure                           r28                       r33
================================ ========================= =========================
Setup WNS, slow, both modes      +0.159 ns                 +0.333 ns
Hold WNS, fast, both modes       -0.020 ns on 7 endpoints  +0.052 ns
Hold WNS, slow / typical         +0.021 / +0.017 ns        +0.117 / +0.110 ns
Slew, capacitance, fanout        no miss                   no miss
Clock-pin slew                   104 ps                    113 ps
Port-register skew (sign-off)    0.441 ns                  0.363 ns
Mutants                          96.7%, 90% control        100%, 90% control
DRC                              0 markers                 0 markers (5,505 s)
LVS                              clean                     clean
IR drop, power                   0.29%, 168.7 mW           0.23%, 168.4 mW
Parasitics                       every net extracted       2 spare tie nets split
================================ ========================= =========================

The repair stage removed r28's hold miss, and every timing, electrical,
clock, DRC and LVS check passed. The parasitics check failed at every
corner::

    fail slow_1p08V_125C: 2 of 104091 loaded nets have no or partial
        parasitics (unrouted or open?): spare_423_low, spare_521_low

Both are tie-low nets of spare clusters, as in runs r13 and r21.
``make net-parts`` finds each in one part joined in metal alone, with
every pin on it, and the wire ordering that the extraction runs first
orders each into two trees::

    net_parts: FAIL spare_423_low orders into 2 trees
    net spare_423_low: 74 wire shapes in 1 part(s) joined in metal alone

Rerouting both nets on a copy of r33's final layout (an incremental
global and detailed route of the two nets, 0 violations, 0 antennas,
1,665 s) left ``spare_521_low`` whole and ``spare_423_low`` split
again. The row ``longbill_tf:parasitics`` returns to the pending list
as a fault of the command, with ``make net-parts`` and LVS standing in.

3. Own checks of revision A
===========================

Every own check passed. The table gives their results on the final
database.

=================== ==================================================
Check               r33
=================== ==================================================
Scan shift          9 of 9 chains, 13,836 flops
Reset X             no control output unknown, both netlists
Spares              3.63%, 49 of 49 places, 612 flops on clock leaves
                    and chains
Utilization         51.87% at the floorplan, 63.55% routed
TopMetal2           no shape
Clock skew          macro advance 0.365 to 0.561 ns at slow, met at
                    fast; port registers within 0.079 ns of the mean
Arbiter reserve     compare stage 2.563 ns, decision stage 1.908 ns
=================== ==================================================

The macro advance and the arbiter reserve, which missed in r28, are
met, so their pending rows go. One bad-input test failed:
``arbiter-reserve-bad`` expected the decision stage to fall short of
0.5 ns against a 6.0 ns clock, and the stage kept 0.908 ns there. Its
bad input is now a 4.0 ns clock, which fails both stages on r33's
layout (-0.437 and -1.092 ns), and the missing SPEF still fails. Every
other bad-input test failed as it must.

4. Revision B
=============

The first ECO mapped both changes but was refused for one antenna
violation on ``u_ring.cut_hold[64]``, the new wire from the holding
flip-flop at clear bit 12 to its clear gate at plane 1's drop event,
about 1,160 um of route::

    Net: u_ring.cut_hold\[64\]
      Pin:   spare_73_nand2_1/B (sg13g2_nand2_1)
      Cumulative area ratio:  516.50
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
    revb_eco: FAIL 1 antenna violations left

The new ring-clock cluster at clear bit 13 worked: ``cut_hold[65]``
took ``spare_69_sdfrbpq_1`` 12.1 um from its bit, with a clock branch
of 98.7 um, where run r29 clocked it over 684 um. The long wires now
run between the clear bits and the drop events instead. The script
was changed to cut every new connection longer than 250 um with pairs
of free spare inverters along its line. On r33 that took 14 inverters
on six connections of 335 to 832 um, and the ECO then routed with 0
router and 0 antenna violations in 709 s: 38 spares for the function,
farthest 28.1 um from its site, and 188 nets changed.

Revision B's own checks passed in the second branch run, with the SPEF
that the killed run had already written, and again in the third: scan
shift (9 chains, 13,836 flops), reset X on both netlists, spares (49 of
49 places), utilization (63.55%, no cell added), TopMetal2, clock skew
(both corners), the arbiter reserve on revision B's extraction (compare
2.311 ns, decision 1.876 ns), the base-layer XOR (no difference on the
10 layers with shapes below the metal stack) and the share cones, with
every bad-input test failing as it must.

Revision B's third branch run signed it off alone, with twelve cores,
from 04:15 to 05:52 UTC. It ended::

    SIGNOFF FAIL longbill_tf_revb (not signed off): 30 passed; failed:
        parasitics; not applicable: rebuilt, levels, record

The table gives its figures beside revision A's.

================================ ========================= =========================
Figure                           Revision A                Revision B
================================ ========================= =========================
Setup WNS, slow, both modes      +0.333 ns                 +0.332 ns
Hold WNS, fast / slow / typical  +0.052 / +0.117 / +0.110  +0.011 / +0.117 / +0.084
Equivalence                      ``equiv``, ``rtl`` pass   ``equiv``, ``rtl`` pass
Frozen layout                    not applicable            0 cells added, removed,
                                                           moved or resized, clock
                                                           tree kept but for the 6
                                                           excepted spare flops
Mutants                          100%, 90% control         96.7%, 90% control
DRC, LVS                         clean                     clean (DRC 5,740 s)
IR drop, power                   0.23%, 168.4 mW           0.23%, 168.2 mW
Parasitics                       2 spare tie nets split    the same 2 nets
================================ ========================= =========================

The ``rtl`` check passed with 43,673 compare points, three of them on
random cycles as in revision A, so the flag registers' names of run r32
work on the routed ECO. Revision B's hold at fast is its own: the worst
path runs from ``spare_71_sdfrbpq_1`` (``snap_hold[257]``, whose clock
the ECO moved to the core's gated hold clock) to the next cell of its
scan chain, ``g_link[0].u_link.data_pin[1]``, and keeps 0.011 ns.

5. Not done
===========

The run is one clean rebuild of revision A, but revision B's branch
ran three times: after the ECO failure, and after the killed sign-off
run. The parasitics check fails on both revisions on the same two
spare tie nets, a fault of the command's wire ordering, so neither
revision is signed off. Its cause in the router's shapes, which the
reroute did not remove, was not traced further.
