=============================================================
Run r39: trials of the power and area change for release 1.1
=============================================================

Run r39 is a series of trials of the change for release 1.1: clock
gates on the register banks that hold most cycles, the clock tree
built by level, and shared tie cells. Each trial was built at three or
four threads beside other work, so none is a release run and their
times are not comparable with run r38's. Trial T3 went through routing
and a whole sign-off run of revision A; the others stopped at the clock
tree or the global routes. Release run r38 gives the figures before the
change.

1. Trials
=========

The table below lists the trials. T4, T5 and T6 started from T3's
placement database, so they share its netlist and placement.

===== ========= ======================================================= ==============
Trial Commit    Change                                                  Stage reached
===== ========= ======================================================= ==============
T1    b68bac5   62 bank clock gates; every tree buffer below 256 sinks  global route
                sized by its load, buf_4 leaves; shared logic and macro
                tie cells
T2    498c8ca   T1 with the builder's dummy loads left out (an edit of  clock tree
                ``flow/cts.tcl`` that was not committed)
T3    b2d8c89   Trunk kept at buf_16 with buf_4 leaves and no dummy     sign-off of
                loads; macro taps on buf_16 trunk nets only; a spare    revision A
                leaf buffer hangs one level above the leaves; global
                placement's repair without buf_8 and buf_16
T4    not kept  T3 with a buf_8 beside each macro tap's driver to drive global route
                the wire to the macro
T5    b4d72bb   T3 with every tree buffer more than 50 um outside the   global route
                box of its driver and loads moved into it
T6    bc58841   T5 with tap wires counted at 0.11 ns a millimetre       global route
                instead of 0.25
===== ========= ======================================================= ==============

Commits b4d72bb and bc58841 were reverted on the way to main (8349d30
and the commit after it), and T4's change was not kept.

2. The clock tree and its taps
==============================

The table below gives the ``clk`` registers' insertion at slow and fast
after the tree stage (``cts_tree.rpt``, placement estimate) and on the
global routes (``groute_clocks.rpt``), with the stage's own slack.

=============================== ======== ======== ======== ======== ======== ======== ========
Figure                          r38      T1       T2       T3       T4       T5       T6
=============================== ======== ======== ======== ======== ======== ======== ========
Tree: mean, slow (ns)           2.887    3.601    3.595    3.431    3.418    3.402    3.402
Tree: skew, slow / fast (ns)    0.795 /  0.971 /  0.972 /  1.169 /  1.103 /  1.029 /  1.014 /
                                0.542    n/r      n/r      0.621    0.580    0.486    0.483
Tree: setup, slow (ns)          +0.191   +0.071   -0.049   -0.052   -0.130   +0.059   +0.031
Tree: hold cells                1,027    2,366    2,272    2,000    1,981    1,950    1,968
Routes: mean, slow (ns)         3.030    3.930    n/r      3.688    3.631    3.606    n/r
Routes: skew, slow / fast (ns)  1.113 /  3.928 /  n/r      1.848 /  1.852 /  1.711 /  n/r
                                0.653    1.724             0.990    0.933    0.818
Routes: setup, slow (ns)        +0.079   -0.765   n/r      -0.070   -0.160   -0.042   n/r
Routes: macro advance, slow     0.437 to 0.291 to n/r      0.331 to 0.142 to 0.192 to n/r
(ns)                            0.621    0.838             0.700    0.527    0.612
=============================== ======== ======== ======== ======== ======== ======== ========

(n/r: not reached or not read.)

T1 sized the trunk by load, as the plan had it. The register mean rose
by 0.7 ns, and the macro advance left its window on the tree already,
because a buf_4 net that takes a tap's 700 um of wire slows down by
more than the window (design review, R5-1). On the global routes the
setup slack fell to -0.765 ns: spare cluster 601's flop had been hung
on a leaf buffer fed from ``delaynet_67_clk``, a net of the balancing
chain at the root of ``clk_regs``, 3.1 ns ahead of the register mean::

   spare_reach: cluster 601 flop on leaf buffer spare_leaf_buffer_601 from delaynet_67_clk, ...
   0 |  0 |  0 |  0 | +0.0% |  -2.540 |  -2.540 | spare_602_sdfrbpq_1/SCD

