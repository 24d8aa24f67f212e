=================================================
Run r38: release 1.0.1
=================================================

Run r38 is the release run of release 1.0.1: one ``make signoff`` from
an empty build folder in a clean checkout of commit 028f9e6, on a new
machine of the same kind, with no other build or check running. Four
threads, twelve for detailed routing, seven cores for each sign-off
run, which take turns. The run started at 05:40 UTC.

Commit 028f9e6 has the flow, ECO and sign-off scripts of commit
9dec0e8, whose release run r37 gave SIGNOFF PASS for revision A. The
machine of run r37 was shut down while revision B's sign-off run was in
its DRC step, so that run never ended, and its build folder was lost
with the machine. The commits after 9dec0e8 add ``make accounting``,
which ``make signoff`` now runs among revision A's own checks, and
documents.

1. The rebuild against run r37
==============================

Run r37's outputs are gone, so this run is compared with it by the
figures that its record gives for every stage, setup at slow and hold
at fast. Every one of them came out the same on the new machine.

============================== ============================ ============================
Stage, figure                  Run r37                      Run r38
============================== ============================ ============================
Clock tree, setup / hold       +0.191 / +0.078 ns           +0.191 / +0.078 ns
Global routes, setup / hold    +0.079 / +0.061 ns           +0.079 / +0.061 ns
Spare clusters moved           662, 432, 224, 225, 239 and  the same six, by the same
                               230                          distances, on the same leaves
Detailed route                 0 violations, antenna passes 0 violations, antenna passes
                               of 15, 1 and 0 nets          of 15, 1 and 0 nets
Routed repair                  11 cells added, 2 resized,   11 cells added, 2 resized,
                               28 nets changed              28 nets changed
Routed, before repair          +0.295 / +0.032 ns           +0.295 / +0.032 ns
Routed, after repair           +0.295 / +0.050 ns           +0.295 / +0.050 ns
============================== ============================ ============================

The same figures are not the same bytes. So that the next rebuild can
be compared byte for byte without this machine, ``make build-digests``
wrote the SHA-256 digest of every stage's outputs of both revisions
to ``runs/r38_digests/``, generated files that name their generator.
``make compare-builds COMPARE_WITH=runs/r38_digests`` compares a build
folder with them, and passed on this run's own build (35 and 17
files). A second build of commit 028f9e6 on this machine is compared
in section 8.

2. Spare clusters and their clock leaves
========================================

The global-route stage moved the same six spare clusters as run r37,
by the same distances, and gave each flop the same leaf. Two of them
are on leaf buffers of their own, and every flop's leaf stays within
the tree's longest, 117 um (``groute_spares.rpt``)::

    cluster 662 moved 173 um to lane 0, slice 2
    cluster 662 flop on leaf buffer spare_leaf_buffer_662 from clknet_8_113_0_clk_regs, leaf span 2 um, branch span 207 um, was 170 um (its own leaf would span 273 um, longest leaf of the tree 117 um)
    cluster 432 moved 62 um to lane 1, slice 10
    cluster 432 flop stays on leaf clknet_leaf_1031_clk_regs, span 89 um (longest leaf of the tree 117 um)
    cluster 224 moved 63 um to lane 2, slice 4
    cluster 224 flop stays on leaf clknet_leaf_1327_clk_regs, span 112 um (longest leaf of the tree 117 um)
    cluster 225 moved 64 um to lane 2, slice 4
    cluster 225 flop stays on leaf clknet_leaf_1329_clk_regs, span 74 um (longest leaf of the tree 117 um)
    cluster 239 moved 67 um to lane 2, slice 9
    cluster 239 flop on leaf buffer spare_leaf_buffer_239 from clknet_8_166_0_clk_regs, leaf span 2 um, branch span 240 um, was 167 um (its own leaf would span 119 um, longest leaf of the tree 117 um)
    cluster 230 moved 43 um to lane 2, slice 6
    cluster 230 flop stays on leaf clknet_leaf_1346_clk_regs, span 83 um (longest leaf of the tree 117 um)

