=================================================================
Run r41: revision B's frozen clock tree, and port taps (T15)
=================================================================

Run r41 rebuilt release 1.1's layout on a new machine with an empty
build folder and signed off revision B again with a ``[frozen]`` table
that excepts six named spare flip-flops instead of all 641. Trial T15
ran beside it on the run's clock tree and tried the port taps of the
repair stage together with the macro buffer of the global routes.
Four threads, twelve for detailed routing, seven cores for the
sign-off run.

1. Rebuild of release 1.1
=========================

The flow of commit 51e80cd is that of release commit 4b0788e. The
commits in between change documents, run records and the scan-shift
check, and two flow changes that later commits take out again
(4a9dfd1 by 2ecfac4, d037df5 by 51e80cd).
``make final views`` and ``make revb`` ran from 05:48 to 07:50 UTC at
commit 51e80cd, beside trial T15 from the global routes on. Revision B
was then signed off at commit 705d2c9, which changes only the sign-off
configurations, the Makefile's check targets, a new check and its
bad-input test and the README, none of them a stage input, so ``make``
rebuilt nothing. ``make compare-builds COMPARE_WITH=runs/r40_digests``
found every output of both revisions equal to release run r40's::

    compare_builds: PASS, 35 same, 0 differ, 0 missing
    compare_builds: PASS, 17 same, 0 differ, 0 missing

The figures of the flow match too (setup +0.165 ns at slow and hold
+0.049 ns at fast after the repair on the routed layout). Revision A's
sign-off run was not repeated, since its layout equals r40's byte for
byte. Its configuration changed only in the two port budgets of
section 3, which an early run on this run's placement matched and
passed (``sdc`` 21 of 21, no unmatched entry).

====================== ========== ========= ===========================
Stage                  Time (s)   Peak (MB) Note
====================== ========== ========= ===========================
Synthesis              77         323
Placement, repair      311, 108   1,359,
                                  915
Clock tree             339        1,206
Global route, repair   1,226      2,469
Detailed route         2,622      7,358     beside T15's routing
Repair, routed         1,439      9,775     one round
Revision B ECO         438        6,534     0 router, 0 antenna
                                            violations
Revision B sign-off    5,248      10,836    07:50 to 09:17 UTC
====================== ========== ========= ===========================

2. Revision B's frozen table
============================

The ``[frozen]`` table kept ``clock_tree`` but excepted the pattern
``spare_*_sdfrbpq_1``, which matches every spare flip-flop, so the
comparison checked the clock connection of none of them. The ECO moves
the clock pin of six, the flag registers that load behind a clock gate
in revision B's RTL. Its flag table on this layout::

    revb_eco: spare_65_sdfrbpq_1       10.3 um  cut_hold[64] <= cut_chi[12], no reset, clock clknet_3_3_0_u_ring.u_chain.hold_clk (198.5 um)
    revb_eco: spare_66_sdfrbpq_1       11.5 um  cut_hold[65] <= cut_chi[13], no reset, clock clknet_3_3_0_u_ring.u_chain.hold_clk (267.3 um)
    revb_eco: spare_70_sdfrbpq_1        9.0 um  overflow_flag[0], core reset, its own clock clknet_leaf_292_clk_regs
    revb_eco: spare_71_sdfrbpq_1       12.1 um  overflow_flag[1], core reset, its own clock clknet_leaf_261_clk_regs
    revb_eco: spare_68_sdfrbpq_1       11.8 um  snap_hold[257] <= overflow_flag[0], no reset, clock clknet_leaf_35_u_ring.u_core.hold_clk (11.8 um)
    revb_eco: spare_584_sdfrbpq_1      31.9 um  snap_hold[258] <= overflow_flag[1], no reset, clock clknet_leaf_36_u_ring.u_core.hold_clk (5.7 um)
    revb_eco: spare_67_sdfrbpq_1        9.9 um  flag_image[0] <= snap_hold[257], ring reset, clock clknet_leaf_36_u_ring.u_chain.image_clk (9.9 um)
    revb_eco: spare_64_sdfrbpq_1        7.6 um  flag_image[1] <= snap_hold[258], ring reset, clock clknet_leaf_35_u_ring.u_chain.image_clk (42.2 um)

The table now excepts exactly those six by name (commit 705d2c9), and
its comment and reason say what the ECO does. A run of ``frozen``
alone passed, and so did the whole sign-off run::

    PASS  frozen       8 of 8 items passed, 533 s
            note: clock_tree: frozen.except allows 6 changes
    SIGNOFF PASS longbill_tf_revb: 31 passed; not applicable: rebuilt, levels, record

Its items read 0 changes for ports, pins, pin order, outline,
placement, base layers and the clock tree, and ``listed`` read "0
frozen.except names that match no change", so each of the six names
is one of the changes. No spare flip-flop outside the six changed.
The figures that ``--record`` wrote equal those in
``runs/signoff.csv``. Setup +0.166 ns at slow and hold +0.048 ns at
fast, as in r40.