T3 keeps the trunk at buf_16, takes macro taps from buf_16 trunk nets
only, and gives a moved spare flop's leaf buffer a net that drives only
leaf buffers. The insertion is still 0.5 to 0.7 ns above run r38's,
because the 62 new gates bring trees of their own and the builder
balances the free-running registers against them with a chain of eight
buf_16 delay buffers at the root of ``clk_regs`` (1.0 ns at slow). The
hold cells double for the same reason: about 2,000 register-to-register
paths that an enable multiplexer used to separate (``stage2_hit`` into
the outer entries, the arbiter entries into the frame buffer) now run
from a free-running register into a gated bank whose clock arrives at
another time (design review, R5-2).

On T3's global routes 400 registers arrived 1.3 ns late. Their branch
crosses a lane's macro row twice, because the builder's legalization
left ``clkbuf_4_9_1_clk_regs`` at y = 431 um, between a driver and four
loads at y = 794 to 805 um, and the tap of two macros on
``clknet_2_2_1_clk_regs`` loaded that net with 314 fF::

   clkbuf_4_9_1_clk_regs/A   sg13g2_buf_16  3.743 slew 0.516 | net clknet_4_9_0_clk_regs  fo 1 cap 302.1
   clkbuf_6_39_0_clk_regs/A  sg13g2_buf_16  4.303 slew 0.476 | net clknet_4_9_1_clk_regs  fo 4 cap 409.0