No place lacked spares within 40 um on the global routes.
``make spare-references`` found no place's reference cell moved
between the global routes and the final layout::

    spare_references: arbiter   16 places,   0 moved, farthest 0.0 um
    spare_references: lane      30 places,   0 moved, farthest 0.0 um
    spare_references: u_inner1   1 places,   0 moved, farthest 0.0 um
    spare_references: u_inner2   1 places,   0 moved, farthest 0.0 um
    spare_references: u_outer    1 places,   0 moved, farthest 0.0 um

3. Stages of revision A
=======================

The flow ran from 05:41 to 07:17 UTC. Each stage's peak is the resident
memory of its own process. The new machine took 1 h 36 min where run
r37's took 2 h 20 min for the same work.

============================== ========== ========= ==========================
Stage                          Time (s)   Peak (MB) Result
============================== ========== ========= ==========================
Synthesis                      92         329
Floorplan, power grid          6, 3       296, 235
Placement, repair              310, 127   1,419,    700 spare clusters
                                          906
Clock tree                     369        1,267     setup +0.191, hold +0.078
                                                    (fast)
Global route and repair        1,003      2,551     setup +0.079, hold +0.061
                                                    (fast), no overflow, 6
                                                    spare clusters moved, no
                                                    place without spares
Detailed route                 2,399      7,727     0 violations, antenna
                                                    passes with 15 nets, then
                                                    1, then none
Repair on the routed layout    1,068      9,491     one round: 11 cells added,
                                                    2 resized, 28 nets
                                                    changed, 0 violations
Final, GDS                     16, 25     912, 840
Views (slow, typical, fast,    101, 91,   1,488,
shift)                         100, 39    1,177,
                                          1,171,
                                          1,060
============================== ========== ========= ==========================

4. Sign-off of revision A
=========================

The sign-off run of revision A ran from 07:17 to 08:38 UTC and ended::

    PASS  drc          3 of 3 items passed, 4870 s
    SIGNOFF PASS longbill_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure below is the same as in run r37.

============================== ==================== ====================
Item                           Run r37              Run r38
============================== ==================== ====================
Setup WNS, slow, extracted     +0.295 ns            +0.295 ns
Hold WNS, fast / slow / typ    +0.050 / +0.154 /    +0.050 / +0.154 /
                               +0.113 ns            +0.113 ns
Recovery, slow                 +2.768 ns            +2.768 ns
Port register skew (clk, slow) 0.235 ns             0.235 ns
Clock-pin slew, typical        110.5 ps             110.5 ps
Routed standard cell area      2,021,276 um2        2,021,276 um2
Power, sustained workload      169.1 mW             169.1 mW
IR drop, VDD / VSS             2.09 / 1.87 mV       2.09 / 1.87 mV
Loaded nets extracted          111,934              111,934
DRC markers                    0                    0
============================== ==================== ====================

The mutant check, in the sign-off command's version 1.6d, caught 30 of
30 mutants of the main draw and proved mutant 15 equivalent itself,
where run r37 counted it as a survivor (29 of 30). Of the control draw
it caught 18 of 20, proved mutants 105 and 111 equivalent, and set 109
aside by its own rule. The two survivors, 101 and 110, are the ones
that ``make mutant-proofs`` proves to change no output
(``doc/mutant_proofs.rst``). Those proofs and their bad-input test ran
again after the release run, on commit 400497b, whose RTL is the
release's, and passed::

    prove: count_15 PASS (1 s)
    prove: top_invariants PASS (383 s)
    prove: link_101 PASS (201 s)
    prove: lane_101 PASS (122 s)
    prove: lane_110 PASS (128 s)
    mutant-proofs-bad: the three counterexamples and the missing file were caught

