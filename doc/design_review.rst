==========================================
Longbill-TF track finder: design review
==========================================

1. Scope
========

The implementation plan was read against the statement of work by
readers who had no part in it. They worked concrete cases through the
plan and recomputed its budgets, and reported only faults that they could
show with a failing case. The plan was fixed before the RTL was written,
and the specification carries every fix below. A later reading of the
fixed plan gave the cases in section 3.

2. Findings on the plan
=======================

The table lists each finding with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - DR-1
     - Tracks on plane 1 bins 40 and 41, slot 0, got the same 7-bit identity and one was lost
     - high
     - Inner identity is {bin[6:0], slot}, 8 bits per inner plane
     - Bench run ``test=overflow``, tracks on bins 40 and 41, slot 0
   * - DR-2
     - Outer hits on both outer links in the same cycle were never paired
     - high
     - The two same-cycle arrivals are compared and set their bit
     - Bench runs ``test=overflow`` and ``test=workload``
   * - DR-3
     - A late end-of-frame held ``ready`` low until the next marker, so the link stayed a frame behind
     - high
     - ``ready`` stays low only for an end-of-frame before its marker
     - Bench run ``test=link_rules``
   * - DR-4
     - A cut change judged one frame with two cut sets
     - medium
     - The set in force when a frame opens is latched for it, and the lanes keep two
     - Bench run ``test=ring_update``
   * - DR-5
     - A gated idle lane stopped the next frame's SRAM writes
     - medium
     - The write-bus chain and port A are on the free-running clock
     - Bench run ``test=overflow``, one seed then a dense frame
   * - DR-6
     - A core reset alone left the core's cuts at reset values while the ring read back others
     - medium
     - The ring owns the cuts and sends them after either reset, from a holding register without reset
     - Bench runs ``test=core_reset``, ``test=ring_reset`` and ``test=reset_sweep``
   * - DR-7
     - Spares and utilization measured at the wrong stage
     - high
     - About 3.6% of spares inserted and measured on the routed design, utilization defined at the floorplan
     - ``make utilization`` and ``make spares`` (run r09: 51.9% at the floorplan, spares 3.68% of the placed cells with all 46 sites served). Routed in run r13: 63.01% beside 51.87% at the floorplan, spares 3.28% of the routed cells with all 46 sites served
   * - DR-8
     - Macro pin hold and enable setup understated
     - medium
     - Liberty figures at the expected slews, a delay cell budgeted on each data and address pin
     - Placed timing of the macro pins at slow and fast (run r03), and hold after the tree with repair at both corners (run r10, hold met with placement parasitics). Routed and extracted in run r13: hold at fast misses by up to 0.193 ns on lane 2's read addresses, behind a macro clock that arrived late, and the read data path keeps 0.009 ns at slow

3. Cases on the fixed plan
==========================