82 of T3's 3,861 tree buffers lay more than 50 um outside the box of
their driver and loads, against 32 of 2,849 in run r38. T4 put a buf_8
beside each macro tap's driver, so that the trunk net carries one
buffer input. The registers below stayed late, and the macros came out
0.14 to 0.53 ns ahead, later than in T3, so the change was dropped. T5
moved the displaced buffers back beside their pins (64, then 10 more
in a second round), which cut the
skew and left setup at -0.042 ns, but four macros (lane 0's plane 1
pair, lane 2's plane 2 pair) then found no trunk net early enough
within reach and clear of the macro rows, and read 0.192 to 0.292 ns.
T6 counted the tap wire at the 0.11 ns a millimetre measured on T5's
twelve taps, and the macro taps swung from round to round (lane 0's
plane 1 even macro read -0.126 ns in round 3 and 0.782 ns in round 4),
because the taps that the cheaper wire made attractive lie beyond a
macro row, where the routes detour. T5 and T6 were reverted, and the
flow keeps T3's tree.

3. Placement buffers
====================

Global placement's timing repair built the fanout trees of run r38 out
of sg13g2_buf_8 (7,466 of them, 0.176 mm2), where the Liberty fanout
limit of 8 sets the load and sg13g2_buf_4 serves. With buf_8 and buf_16
barred during global placement, T3's placed and repaired database holds
10,633 buf_4 and 80 buf_8, and its buffer area fell from 0.226 to
0.163 mm2. Setup after the tree's repair read -0.052 ns, against
+0.071 ns in T1 with the buf_8 trees.

4. Trial T3 to sign-off
=======================

T3 was routed with ``make views THREADS=4 ROUTE_THREADS=8`` beside the
other trials, and revision A was signed off from commit 9060469, which
adds the release's power and area goals to T3's configuration. The
GDS was streamed after the sign-off run had started, so ``drc`` and
``lvs`` ran again on their own (section 4.3). Revision B was not built.

The stages took 330 s (placement), 177 s (repair), 360 s (tree),
1,153 s (global route), 2,857 s (detailed route) and 1,750 s (repair on
the extraction). The global routes had no overflow, detailed routing
ended with 0 violations and 0 antenna violations, and the wire-order
check found no split net after routing and after its repair. The
repair on the extraction took setup from -0.094 to +0.016 ns at slow
and hold from -0.002 to +0.007 ns at fast::

   postroute: round 1 routed, extracted
   slow   setup       0.016        0.000          0
   fast   hold        0.007        0.000          0

4.1 Sign-off of revision A
--------------------------

::

   FAIL  clocks       13 of 16 items passed, 342 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.89788 ns (at most 0.5), g_lane[0].u_lane.p2_chain_valid$_DFF_PN0_/CLK at 4.24, mean 3.342; 1 of 213 port registers over
   PASS  power        4 of 4 items passed, 442 s
   FAIL  goals        9 of 10 items passed, 0 s
           fail cell_area_um2: 1.8631e+06 (at most 1.85e+06)
   SIGNOFF FAIL longbill_tf (not signed off): 25 passed; failed: drc, lvs, clocks, goals, record; not applicable: frozen, rebuilt, levels, faults

Slack passed in both modes at every corner: setup +0.016 ns at slow
and hold +0.007 ns at fast, extracted. Bench, coverage (100% of lines
and branches), mutants (100% and 95%), equivalence, the gate-level
simulation and the crossings passed on the gated netlist. The
``record`` check compares every figure with ``runs/signoff.csv``, which
holds run r38's, so it fails on every changed figure until a release
run records its own.

``clocks`` failed on one register. Sign-off counts 213 port registers
in function mode, since ``scan_in[0]`` to ``scan_in[7]`` keep the
links' budget there, and the first register of one core chain,
``g_lane[0].u_lane.p2_chain_valid``, hung on a leaf of the late branch
of section 2. The flow's port taps took only the link and track
registers (206), so commit e020fb0 gives the first register of each
core chain a port tap as well, and ``make clock-skew`` counts them.
That change has been through the tree stage only (section 5).

4.2 Power and area
------------------

The table below compares the power groups of ``make accounting`` on
the sustained workload with run r38's.

================================= ================ ==========
Group                             r38 (mW)         T3 (mW)
================================= ================ ==========
Clock tree                        77.7             31.3
Flip-flops                        62.5             30.2
Macros                            10.1             10.1
Buffers                           9.6              8.4
Spare flip-flops                  4.3              4.0
Logic, inverters, delay cells     4.8              4.9
Clock gates                       0.05, with ties  0.2
Total                             169.1            89.2
================================= ================ ==========

The gated flip-flops of the binners, issuer, arbiter and output buffer
draw 0.1 to 1.0 uW each against 5.0 to 5.9 uW before, and the clock
tree below their gates is idle in most cycles. Power is 89.2 mW against
the goal of 130 mW.

The next table gives the final cell area by class, in um2.

================================= ========== ==========
Class                             r38        T3
================================= ========== ==========
Flip-flops                        839,833    839,858
Logic                             505,971    467,892
Inverters                         38,788     37,808
Buffers                           231,830    169,334
Clock tree                        147,598    118,108
Hold delay cells                  21,114     50,948
Ties                              91,620     41,346
Spare gates and flip-flops        71,125     66,759
Spare ties                        66,044     61,987
Antenna diodes                    6,891      6,722
Clock gates                       463        2,375
Total                             2,021,276  1,863,140
================================= ========== ==========

The routed cell area is 1.863 mm2 against the goal of 1.85 mm2. The
hold delay cells alone grew by 0.030 mm2, 2,000 of them at the tree
stage and 1,086 more on the global routes, where the late branch of
section 2 widened the skew. Utilization was 51.11% at the floorplan and
61.64% routed.

4.3 Own checks
--------------

``make accounting``, ``make scan-shift`` (nine chains), ``make
reset-x`` (no unknown control output on the synthesized and final
netlists), ``make arbiter-reserve`` (decision stage 0.883 ns, compare
stage 1.349 ns, against 0.5 ns), ``make net-parts``, ``make
utilization`` and ``make spares`` (3.58% of the routed cells, 47 of 47
places, 657 spare flops on clock leaves and scan chains) passed.
``make clock-skew`` failed at slow on one macro::

   clock_skew: FAIL slow g_lane[1].u_lane.mem_p2_odd.u_macro/A_CLK clock 0.605 ns ahead of the mean register, wanted 0.30 to 0.60
   clock_skew: slow 206 port registers, insertion 3.153 to 3.423 ns, skew 0.270 ns, worst +0.189 ns from the mean

The other eleven macros lay 0.308 to 0.553 ns ahead at slow and all
twelve 0.150 to 0.333 ns at fast. The global routes had read them
0.331 to 0.700 ns ahead. The register mean at slow was 3.234 ns
against 2.606 ns in run r38.

4.4 DRC and LVS
---------------

The sign-off run found no GDS, because ``make views`` had not streamed
it, so ``drc`` and ``lvs`` failed there with ``there is no file
build/longbill_tf/final.gds``. After ``make final`` streamed it from the
same database, ``signoff run --only drc,lvs`` passed both::

   PASS  lvs          10 of 10 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 3304 s

5. Findings on T3
=================

T3 left the following findings. Section 6 gives what the later trials
made of them.

* Area. The routed cells are 0.013 mm2 over the goal. The hold delay
  cells (0.051 mm2) and the tree's late branch on the global routes are
  the cause that T5 addressed, and the placement buffers, now buf_4,
  are the next lever (section 6).
* Port registers. Commit e020fb0 taps the first register of each core
  scan chain, which has been through the tree stage of T3's placement
  (63 port tap buffers against 48), not through a routed build.
* Macro advance. One macro was 5 ps over its window on T3's routed
  layout, and the outer macro rows have few early trunk nets to tap.
* Margins. Setup +0.016 ns and hold +0.007 ns at sign-off are thin, and
  the worst clock pin reads 141 ps of slew at typical against 150 ps.
  On T3's routed layout with the sign-off's slow extraction, the worst
  clock pin read 0.191 ns at slow (five over 0.15 ns), the macro
  buffers' inputs up to 0.256 ns (design review R5-3) and the first
  loads of three clock gates 0.146 to 0.169 ns (R5-4). The clock gates'
  enables read up to 1.89 ns of slew at slow, within the Liberty limit,
  which the electrical check found no pin over.
* Insertion. The register mean is 3.234 ns at slow against 2.606 ns
  in run r38, and the balancing chain at the root of ``clk_regs``
  spends 1.0 ns of buf_16 delay buffers.

6. Trials after T3's sign-off
=============================

The following trials tried the fixes of section 5 up to the global
routes.

============= ============ ======================================================= =============
Trial         Commit       Change                                                  Stage reached
============= ============ ======================================================= =============
T7            e020fb0      T3's placement with scan chains' first registers        clock tree
                           tapped as port registers
T8            571fcf0      e020fb0 with sg13g2_buf_2 allowed in global placement's global route,
                           repair, from a new synthesis (release 1.1's RTL)        stopped
T9            e020fb0      release 1.1's RTL and flow, without T8's change         global route
T10           9bc2d31      T8's placement, with the fixes of 1f19907 (clock net    sign-off of
                           split) and 52188aa (gated first registers)              revision A
============= ============ ======================================================= =============

T8's fanout trees took 8,414 sg13g2_buf_2 instead of buf_4, and its
standard cells at the tree stage came to 1.780 mm2, against 1.833 mm2
for T9, with 1,479 hold cells against 1,926 and setup -0.048 ns against
-0.069 ns. Its global-route stage stopped after four rounds on one
clock net, which the antenna repair had given three diodes beside its
eight sinks::

   groute:   fanout 11 on clkbuf_4_7__f_g_lane\[2\].lane_gclk/X
   Error: groute.tcl, 331 groute: electrical misses are left after four repairs behind the antenna diodes

Repair leaves clock nets alone, so commit 1f19907 splits such a net by
a copy of its driving buffer on the same input net, which takes half of
the sinks and keeps their level.

T9 read -1.416 ns of setup on its global routes, and its clock skew rose
to 2.3 ns at slow. Tracing its port taps showed that commit e020fb0 had
put five scan chains' first registers that sit behind clock gates (two
outer bank entries, an inner occupancy bank, the ring's cut copy and a
lane slot word) onto free-running taps, which changes their function.
Commit 52188aa leaves a first register behind a gate on its gated leaf.