Every own check of revision A and every bad-input test passed, the
accounting and its bad-input test included. ``make spares`` found 49
of 49 places served, 3.52% of the routed cell area in spares, and all
700 spare flops on clock leaves and scan chains. The scan shift went
through all nine chains (13,924 flops), no control output was unknown
after reset on the synthesized and final netlists, utilization was
51.87% at the floorplan and 64.87% routed, and no TopMetal2 shape was
drawn. The port registers lay within 0.076 ns of the register mean at
slow and 0.074 ns at fast, the macro clock advance was 0.395 to
0.573 ns at slow and 0.129 to 0.264 ns at fast, and the arbiter's
reserve was 1.559 ns in the decision stage and 2.649 ns in the compare
stage.

7. Where the cells and the power go
===================================

``make accounting`` ran among revision A's own checks. It counts the
cells of each stage's database by class and groups sign-off's
per-instance power of the sustained workload. The cell area by class
and stage is given below, in um2. Filler cells are left out, and the
scan stage is the floorplan database, whose netlist has the scan
flip-flops and no buffers, since the floorplan removes synthesis's
buffers.

============== ========= ========= ========= ========= ========= =========
Class          Synthesis Scan      Placement Repair    Clock     Final
                                                       tree
============== ========= ========= ========= ========= ========= =========
Flip-flops     647,828   839,777   839,779   839,791   839,791   839,833
Logic          505,612   505,612   505,869   505,876   505,884   505,971
Inverters      38,783    38,783    38,783    38,783    38,783    38,788
Buffers        82,653    0         177,354   225,907   226,116   231,830
Clock tree     0         0         0         0         147,569   147,598
Hold delay     87        0         0         0         16,770    21,114
Ties           167       167       91,620    91,620    91,620    91,620
Spares         0         0         71,125    71,125    71,125    71,125
Spare ties     0         0         66,044    66,044    66,044    66,044
Antenna diodes 0         0         0         0         0         6,891
Clock gates    463       463       463       463       463       463
Total          1,275,592 1,384,801 1,791,036 1,839,609 2,004,164 2,021,276
============== ========= ========= ========= ========= ========= =========

The totals are standard cells alone, as the sign-off's cell area is.
From the scan-inserted netlist at the floorplan to the final layout the
cell area grows by 0.636 mm2. The placement and repair buffers take
0.232 mm2 of it (11,191 cells), the tie cells 0.158 mm2 (21,724 cells,
one beside each tied pin), the clock tree 0.148 mm2 (3,899 cells), the
spares 0.071 mm2 and the hold delay cells 0.021 mm2.

The power groups below come from the sign-off run's per-instance power
table (169.1 mW in all). The clock tree's levels are counted from the
clock pin, and a cell below a clock gate is counted as gated.

=============================== ======= ========== =======
Group                           Cells   Power (mW) Share
=============================== ======= ========== =======
Clock tree, level 15            1,535   41.5       24.5%
Clock tree, level 14            257     13.5       8.0%
Clock tree, other levels        2,107   22.7       13.4%
Flip-flops, free-running        8,963   50.0       29.6%
Flip-flops, gated               4,261   12.5       7.4%
Macros                          12      10.1       6.0%
Buffers                         11,191  9.6        5.7%
Spare flip-flops                700     4.3        2.6%
Logic, inverters, hold delay    61,582  4.8        2.9%
Ties, spare gates and others    26,505  0.05       0.0%
=============================== ======= ========== =======

The last row also holds the 15 clock gates and the 1,266 antenna
diodes. The tree builder used ``sg13g2_buf_16`` for all of its 2,850
buffers and added 940 dummy loads of several sizes
(``cts_builder.rpt``). The free-running flip-flops of the outer binner
(2,424, 12.2 mW), the arbiter (1,595, 9.3 mW), the inner binners (2,132, 11.7 mW), the output
buffer (1,061, 5.9 mW) and the seed issuer (813, 4.4 mW) draw 5.0 to
5.9 uW each, against 4.0 to 4.1 uW for the gated flip-flops of the
search lanes and fit units. The table is the starting point of the
next release's power and area work.