The cases below were found by reading the fixed plan. Each was entered
before its test existed, and each test was then run on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - R2-1
     - A core reset taken while one link still holds part of its frame left that link one frame behind for ever
     - high
     - After a core reset every link drains without stalling until the first accepted marker, at least 128 edges later, and all links start there with no end-of-frame owed
     - Bench run ``test=core_reset``, with link 2 holding 90 transfers at the reset
   * - R2-2
     - The 0.5 ns reserve for the close-pair rule covered only the decision stage, while the new gates go into the compare stage
     - medium
     - Per-plane match nets are kept as separate nets, and the compare stage is held to the same reserve
     - Run r22, a trial ECO on run r15's routed database: the close-pair rule on all 16 entries and the candidate in the loop stage takes one spare a21oi a site, farthest 31.9 um, routes with no violation, and leaves the compare stage 2.463 ns and the decision stage 1.133 ns at slow (own extraction). The overflow flags can't be made from revision A's spares: no spare flip-flop is on the ring clock, the status bits 3, 7 and 8 are constants folded into the chain's load gates with the nearest spare gates 46 to 144 um away, one cluster serves both binners' overflow events, and ``copy_load`` is not a net. Clusters anchored at the flag sites, the ring's with a ring-clock flip-flop, reached every site within 40 um (run r23, at placement), but entry 5's reference point then jumped 107 um between its two groups of match drivers and ended 43 um from a cluster. A second cluster at each entry's other near driver keeps every entry within 12.7 um of a cluster after repair and 18.9 um on the global routes, with the flag sites as in r23 (run r27, to global routes). The clock tree stage moves the copy gate's clock-gate cell about 600 um from its cluster (runs r21 and r27), so that site has no anchored cluster after the tree. Run r29 mapped both changes on run r28's final database with ``eco/revb_eco.tcl``: 38 spares, farthest 31.3 um from its site, routed with no router violation and the layers below Metal1 unchanged, and the changed netlist's flag and share cones follow revision B. Run r29 was refused for one antenna violation on the 684 um clock branch of ``cut_hold[65]``, because only one ring-clock spare flop lies by the ring's hold clock tree and the installed router's jumper-only repair does not act on a routed block; trial r29b, with that branch on the trunk net ahead of its leaf, routed with no router or antenna violation, and the script now does so. On r28's own extraction the decision stage is 0.159 ns in revision A and 0.158 ns in revision B, short of the 0.5 ns reserve before the change, and the compare stage 2.196 ns. The committed script then routed clean on r28's final database (944 s), sign-off's equivalence of the ECO's netlist with revision B's resynthesized RTL passed, and the base layers stayed equal; the decision stage's shortfall was traced to hold delay cells of revision A's global-route repair, which the repair stage removes (0.709 ns, run r31). In the release run r33 the ECO built both changes on the release layout, with a ring-clock cluster at each clear bit (``cut_hold[65]`` 12.1 um from its bit), 38 spares farthest 28.1 um from their sites, and 14 spare inverters as relays on six new wires of 335 to 832 um, after its first pass broke the antenna rule on the 1,160 um route of ``cut_hold[64]``. Revision B's sign-off passed every check but ``parasitics`` (the same two spare tie nets as revision A, a fault of the command), ``rtl`` and ``frozen`` included, and the reserve kept 2.311 ns in the compare stage and 1.876 ns in the decision stage (run records r22, r23, r27, r29, r31, r32 and r33)
   * - R2-3
     - A hit or end-of-frame on the marker's own edge had no defined frame
     - medium
     - Transfers sampled at the marker's edge belong to the frame that it ends, and an end-of-frame there is on time
     - Bench run ``test=link_rules``, hits and end-of-frames at edges -1, 0 and +1

4. Cases on the changed floorplan and clock tree
================================================

The floorplan was changed after RTL freeze (macro rows on the core's
north and south edges, control pins over the west strip, no Metal2 or
Metal4 capacity over the macros for the global router) and the clock
tree gained taps for the macros and the port registers (specification,
sections 12 and 13.1). A reader with no part in the change worked
cases through the changed specification and the flow scripts. Areas
that were checked and hold include the outline (51.9%), the channel
heights (286 to 290 um between macros), the north pin region (29 pins
in 620 um), the macro read path and the power grid at the core edge.
The cases below were shown to fail.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - R3-1
     - A macro clock tap 343 um away in the next channel is chosen by its straight distance, 0.09 ns of wire, while its route runs about 1,056 um through the gap between the two macros of a row, about 0.35 ns later, so the advance falls to about 0.05 ns
     - medium
     - A tap must reach its buffer by an L-shaped wire that crosses no macro, and the taps are chosen once more after the new taps' wires are routed globally
     - Own check ``make clock-skew`` (advance 0.30 to 0.60 ns at slow, port registers within 0.21 ns) on the routed layout of run r21
   * - R3-2
     - The buffer that a far clock pin gets makes that register about 0.2 ns late at slow, which the table of taps called unchanged
     - low
     - The specification states the shift. The far pins are few (33 buffers after the tree and 1 on the global routes in run r20), and sign-off's slack covers the paths through them
     - Sign-off ``slack`` of run r21
   * - R3-3
     - The static drop limit of 3% applies at the cells, but the block's supply pins are fed from the chip's grid, whose drop adds to the block's
     - low
     - The block's share is 1% on each rail and the chip's 2% (specification, section 12). The block's own limit in sign-off stays at 3%
     - Sign-off ``ir`` of run r13 (0.21% VDD, 0.16% VSS) and of run r21

5. Cases on the changed clock taps, spares and routing
======================================================

The clock plan, the spares and the routing rules were changed after the
cases of section 4 (specification, section 13.1, and revision B
readiness, section 4). The macro taps now aim at 0.45 ns of advance
after the tree and at 0.51 ns on the global routes, where they are
measured and chosen again up to three times, on taps up to 950 um away.
Spare clusters are anchored at revision B's flag sites, the ring's with
a flip-flop on ``ring_clk``, and at each arbiter entry's second group of
match drivers. Macro outputs estimated above 41.6 fF get a buffer beside
the pin, the electrical repair runs again after the antenna diodes, and
Via1 to Via4 cuts are routed 0.23 um apart. The cases were worked
through on the changed documents and flow scripts, the kit's Liberty
files and the global-route databases of runs r26 (second trial) and
r27. No layout was routed or extracted for them.