T10 is the flow of main at the end of this run. The table below
compares it with T3 up to the global routes.

=============================== ============== ==============
Figure                          T3             T10
=============================== ============== ==============
Port tap buffers                48             56, five gated first
                                               registers left on their
                                               leaves
Tree: setup, slow (ns)          -0.052         -0.048
Tree: skew, slow / fast (ns)    1.169 / 0.621  0.897 / 0.509
Tree: hold cells                2,000          1,484
Routes: setup, slow (ns)        -0.070         -0.109
Routes: skew, slow / fast (ns)  1.848 / 0.990  1.957 / 0.990
Routes: macro advance, slow     0.331 to 0.700 0.316 to 0.620
Standard cells at the global    1.862 mm2      1.812 mm2
routes
=============================== ============== ==============

T10's diode repair split no clock net, since none went over the limit
in its rounds. T10 was then routed (``make final views THREADS=6
ROUTE_THREADS=12``, alone on the machine but for a CI run) and signed
off like T3, with ``drc`` and ``lvs`` in a run of their own. Detailed
routing ended with 0 violations and 0 antenna violations, and the
repair on the extraction left setup at +0.165 ns and hold at +0.049 ns::

   PASS  clocks       16 of 16 items passed, 444 s
   PASS  goals        10 of 10 items passed, 0 s
   FAIL  record       13 of 17 items passed, 0 s
   SIGNOFF FAIL longbill_tf (not signed off): 27 passed; failed: record; not applicable: frozen, rebuilt, levels, faults; not run: drc, lvs