5. Revision B
=============

Revision B's synthesis, ECO, netlist, GDS and views ran once, on this
run's final database, in 1,120 s beside revision A's sign-off run. The
ECO took 652 s and gave the figures of run r37::

    revb_eco: 38 spares used, farthest 33.5 um from its site, 301 nets changed
    revb_eco: 0 router violations, 0 antenna violations, global 21 s, total 642 s

Its sign-off run started at 08:38 UTC, when revision A's ended and
released the lock, and ended at 10:07::

    PASS  drc          3 of 3 items passed, 5217 s
    PASS  faults       4 of 4 items passed, 110 s
    SIGNOFF PASS longbill_tf_revb: 31 passed; not applicable: rebuilt, levels, record

============================== ==================== ====================
Item                           Revision A           Revision B
============================== ==================== ====================
Setup WNS, slow, extracted     +0.295 ns            +0.295 ns
Hold WNS, fast / slow / typ    +0.050 / +0.154 /    +0.011 / +0.154 /
                               +0.113 ns            +0.095 ns
Recovery, slow                 +2.768 ns            +2.768 ns
Port register skew (clk, slow) 0.235 ns             0.235 ns
Clock-pin slew, typical        110.5 ps             110.5 ps
Power, sustained workload      169.1 mW             168.9 mW
IR drop, VDD / VSS             2.09 / 1.87 mV       2.10 / 1.87 mV
Loaded nets extracted          111,934              111,859
Frozen layout                  not applicable       0 changes in ports,
                                                    pins, outline,
                                                    placement, base
                                                    layers and tree
Mutants, main / control        30 of 30 / 18 of 20  29 of 30 / 18 of 20
============================== ==================== ====================

Revision B's worst hold path at fast, with 11 ps of margin, runs from
spare flop spare_71 to the scan input of the next flop on its chain,
link 0's pin register ``data_pin[2]``. Revision B makes spare_71 the
ring's holding register ``snap_hold[257]`` and moves its clock from a
leaf of ``clk`` to the gated clock of that register bank
(``u_ring.u_core.hold_clk``), which arrives at another time, so its
path into the chain has less hold margin than in revision A.

The mutant check of revision B left mutant 15 as a survivor, where the
same check of revision A proved it equivalent. ``make mutant-proofs``
proves that it changes no output.

Every own check of revision B and every bad-input test of its checks
passed: 49 of 49 spare places served on revision B's database, scan
shift through all nine chains, no control output unknown after reset
on its synthesized and final netlists, the arbiter's reserve 1.558 ns
in the decision stage and 2.379 ns in the compare stage, all 17 share
cones following the close-pair rule, and no difference below the metal
stack between the two GDS files::

    base_layer_xor: 10 layers with shapes compared on 3 threads, 400 um tiles, 83 s
    base_layer_xor: PASS no difference below the metal stack

``make signoff`` ended with ``signoff: every step passed`` at 10:17
UTC, and exit status 0.

6. Time and memory of make signoff
==================================

Each step's time comes from ``build/signoff/steps.log``, its machine
peak from ``build/signoff/memory.log`` (total less available memory,
every 15 s), and the largest process from the stage logs and the
sign-off runs' own peaks. Steps of the two branches overlap.

============================== ============== ============= =============
Step                           Time           Machine peak  Largest
                                              (GB)          process (GB)
============================== ============== ============= =============
Flow, synthesis to views       1 h 36 min     9.7           9.3
                                                            (routed
                                                            repair)
Revision B's synthesis, ECO,   19 min         27.3          6.7 (ECO)
netlist, GDS, views
Revision A's sign-off run      1 h 21 min     27.3          8.2
Revision A's own checks and    9 min          19.4
bad-input tests
Revision B's sign-off run      1 h 29 min     28.7          10.0
Revision B's own checks and    10 min         3.5
bad-input tests
Whole ``make signoff``         4 h 36 min     28.7
============================== ============== ============= =============