The new ``make frozen-except`` (``scripts/frozen_except.py``) reads
both revisions' netlists and fails unless the except list names
exactly the spare flip-flops whose clock net differs::

    frozen_except: 641 spare flip-flops compared, 6 on a new clock net, 6 except entries
    frozen_except:   spare_584_sdfrbpq_1      clknet_leaf_238_clk_regs -> clknet_leaf_36_u_ring.u_core.hold_clk
    frozen_except:   spare_64_sdfrbpq_1       clknet_2_3_0_ring_clk_regs -> clknet_leaf_35_u_ring.u_chain.image_clk
    frozen_except:   spare_65_sdfrbpq_1       clknet_2_1_0_ring_clk_regs -> clknet_3_3_0_u_ring.u_chain.hold_clk
    frozen_except:   spare_66_sdfrbpq_1       clknet_2_1_0_ring_clk_regs -> clknet_3_3_0_u_ring.u_chain.hold_clk
    frozen_except:   spare_67_sdfrbpq_1       clknet_2_1_0_ring_clk_regs -> clknet_leaf_36_u_ring.u_chain.image_clk
    frozen_except:   spare_68_sdfrbpq_1       clknet_leaf_238_clk_regs -> clknet_leaf_35_u_ring.u_core.hold_clk
    frozen_except: PASS the except list names exactly the reclocked spare flip-flops

Its bad-input test failed it on the old pattern, on spare_0, which the
ECO leaves alone, moved onto spare_64's clock net, on revision A's
netlist read as revision B and on a missing netlist::

    frozen_except: FAIL except entry spare_*_sdfrbpq_1 is a pattern and covers 641 spare flip-flops
    frozen_except: FAIL spare_0_sdfrbpq_1 moved from clock net clknet_leaf_419_clk_regs to clknet_leaf_35_u_ring.u_chain.image_clk but is not excepted
    frozen_except: FAIL except entry spare_64_sdfrbpq_1 is not a spare flip-flop with a new clock net

3. The other lists
==================

Every ``except``, waiver and exception list of both configurations
was read for a pattern wider than its reason. The inserted ports
``scan_in*`` and ``scan_out*`` are the nine chains' pins, all
stitched at placement. The crossing lists name the handshake, status
and holding registers of the reason and nothing else. The port budget
``scan_*`` was written for chains 0 to 7 but also matched the ring
chain's ``scan_in[8]`` and ``scan_out[8]``, which then had to meet only
the core pins' 2.8 ns. Both configurations now give these two pins the
ring pins' 22.5 ns, which the SDC already sets. The SDC's own
exceptions were not changed.

4. Own checks of revision B
===========================

Every check of ``make revb-checks`` passed but ``make clock-skew``,
which failed at slow as in r40 (lane 1's mem_p1_odd, mem_p2_even and
mem_p2_odd 0.648, 0.607 and 0.643 ns ahead, port register 0.258 ns
from the mean). The scan shift went through all nine chains (13,865
flops), the base layers equal revision A's, ``make spares`` found 641
of 641 spare flops on clock leaves and chains, and every bad-input
test of ``make revb-checks-bad`` passed.

5. Trial T15: port taps on the extracted layout
===============================================

T15 is the flow of commit 04edc79: the buf_2 ahead of a macro buffer
still early on the global routes (trial T14, record r39 section 9),
and, in the first repair round on the extracted layout, the port taps
chosen once more with 0.07 ns a millimetre of tap wire. Unlike trial
T12 (record r39, section 8), no macro buffer moves and a port buffer
on a net that clocks a macro stays. T15 started from this run's
``cts.odb``, copied with its stamps, so its stages up to the clock tree
are r40's. Of 56 port buffers, 27 lay more than 0.12 ns from the
register mean of 3.275 ns, none on a macro net, and 23 moved::

    postroute: 27 of 56 port_clock_buffer_* outside 0.12 ns of 3.275 ns, 27 movable
    postroute: 23 tap buffers moved
    postroute: round 1 added 29 cells, resized 3, moved 0, removed 0

``make clock-skew`` passed at both corners::

    clock_skew: slow 213 port registers, insertion 2.963 to 3.267 ns, skew 0.304 ns, worst -0.192 ns from the mean at u_ring.u_core.cut_copy[11]$_DFF_PN0_
    clock_skew: slow corner within limits, see build/longbill_tf/own/clock_skew/clock_skew_slow.rpt
    clock_skew: fast 213 port registers, insertion 1.402 to 1.558 ns, skew 0.157 ns, worst -0.108 ns from the mean at g_link[2].u_link.data_pin[4]$_DFF_P_
    clock_skew: fast corner within limits, see build/longbill_tf/own/clock_skew/clock_skew_fast.rpt

The following table gives the macro clock advance at slow (A port),
in ns.

========================= ======= =======
Macro                     r40     T15
========================= ======= =======
lane 0 mem_p1_even        0.367   0.382
lane 0 mem_p1_odd         0.346   0.353
lane 0 mem_p2_even        0.367   0.385
lane 0 mem_p2_odd         0.346   0.354
lane 1 mem_p1_even        0.514   0.499
lane 1 mem_p1_odd         0.648   0.554
lane 1 mem_p2_even        0.607   0.487
lane 1 mem_p2_odd         0.643   0.550
lane 2 mem_p1_even        0.467   0.475
lane 2 mem_p1_odd         0.462   0.482
lane 2 mem_p2_even        0.464   0.472
lane 2 mem_p2_odd         0.450   0.469
Port registers, worst     0.258   0.192
========================= ======= =======

At fast the macros lay 0.157 to 0.287 ns ahead. After the repair the
flow read setup +0.173 ns at slow and hold +0.017 ns at fast (r40:
+0.165 and +0.049 ns). The trial ran with the proc of commit 4a9dfd1
with the macro band set to 10 ns. Commit 04edc79 keeps only its port
part, and the repair stage rerun with it in T15's folder wrote the
same ``postroute.odb``, ``final.odb`` and ``final.v``, byte for byte.
The lower hold margin at fast was not traced here. T15 was not signed
off on its own, and release run r42 of commit 04edc79 is its sign-off.