The table below gives T10's sign-off figures beside T3's and run r38's.

=============================== ============ ============ ============
Figure                          r38          T3           T10
=============================== ============ ============ ============
Power, sustained workload (mW)  169.1        89.2         87.1
Clock tree power (mW)           77.7         31.3         30.5
Routed standard cells (mm2)     2.021        1.863        1.813
Buffers (mm2)                   0.232        0.169        0.130
Hold delay cells (mm2)          0.021        0.051        0.043
Setup, slow (ns)                +0.295       +0.016       +0.165
Hold, fast (ns)                 +0.050       +0.007       +0.049
Port registers, slow (ns)       0.235        0.898        0.268
Clock-pin slew, typical (ps)    111          141          113
Mutants, main / control         100% / 90%   100% / 95%   96.7% / 95%
=============================== ============ ============ ============

``record`` fails because ``runs/signoff.csv`` holds run r38's figures.
Of the own checks, ``make spares`` (3.59%, 49 of 49 places, 641 spare
flops on clock leaves and scan chains), ``make utilization`` (51.16% at
the floorplan, 60.61% routed) and ``make accounting`` passed. ``make
clock-skew`` failed at slow on three macros and one port register::

   clock_skew: FAIL slow g_lane[1].u_lane.mem_p1_odd.u_macro/A_CLK clock 0.648 ns ahead of the mean register, wanted 0.30 to 0.60
   clock_skew: FAIL slow 213 port registers, insertion 2.908 to 3.339 ns, skew 0.431 ns, worst -0.258 ns from the mean at g_link[1].u_link.data_pin[20]$_DFF_P_, limit 0.21 ns

The other nine macros lay 0.346 to 0.514 ns ahead at slow, and all
twelve 0.153 to 0.324 ns at fast. Sign-off's own port limit of 0.5 ns
passed, and the project's 0.21 ns, the setup uncertainty that the port
budgets keep, did not. T10's ``drc`` and ``lvs``, in a run of their
own on the GDS that ``make final`` streamed, passed::

   PASS  lvs          10 of 10 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 2888 s

7. Revision B on T10
====================

