=================================================
Run r40: release 1.1
=================================================

Run r40 is the release run of release 1.1: one ``make signoff`` from
an empty build folder in a clean checkout of commit 4b0788e. Four
threads, twelve for detailed routing, seven cores for each sign-off
run, which take turns. The run started at 18:52 UTC. It was not alone
on the machine: the revision B rebuild on trial T10's layout and the
repair-stage trials T11 to T13 of run r39 ran beside it at four
threads each, so its times are not comparable with run r38's.

Commit 4b0788e has the flow of trial T10 of run r39 (commit 9bc2d31),
the ECO of commit a8ad3d7 and, in ``runs/signoff.csv``, the figures of
T10's revision A and of revision B on T10's layout.

1. The rebuild against trial T10
================================

The build folder of trial T10 holds revision A built from the same
stage inputs as this run: the stamps of every stage list the same file
digests, and the commits in between change only documents, the ECO and
``runs/signoff.csv``. Its stages up to the placement were built by trial
T8 (commit 571fcf0) and the rest by T10 (commit 9bc2d31), in separate
invocations of ``make`` at four threads. The folder was still on the
machine, and ``scripts/compare_builds.py``
found every output of this run's revision A equal to T10's, byte for
byte, from synthesis to the views::

    compare_builds: PASS, 35 same, 0 differ, 0 missing