Several areas were worked through and hold. Lane 1's mem_p2_even buffer
is 948 um from its tap in run r26, and at the slow corner on the global
routes its wire adds 0.071 ns with a slew of 0.180 ns at the buffer,
while the macro clock pin sees 0.103 ns against the Liberty limit of
0.595 ns. Routed on Metal2 and Metal3 alone, the same wire would add
about 0.17 ns by its Elmore delay. On run r26's global routes the read path keeps
0.36 ns of setup slack, and the macro address setup keeps 0.07 ns at
0.556 ns of advance, which leaves room up to about 0.63 ns. At the fast
corner the advance rose to 0.225 to 0.319 ns (0.086 to 0.319 ns in run
r21), so the new aims relax the hold at the macro inputs, whose worst
case keeps 0.08 ns over a Liberty hold of about 0.39 ns on a write data
pin. A buffer on a macro output adds about 0.12 ns at slow, since an
sg13g2_buf_4 takes about 0.20 ns into 45 fF and the macro pin gains
about 0.09 ns when its load falls from 49 fF to 8 fF. The 31 read data
nets above 41.6 fF keep at least 0.47 ns of slack before the buffer.
The flag-site flip-flops on ``ring_clk`` sit on ring clock leaves and
on the ring's scan chain (run r27), as the specification requires
(section 11.1), and every arbiter entry stays within 18.9 um of a
cluster on the global routes. The copy gate's move costs the flags no
spares, because the copy load net runs from (746, 1113) to
(1098, 924) um and the clear-bit cluster lies between its ends at
(864, 985) um, where the gate that clears the flags can be made. The
route and post-route stages set the kit's cut spacing back before they
write a database.

The cases below were shown to fail.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - R4-1
     - The revision B ECO (``make revb-eco``) routes its changed nets with the kit's cut spacing of 0.22 um, because the route and post-route stages raise it to 0.23 um and the ECO does not. Two cuts of different nets 0.22 um apart are joined by the layout extraction's via closing, as ``_09467_`` and ``_11035_`` were in run r21's LVS (run record r24), so revision B's layout can fail LVS in the same way
     - medium
     - The ECO raises the Via1 to Via4 spacing to 0.23 um before its detailed routing, as the route stage does, and sets the kit's values back before it writes its database
     - Run r33: revision B's layout, whose changed nets the ECO routed with the 0.23 um margin, passes sign-off's LVS (10 of 10 items, no short)
   * - R4-2
     - Revision B loads CUT_CHI bits 12 and 13 into two new ring-domain holding flip-flops (``cut_hold`` bits 64 and 65, revision B readiness, section 4), but the clear-bit site has one ring-clock spare flip-flop within 40 um. On run r27's global routes the two bits lie at (856, 981) and (811, 985) um, and ``spare_68``'s flip-flop lies 12 um from bit 12. Of the other four ring-clock spares, three lie at the status bits and one at the status image, and the two image flip-flops need two of them. The second holding bit therefore takes ``spare_69`` at the status image, 784 um from bit 13
     - medium
     - A second ring-clock cluster is anchored at the clear bits, one for each of CUT_CHI bits 12 and 13, and the flag-spares table counts each site's ring-clock flip-flops against the flip-flops that revision B needs there
     - Run r33: each clear bit has a ring-clock cluster of its own (``make flag-spares`` at placement counts two ring-clock flip-flops within 40 um of bit 12 and one of bit 13), and ``cut_hold[65]`` took ``spare_69`` 12.1 um from its bit, with a clock branch of 98.7 um. The table sets no bar
   * - R4-3
     - The specification keeps the clock tree's buffers at most 200 um apart (section 13.1), while a macro tap may now lie 950 um from its buffer. In run r26's second trial lane 1's mem_p2_even buffer is 948 um from ``clkbuf_3_0_0_clk_regs``, whose net then carries 235 fF of wire. The slews of 0.180 ns at the buffer and 0.103 ns at the macro clock pin are within the Liberty limits of 2.507 ns and 0.595 ns, so the fault is in the document
     - low
     - The specification states that the 200 um spacing applies to the balanced tree, and that a macro tap's wire of up to 950 um is held to the slew limits by the timer's slew check
     - Run r26, second trial, on the global routes, and run r33's routed layout, where sign-off's slew checks (``electrical`` and ``clocks``, clock-pin slew 113 ps) pass
   * - R4-4
     - Lane 2's mem_p1_odd and mem_p2_odd stay on ``clknet_2_2_2_clk_regs`` through every round of run r26 and end at 0.725 ns on the global routes, 0.215 ns from the 0.51 ns aim, and the stage goes on without a message. Less the plan's allowance of 0.06 ns they would read 0.665 ns after routing, over the 0.60 ns ceiling, and only the 0.155 to 0.158 ns that run r21 lost on this tap puts them near 0.56 ns. Over run r21's differences of 0.010 to 0.158 ns, only a global-route advance of 0.46 to 0.61 ns keeps a macro in the window after routing
     - low
     - The global-route stage reports every macro that the rounds leave outside 0.46 to 0.61 ns, and the specification says that such a macro is judged by the routed check alone
     - Run r33, ``make clock-skew`` on the routed layout: every macro 0.365 to 0.561 ns ahead at slow, and ahead at fast
   * - R4-5
     - The specification says that the read data goes straight into flip-flops beside the macro pins (section 13). On run r26's global routes 103 of the 384 read data outputs reach a flip-flop more than 100 um away, the farthest 1,056 um through four buffers (lane 2's mem_p2_even), and the worst read path spends 0.64 ns in such buffers. The buffers that the changed flow puts on outputs above 41.6 fF add about 0.12 ns more
     - low
     - The specification gives the read path as laid out, with the read data crossing the lane channel through buffers, and a buffer beside each pin whose net is long. The slack stays positive, 0.36 ns at slow on the global routes and at least 0.35 ns estimated on the buffered nets
     - Run r26, second trial, on the global routes, and run r33's sign-off slack with the buffers, +0.333 ns at slow