``make revb`` built revision B on T10's final database (38 spares, 0
router and 0 antenna violations), and ``signoff run
signoff/longbill_tf_revb.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` then
failed one item at fast in both modes::

   fail hold/func/fast_1p32V_m40C: -0.011726 ns (at least 0), spare_584_sdfrbpq_1/Q to spare_583_sdfrbpq_1/SCD; 1 of 27445 endpoints miss, by 0.01173 ns in all

The ECO takes spare_584 for ``snap_hold[258]`` and moves its clock pin
onto the leaf of the core hold gate, ``clknet_leaf_36_u_ring.u_core.hold_clk``,
where it is clocked at 1.351 ns at fast. Its scan successor spare_583
stays on a register leaf at 1.599 ns, and nothing lay between Q and
SCD. Release run r38 had the same kind of path as its worst hold
(spare_71 to ``g_link[0].u_link.data_pin[2]``, +0.011 ns), so it
follows from the ECO and not from this tree. Since commit a8ad3d7 the
ECO puts a relay pair (two free inverting spares) between each
reclocked flag register's Q and every scan input that it drives
directly. On T10 the ECO reclocks six of the eight flag registers.
Three got pairs, and the other three drive their successors through
a hold cell of revision A. The same run on the new ECO gave hold +0.048 ns at fast
and setup +0.166 ns at slow, and both revisions' figures went to
``runs/signoff.csv`` (commit 4b0788e). Revision B's other checks were
not run on T10.

8. Taps on the extracted layout (T11 to T13)
============================================

The taps are chosen on the global routes, and T10's clock-skew failures
come from the difference between those routes and the extraction. On
T10's final layout, measured without the derates as ``make clock-skew``
measures, the register mean is 3.166 ns at slow. The port buffers hang
on trunk nets whose drivers switch at 2.70 to 2.79 ns, 600 to 700 um
away, and their registers come out 0.13 ns before the mean on average.
A tap wire of that length adds only 0.04 to 0.07 ns on the extracted
routes, where the taps' model counts 0.25 ns a millimetre. Trials T11
to T13 therefore choose the taps once more at the start of the repair
rounds on the routed layout (``flow/postroute.tcl``, proc
``retap_extracted``), on the extracted parasitics of both corners, with
0.07 ns a millimetre for a new tap wire. A macro buffer more than
0.10 ns from the aim of 0.45 ns and a port buffer more than 0.12 ns
from the mean move, and the round's repair and rerouting follow. Each
trial ran the repair stage alone on T10's ``route.odb`` at four
threads, beside the release run, and then ``make final`` and ``make
clock-skew``.

T11 moved 3 macro buffers and 25 port buffers. The port registers came
within 0.203 ns of the mean at slow, but three macros that had not
moved fell to 0.270 to 0.288 ns. Their tap, ``clknet_2_0_2_clk_regs``,
had taken lane 1's mem_p2_even buffer, and the round rerouted the whole
net, which made it 0.19 ns later. ``clknet_2_3_2_clk_regs``, which took
two more, came out 0.11 ns earlier. The slow corner lost 0.19 ns of
setup on the macros' read paths in the first round (-0.026 ns), which
the second round repaired to +0.003 ns.

T12 moves no buffer onto a net that clocks a macro, and moves a macro
buffer only together with every other macro buffer on its net. The
derates are set to 1.0 while measuring. It moved two macro buffers
and 25 port buffers. Lane 2's and lane 0's macros then stayed within 0.02 ns of T10, setup at slow ended at +0.194 ns
and hold at fast at +0.051 ns (flow's figures, extracted). Two of lane
1's macros still missed: mem_p1_odd, on its new tap, came out 0.02 ns
under the floor, and mem_p2_odd, which found no better tap, lost its
neighbour on ``clknet_2_3_1_clk_regs``, and the lighter, rerouted net
took it to 0.670 ns.

T13 repeats the choice at the start of the second round, which now
also runs when the first one moved a tap. Its first round equalled
T12's. The second found three macro buffers and 15 port buffers
outside their bands, kept every macro buffer on its tap (no free trunk
net within reach gave a better arrival), and moved 14 port buffers.
The repair after it stopped::

   [ERROR EST-0104] inconsistent parasitics state
   Error: postroute.tcl, 513 EST-0104

A second choice needs the estimator cleared again after the taps move,
and a macro that no free trunk net can serve needs a finer step than a
tap, such as the buffer sizes of run r30. None of T11 to T13 is in the
flow: the code of T12 is kept in the history of main (commit 4a9dfd1)
and taken out again in the next commit.

The following table gives the macro clock advance at slow from ``make
clock-skew``, in ns, and the port registers' worst distance from the
register mean.

========================= ======= ======= =======
Macro                     T10     T11     T12
========================= ======= ======= =======
lane 0 mem_p1_even        0.367   0.428   0.428
lane 0 mem_p1_odd         0.346   0.460   0.359
lane 0 mem_p2_even        0.367   0.428   0.428
lane 0 mem_p2_odd         0.346   0.461   0.360
lane 1 mem_p1_even        0.514   0.507   0.507
lane 1 mem_p1_odd         0.648   0.390   0.295
lane 1 mem_p2_even        0.607   0.288   0.309
lane 1 mem_p2_odd         0.643   0.383   0.670
lane 2 mem_p1_even        0.467   0.273   0.461
lane 2 mem_p1_odd         0.462   0.462   0.456
lane 2 mem_p2_even        0.464   0.270   0.458
lane 2 mem_p2_odd         0.450   0.450   0.444
Port registers, worst     0.258   0.203   0.203
========================= ======= ======= =======

9. A buffer ahead of early macros (T14)
=======================================

Run r30 measured a buf_2 ahead of a macro's clock buffer within
0.05 ns of its aim on the global routes, but never routed it. Since
commit d037df5 the global-route stage, after the tap rounds, puts a
buf_2 ahead of every macro buffer still more than 0.06 ns earlier than
the aim of 0.51 ns there. T14 ran that stage on T10's ``cts.odb`` at
four threads, twelve for routing, then ``make final`` and ``make
clock-skew``, on an otherwise idle machine. Three buffers took one::

   groute: macro_clock_buffer_7 0.620 ns ahead, a buf_2 ahead of it
   groute: macro_clock_buffer_6 0.571 ns ahead, a buf_2 ahead of it
   groute: macro_clock_buffer_5 0.621 ns ahead, a buf_2 ahead of it

On the global routes they then read 0.517, 0.461 and 0.517 ns. After
routing every macro was inside the window at both corners, and the
port registers missed as in T10, since their taps did not change::

   clock_skew: FAIL slow 213 port registers, insertion 2.889 to 3.320 ns, skew 0.431 ns, worst -0.268 ns from the mean at g_link[1].u_link.data_pin[20]$_DFF_P_, limit 0.21 ns
   clock_skew: fast corner within limits, see build/longbill_tf/own/clock_skew/clock_skew_fast.rpt

The following table gives the advance at slow, in ns.

========================= ======= =======
Macro                     T10     T14
========================= ======= =======
lane 0 mem_p1_even        0.367   0.384
lane 0 mem_p1_odd         0.346   0.355
lane 0 mem_p2_even        0.367   0.387
lane 0 mem_p2_odd         0.346   0.356
lane 1 mem_p1_even        0.514   0.501
lane 1 mem_p1_odd         0.648   0.556
lane 1 mem_p2_even        0.607   0.489
lane 1 mem_p2_odd         0.643   0.552
lane 2 mem_p1_even        0.467   0.476
lane 2 mem_p1_odd         0.462   0.484
lane 2 mem_p2_even        0.464   0.473
lane 2 mem_p2_odd         0.450   0.471
========================= ======= =======

At fast the twelve lay 0.157 to 0.288 ns ahead. On the global routes
the flow read setup -0.110 ns at slow and hold -0.008 ns at fast
(T10: -0.109 and +0.080 ns), and after the repair on the routed layout
+0.174 ns and +0.018 ns (T10: +0.167 and +0.049 ns). T14 was not
signed off, so its sign-off slack and the hold margin of 18 ps at
sign-off are not known. The change is on main after release 1.1.

10. Left open
=============

* Macro advance and port registers (``make clock-skew``): lane 1's
  macros run up to 0.048 ns too far ahead, and a link pin register
  0.048 ns beyond 0.21 ns. The macro taps find few trunk nets of the
  right arrival (section 2), and the port taps, aimed on the global
  routes, drift on the extraction. The global routes aim the macros
  0.06 ns above the window's middle, because run r26 read the advance
  that much higher there than extracted. T3 agreed (0.02 to 0.15 ns
  higher on the routes), but T10 read eleven of its twelve macros 0.03 to
  0.14 ns lower on the routes than extracted, and one 0.04 ns higher,
  so the offset no longer has a fixed sign. Choosing the taps again
  on the extracted layout (section 8) mended the port registers, and
  not the macros. A buf_2 ahead of an early macro's buffer (section 9)
  mended the macros, and not the port registers. Release run r40 ships
  with this item open.
* Hold delay cells: 0.043 mm2 against 0.021 mm2 in run r38. At least
  804 of T3's 3,120 sit on scan paths (Q to SCD) between registers on
  different clock trees, against 348 in run r38, and 208 between the
  arbiter entries and the frame buffer. Ordering each scan chain by
  clock net would remove most of the first kind.
* Insertion: the balancing chain at the root of ``clk_regs`` (eight
  buf_16, 1.0 ns at slow) and the late branch across a macro row
  (section 2) remain.
* Revision B was built on T10 (section 7). Release run r40 equals
  T10's build of both revisions, byte for byte.