The whole run took 4 h 36 min. On run r37's machine the flow had taken
2 h 20 min and revision A's sign-off run 2 h 9 min. Beside this run ran
only the editing of files, text searches and scripts of a few seconds
on one core, one tool version print and a ``make -n`` dry run; no
other build, check or simulation ran.

8. A second build of the release commit
=======================================

A second build of commit 028f9e6 (``make final views revb``) started
at 10:18 UTC from an empty build folder in another clean checkout on
this machine, once the release run had ended, and was compared with
this run's digest lists. Its synthesized netlist differed from this
run's in four buffers of lane 0::

    synth      synth.v                        DIFFERS from the listed digest
    synth      synth_stat.rpt                 same
    synth      synth_units.rpt                same

Yosys's ``insbuf`` had taken the four kept connections
``chain_valid[0]``, ``chain_valid[1]``, ``chain_odd[0]`` and
``chain_odd[1]`` of lane 0 in another order, so the enumeration that
follows gave the four buffers each other's names. Every earlier pass's
log was the same in both syntheses::

    < Add ...g_lane[0].u_lane/$auto$insbuf.cc:97:execute$217383: \p2_chain_odd -> \chain_odd[1]
    > Add ...g_lane[0].u_lane/$auto$insbuf.cc:97:execute$217383: \p2_chain_valid -> \chain_valid[1]

Seven more syntheses of the same inputs, in four other folders and in
the release run's own checkout, two of them with a library cache of
their own, all gave the second build's order. The release run's order
did not come back, so the cause within Yosys is not known, and no
smaller case shows it. Every database of the second build differs from
this run's in its bytes from there on. Its reports equal this run's up
to global routing, and from detailed routing on its figures part by a
few picoseconds, as the table below gives.

============================== ============================ ============================
Stage, figure                  Run r38                      Second build
============================== ============================ ============================
Clock tree, global routes      every report the same        every report the same
Detailed route                 0 violations, antenna passes 0 violations, antenna passes
                               of 15, 1 and 0 nets          of 18, 1 and 0 nets
Routed repair                  11 cells added, 2 resized    12 cells added, 2 resized
Routed, after repair           +0.295 / +0.050 ns           +0.294 / +0.051 ns
============================== ============================ ============================

The second build's revision B ECO gave run r38's figures::

    revb_eco: 38 spares used, farthest 33.5 um from its site, 301 nets changed
    revb_eco: 0 router violations, 0 antenna violations, global 16 s, total 498 s

No sign-off run was made on the second build.

Commit 026ca12 names the buffers that ``insbuf`` adds after the nets
that they drive and leaves them out of the enumeration, so their order
no longer reaches the netlist. Two syntheses with it gave the same
bytes. It changes the netlist of every later build, so the release's
GDS and views stay those of this run, and a rebuild of 028f9e6 gives
them only where ``insbuf`` takes this run's order. The item stays open
in ``signoff/pending`` with a reason that starts with 'tool:' until a
release run of the changed flow has been compared with a second build.

9. Not checked, and weaknesses
==============================

- Run r37's build could not be compared byte for byte with this one,
  because its machine and build folder are gone. Section 1 compares
  the figures of its record.
- A rebuild of commit 028f9e6 gave another synthesized netlist, and
  no later stage's bytes equal this run's (section 8). The fix in
  synthesis has been shown only on two syntheses.
- Revision B's hold margin at fast is 11 ps, on the scan input after
  its relocated holding register (section 5). It passes, but with
  less room than any path of revision A.
- ``make mutant-proofs`` is not part of ``make signoff``. It ran after
  the release run, on the release's RTL (section 4).
- The two leaf buffers of the moved spare flops lengthen two branch
  nets of the tree to 207 and 240 um, as in run r37. Their flops'
  clock pins were within the slew limit (110.5 ps at typical at worst
  over the block).