6. Findings on the power and area change
=========================================

The change for power and area (bank clock gates, the clock tree by
level, shared ties) was read against the statement of work in the same
way, by a reader with no part in it. Each finding below stays open
until the run that covers it has been made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - R5-1
     - Section 13.1 sizes the tree before the taps are hung and takes a buffer one size up after them, and the taps are chosen again only on the global routes. Any free-running net with room for a load can take a tap, and below 256 sinks those nets are now buf_4 nets sized for at most 50 fF. A macro tapped 950 um away adds about 141 fF to such a net. At slow its buf_4 then takes 0.34 ns instead of 0.19 ns, with 0.31 ns of slew at its other loads. The slew rule then takes the buffer to buf_8 (0.161 ns of slew, still over 0.15 ns) and to buf_16 (0.176 ns of delay). The tap's own load thus moves the macro's clock 0.15 ns later and the upsizing 0.16 ns earlier, and the choice sees at most one of the two steps. A macro aimed at 0.45 ns of advance lands near 0.30 ns or near 0.61 ns (0.61 ns when the choice is made on the loaded delay, as the flow's measured retap does), on or over the window's edges, and 0.61 ns is close to the 0.63 ns up to which run r26's address setup had room. Port taps chosen between the two steps shift in the same way. The tree stage's setup and hold repair works on these clocks. The sentence that the first row's repeater chains carry the macro taps is not what the tap rule does
     - medium
     - The trunk keeps buf_16 and only the leaves take buf_4, so no trunk net is sized without its taps, and a macro taps only a buf_16 trunk net. A macro buffer that is still early after the tap rounds on the global routes gets a buf_2 ahead of it, and the port register taps are chosen again on the extracted layout (commit 04edc79, specification, section 13.1). Closed
     - Trial T1 of run r39 (the failing case, 0.187 to 0.650 ns of advance at slow after the tree), and ``make clock-skew`` on release run r42, which passed with all twelve macros 0.353 to 0.554 ns ahead at slow
   * - R5-2
     - The plan gives no expected power or area for the change, so it does not show that 130 mW and 1.85 mm2 are reached. From the kit's figures (section 2) power falls to about 76 to 113 mW, which meets its target. Routed cell area falls by 0.139 to 0.206 mm2. At the low end (one branch buffer for every two leaves, hold multiplexers mapped at 14.5 um2, reset-less flip-flops sharing ties two at a time, 125 tie cells a macro) area ends at about 1.88 mm2, over 1.85 mm2. The plan's eight loads a tie cannot happen for flip-flops in a row, because sg13g2_sdfrbp_1 is 18.24 um wide and a 60 um span holds four. Delay cells on the 1,984 new register-to-register paths with no logic (``stage2_hit`` into the outer entries, the arbiter entries into the frame buffer) can add back up to 0.032 mm2
     - medium
     - Budgets taken from trial T3 of run r39 through sign-off: 89.2 mW on the sustained workload, against 169.1 mW in run r38, and 1.863 mm2 of routed cells, against 2.021 mm2. Power meets its goal. Area misses by 0.013 mm2, mostly through 0.030 mm2 more hold delay cells behind the skew between gated and free-running banks. Both goals now stand in the sign-off configurations. With fanout trees of buf_2 at placement, trial T10 reached 87.1 mW and 1.813 mm2, and its sign-off passed both goals (run r39, section 6), as did both revisions in release run r40
     - ``make accounting`` and sign-off ``power`` and ``goals`` on trials T3 (area goal failed) and T10 (both goals passed) of run r39 and on release run r40 (both goals passed)
   * - R5-3
     - The slew rule cannot bring a long tap under its limit. With the placement estimate's clock wire (2.49 ohm and 0.145 fF per um), 950 um of tap wire gives 0.25 ns of slew at the macro buffer's input at slow behind a buf_16, while the driver's own pin sees 0.06 ns. The limit of 0.15 ns is passed at about 700 um. The wire sets this slew, so a larger driver changes nothing, and buf_16 has no larger size. Run r26 read 0.180 ns at such an input on the global routes. Taps reach 950 um, so the claim that the tree meets the limit at slow fails at these pins, and an upsizing, which helps the driver's near loads, leaves the far pin over
     - low
     - Confirmed on trial T3's routed layout: the macro buffers' inputs see up to 0.256 ns of slew at slow behind taps of up to 950 um. The SDC sets no clock-path slew limit, and sign-off judges the clock pins at typical, where the worst was 141 ps against 150 ps. Left as is, since a repeated tap wire would move the macro advance that the taps are chosen for
     - Slew query on T3's routed layout with sign-off's slow extraction (run r39, section 5), sign-off ``clocks`` at typical
   * - R5-4
     - The kit has one clock gate size, and sg13g2_slgcp_1 reaches 0.150 ns of output slew at 21.2 fF at slow and 34.6 fF at typical. Ten new gates drive 256 sinks or more (six occupancy banks, the outer read banks, both pass-matrix banks, the frame buffer), so by the sizing table their first buffer is a buf_16 with 15.9 fF of input at slow (17.1 fF at typical). Such a gate stays within 0.15 ns only if that buffer lies within 36 um of it at slow (121 um at typical). Tree buffers may be 200 um apart, the tree stage moved the copy gate about 600 um in runs r21 and r27, and the slew rule looks only at the loads of tree buffers, so a gate's own net is neither measured nor fixed. The lane and fit-unit gates are in the same position
     - low
     - Confirmed on trial T3's routed layout at slow: the first load of the lane 0 gate reads 0.169 ns of slew and two more gates' first loads 0.146 and 0.154 ns. No clock pin of a register is over 150 ps at typical (141 ps at worst), so sign-off's ``clocks`` passed on slew. Left as is, with the gate-output figures recorded
     - Slew query on T3's routed layout with sign-off's slow extraction (run r39, section 5)
   * - R5-5
     - Sections 12 and 12.1 still describe the netlist before the change (1.193 mm2 of logic, 73,534 cells, six lane and fit-unit gates). Removing 2,500 hold multiplexers (36,300 to 45,400 um2) and adding 62 gates (1,900 um2) leaves 2.497 to 2.506 mm2 at the floorplan, 51.0 to 51.2% of the fixed core, against the 52% target and the 51.9% of run r09. The outline cannot follow, since it stays fixed
     - low
     - Sections 12 and 12.1 now give release 1.1's synthesis: 71,467 cells and 1.158 mm2 of logic, 2.505 mm2 at the floorplan, 51.2% of the fixed core, inside the floorplan check's band of 49 to 55%. The outline stays as fixed at RTL freeze
     - ``make utilization`` on trial T3 of run r39 (51.11% at the floorplan, 61.64% routed)
   * - R5-6
     - Nine new enables include ``~rst_n`` (six occupancy banks, both pass-matrix banks, ``pending`` and ``next``), but every register behind them resets asynchronously, so the term has no effect and a mutant that holds it at 0 cannot be caught. The gates of the 16 arbiter entries, the six occupancy banks and the pass-matrix write bank are redundant by design, because their registers' next state already holds the value (the kept ``table_load`` selection, the occupancy OR masked by the clear, ``write_next``), so a mutant that holds one of their enables at 1 is equivalent as well. Such survivors count against sign-off's 26 of 30 and 14 of 20, and the nine reset terms serve no function
     - low
     - Open a gate in reset only where its registers have no asynchronous reset, and drop the term from these nine enables. Add the enable-at-1 mutants of the 23 redundant gates to the proven survivors. Done in the RTL: the nine terms are dropped, since every register behind those gates resets asynchronously. ``make mutant-proofs`` holds the enables of the 23 gates at 1 and finds each unit equal, register by register, to release 1.0.1's unit without gates
     - Sign-off ``mutants`` and ``make mutant-proofs``