Revision B was built on T10's layout
by the ECO of this commit (``make revb`` in T10's build folder), and
this run's revision B equals it in every output::

    compare_builds: PASS, 17 same, 0 differ, 0 missing

``make build-digests`` wrote the digest of every stage's outputs of
both revisions to ``runs/r40_digests/``, generated files that name
their generator, for the next rebuild's comparison.

2. Stages of revision A
=======================

The flow ran from 18:52 to 19:59 UTC. Each stage's peak is the resident
memory of its own process.

============================== ========== ========= ==========================
Stage                          Time (s)   Peak (MB) Result
============================== ========== ========= ==========================
Synthesis                      49         322
Floorplan, power grid          4, 2       291, 232
Placement, repair              333, 80    1,360,    641 spare clusters
                                          917
Clock tree                     228        1,207     setup -0.048, hold +0.078
                                                    (fast)
Global route and repair        711        2,469     setup -0.109, hold +0.080
                                                    (fast), no overflow, 4
                                                    spare clusters moved
Detailed route                 1,426      7,535     0 violations
Repair on the routed layout    898        9,832     one round: 27 cells added,
                                                    3 resized, 0 violations
Final, GDS                     9, 14      917, 837
Views (slow, typical, fast,    68, 59,    1,464,
shift)                         62, 26     1,157,
                                          1,156,
                                          1,049
============================== ========== ========= ==========================

3. Sign-off of revision A
=========================

The sign-off run of revision A ran from 19:59 to 20:53 UTC and ended::

    PASS  drc          3 of 3 items passed, 3225 s
    SIGNOFF PASS longbill_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``record`` check is not applicable in a run with ``--record``,
which writes the run's figures to ``runs/signoff.csv`` instead of
comparing them. The figures it wrote equal the ones of commit 4b0788e.
The following table gives the main figures against release run r38.

=============================== ==================== ====================
Item                            Run r38 (1.0.1)      Run r40 (1.1)
=============================== ==================== ====================
Setup WNS, slow, extracted      +0.295 ns            +0.165 ns
Hold WNS, fast / slow / typ     +0.050 / +0.154 /    +0.049 / +0.086 /
                                +0.113 ns            +0.122 ns
Recovery, slow                  +2.768 ns            +0.621 ns
Port registers, clk, slow       0.235 ns             0.268 ns
Clock-pin slew, typical         110.5 ps             112.9 ps
Routed standard cell area       2,021,276 um2        1,812,567 um2
Power, sustained workload       169.1 mW             87.1 mW
IR drop, VDD / VSS              2.09 / 1.87 mV       2.02 / 1.41 mV
Loaded nets extracted           111,934              104,938
DRC markers                     0                    0
Mutants, main / control         100% / 90%           100% / 95%
=============================== ==================== ====================

The worst setup path runs from lane 0's mem_p1_even read port
(``B_DOUT[15]``) to ``slot_word[15]``. The goals of both releases,
power at most 130 mW and routed standard-cell area at most 1.85 mm2,
passed in ``goals``. The mutant check caught 30 of 30 mutants of the
main draw, one more proved equivalent, and 19 of 20 of the control
draw. Its survivor, 103, is one of the mutants that ``make
mutant-proofs`` proves to change no output.

4. Own checks of revision A
===========================

Every own check of revision A and every bad-input test passed but
``make clock-skew``, which failed at slow as on T10::

    clock_skew: FAIL slow g_lane[1].u_lane.mem_p1_odd.u_macro/A_CLK clock 0.648 ns ahead of the mean register, wanted 0.30 to 0.60
    clock_skew: FAIL slow g_lane[1].u_lane.mem_p2_even.u_macro/A_CLK clock 0.607 ns ahead of the mean register, wanted 0.30 to 0.60
    clock_skew: FAIL slow g_lane[1].u_lane.mem_p2_odd.u_macro/A_CLK clock 0.643 ns ahead of the mean register, wanted 0.30 to 0.60
    clock_skew: FAIL slow 213 port registers, insertion 2.908 to 3.339 ns, skew 0.431 ns, worst -0.258 ns from the mean at g_link[1].u_link.data_pin[20]$_DFF_P_, limit 0.21 ns

The fast corner passed. The other nine macros lay 0.345 to 0.514 ns
ahead at slow. Sign-off's ``clocks`` check, whose limit is 0.5 ns,
passed the same register at 0.268 ns. ``make spares`` found 3.59% of
the routed cell area in spares, 49 of 49 places served and 641 of 641
spare flops on clock leaves and scan chains. The scan shift went
through all nine chains (13,865 flops), no control output was unknown
after reset on the synthesized and final netlists, utilization was
51.16% at the floorplan and 60.61% routed, no TopMetal2 shape was
drawn, no routed net was split by the wire ordering, and the arbiter
kept 0.796 ns in the decision stage and 2.521 ns in the compare stage
against 0.5 ns.

5. Revision B
=============

The ECO ran from 19:59 to 20:10 UTC beside revision A's sign-off run
(397 s for the change and its routing). It used 38 spares, the
farthest 31.9 um from its site, changed 304 nets and put 44 relay
gates on long wires and ahead of scan successors, with 0 router and 0
antenna violations. Six of the eight flag registers moved onto another
clock leaf. Three of them drive a scan input directly, and those
inputs now take their data through a relay pair::

    revb_eco: spare_584_nor2_1          3.4 um  relay 1 of 2, u_ring.snap_hold[258] to spare_583_sdfrbpq_1/SCD, scan successor, 69 um
    revb_eco: spare_583_a21oi_1        32.5 um  relay 2 of 2, u_ring.snap_hold[258] to spare_583_sdfrbpq_1/SCD, scan successor, 69 um

Revision B's sign-off run ran from 20:53 to 21:48 UTC and ended::

    PASS  drc          3 of 3 items passed, 3227 s
    SIGNOFF PASS longbill_tf_revb: 31 passed; not applicable: rebuilt, levels, record

Setup was +0.166 ns at slow and hold +0.048 ns at fast, +0.086 ns at
slow and +0.120 ns at typical. ``frozen`` found no change of ports,
pins, outline, placement or base layers, and the four revision B
faults were caught by the bench. Power was 87.1 mW and the IR drop
2.02 mV on VDD and 1.41 mV on VSS.

6. Own checks of revision B
===========================

The base-layer XOR found no difference below the metal stack, all 17
share cones follow the close-pair rule, and spares, utilization, reset
X, arbiter reserve (0.775 ns and 1.973 ns), TopMetal2 and the wire
order passed, as did the bad-input tests of the XOR, the cones and the
revision field. ``make clock-skew`` failed as on revision A (the same
three macros and the same link register). ``make scan-shift`` failed
too, although the simulation shifted every chain with no wrong bit::

    scan_shift: FAIL netlist runs scan_in[6] through 1320 flops to no port, 0 scan inputs on \u_ring.snap_hold[257], the database 1631 flops to scan_out[6]
    scan_shift: FAIL netlist runs scan_in[8] through 688 flops to no port, 0 scan inputs on \u_ring.cut_hold[65], the database 820 flops to scan_out[8]

The check traces each chain in the netlist through buffers and hold
cells only, and stopped at the relay pairs of section 5. This run's
failure stands. Commit 52cbdf9 lets the trace pass through inverting
spare gates on their relay pins and counts the inversions. A scan
input reached through an odd count is named as inverted, and
``make scan-shift-bad`` now also puts one spare inverter into a chain
of the netlist and must see that failure. With that commit's check,
``make scan-shift`` on this run's revision B and ``make
scan-shift-bad`` on its revision A were run again on this run's build
folder afterwards. Both passed::

    scan_shift: the netlist connects every chain as the database records it
    scan_shift: all 9 chains shift 13865 flops on build/longbill_tf_revb/final.v
    scan_shift: FAIL netlist runs scan_in[0] through 310 flops to an inverted scan input on \g_lane[0].u_fit.cand_chi[8]$_SDFFCE_PP1P_, after \cand_chi[0], the database 1628 flops to scan_out[0]
    scan-shift-bad: the broken chain, the inverted chain and the missing netlist were caught

The same check also passed on revision A's final netlist of this run.

7. Where the cells and the power go
===================================

``make accounting`` ran among revision A's own checks. The cell area by
class and stage is given below, in um2. Filler cells and macros are
left out of the total, as sign-off's cell area leaves them out, and the
scan stage is the floorplan database, whose netlist has the scan
flip-flops and no buffers.

============== ========= ========= ========= ========= ========= ========= =========
Class          Synthesis Scan      Placement Repair    Clock     Global    Final
                                                       tree      route
============== ========= ========= ========= ========= ========= ========= =========
Flip-flops     647,828   839,777   839,779   839,795   839,799   839,860   839,860
Logic          470,826   470,826   470,837   470,851   470,878   471,069   471,080
Inverters      36,876    36,876    36,876    36,878    36,878    36,903    36,903
Buffers        74,327    0         73,946    123,620   123,909   130,040   130,247
Clock tree     0         0         0         0         114,993   115,251   115,251
Hold delay     0         0         0         0         24,233    42,375    42,653
Ties           167       167       91,620    41,521    41,521    41,521    41,521
Spares         0         0         65,130    65,130    65,130    65,130    65,130
Spare ties     0         0         60,478    60,478    60,478    60,478    60,478
Antenna diodes 0         0         0         0         0         6,842     7,071
Clock gates    2,375     2,375     2,375     2,375     2,375     2,375     2,375
Total          1,232,398 1,350,021 1,641,040 1,640,648 1,780,193 1,811,844 1,812,568
============== ========= ========= ========= ========= ========= ========= =========

The totals are standard cells alone, as sign-off's cell area is.
Against run r38, the final standard-cell area fell by 208,708 um2: the
clock tree by 32,347 um2 (buf_4 leaves), the ties by 50,099 um2
(shared), the buffers by 101,583 um2 (buf_2 fanout trees at placement),
the logic by 34,891 um2 and the inverters by 1,885 um2 (already at
synthesis, where the gated banks lose their load multiplexers), and the spares by
5,995 um2 and the spare ties by 5,566 um2 (641 clusters against 700).
The hold delay cells grew by 21,539 um2 and the clock gates by
1,912 um2.

Sign-off's per-instance power of the sustained workload, grouped by
``make accounting``, is given below.

=============================== ======== ========= ==================
Group                           Cells    Power     Run r38
=============================== ======== ========= ==================
Clock tree                      3,880    30.5 mW   76.5 mW
Flip-flops                      13,224   30.3 mW   62.5 mW
Macros                          12       10.1 mW   10.1 mW
Other buffers                   11,754   7.3 mW    10.9 mW
Spares                          4,179    3.9 mW    4.3 mW
Logic and inverters             58,166   4.3 mW    4.4 mW
Hold delay cells, clock gates   2,689    0.8 mW    0.5 mW
Total                                    87.1 mW   169.2 mW
=============================== ======== ========= ==================

The gated flip-flops (10,936 of them) take 15.4 mW and the free-running
ones (2,288) 14.9 mW. Of the clock tree, the gated branches below the 77
clock gates take 9.8 mW, and the free-running tree 20.6 mW, of which
the leaf level (615 buffers) takes 6.2 mW and the level above it
5.0 mW.

8. Left open
============

* ``make scan-shift`` failed on revision B in this run (section 6).
  Its check is mended after the release and passes on this run's
  files, so no row stands for it.
* ``make clock-skew`` fails on both revisions: three of lane 1's macros
  0.607 to 0.648 ns ahead at slow, against 0.30 to 0.60 ns, and one
  link pin register 0.258 ns before the mean, against the project's
  0.21 ns. The taps are chosen on the global routes, whose delays
  differ from the extraction by more than the window allows (run
  record r39, section 8). Trials T11 to T13 chose them again on the
  extracted layout: the port registers then passed, but the macros
  did not, and none of it is in this release. After the release,
  commit d037df5 puts a buf_2 ahead of an early macro's clock buffer,
  and trial T14 had every macro in the window (record r39, section 9).
* Hold delay cells take 42,653 um2, twice run r38's, most of them on
  scan paths between gated and free-running clock trees.
