====================================================
Run r22: revision B trial on run r15's routed layout
====================================================

Revision B changes the arbiter's share rule (the close-pair rule) and
adds two sticky bin-overflow flags, by a metal-only change that uses
the spare cells of revision A. This run maps both changes onto the
routed netlist of run r15 (its final database and netlist, on the same
frozen RTL), and makes the close-pair change on a copy of that database
with ``eco/revb_eco.tcl``. The flags were mapped on paper only, because
revision A lacks the resources listed in section 2.3.

1. Close-pair rule
==================

1.1 Share cone in revision A
----------------------------

Synthesis kept the four match nets of every entry and built the same
share cone for all 16 entries and for the prior candidate. The share
OR is not merged into later logic, but it is split over three gates,
as the following table shows.

============== ========================== ====================================
Cell           Inputs                     Output
============== ========================== ====================================
nor2_1, outer  match0, match1             ~(match0 | match1)
nor2_1, inner  match3, match2             ~(match3 | match2)
and2_1         both nor outputs           no-share net
inv_1          no-share net               ``share[e]``, D of ``loop_share[e]``
a21oi_1        lower terms, no-share net  D of ``loop_block[e]``
============== ========================== ====================================

The no-share net is the cut point. Revision B needs it to be
~match0 & ~match3 & ~(match1 & match2), after which the inverter and
the block a21oi serve unchanged. The outer nor sits within 27 um of
the and2, near the drivers of match0 and match1. The inner nor lies 83
to 167 um further south, near the drivers of match2 and match3, and its
output is the one wire that crosses that distance.

1.2 Mapping
-----------

Each site takes one spare a21oi, in one of two forms:

* North: a21oi(match1, match2, match0) at the and2 drives the outer
  nor's output net, and the inner nor takes match3 on both inputs, so
  its output becomes ~match3.
* South: a21oi(match1, match2, match3) at the inner nor drives the
  inner nor's output net, and the outer nor takes match0 on both
  inputs, so its output becomes ~match0.

Either form adds one long branch (match2 to the north, or match1 to the
south) and reuses the existing crossing. The nor whose output is taken
over keeps its inputs and is left with an open output. The script also
has a two-gate form (a nand2-like gate and an inverter-like gate of one
cluster, whose AND of match1 and match2 enters the nor), which this
layout did not need and which is therefore untried. An o21ai with A2 tied low serves as a nand2 and a
nor2 with B tied low as an inverter, so one cluster can serve up to
three sites.

The script ranks the sites by their number of options and gives each
the nearest free a21oi within 40 um of its anchor (the and2 for the
north form, the inner nor for the south form). The mapping on run r15
is given in the following table, from ``revb_eco_spares.rpt``.

======= ===== ====================== ===========
Entry   Form  Spare                  Reach (um)
======= ===== ====================== ===========
0       north ``spare_7_a21oi_1``    31.9
1       south ``spare_11_a21oi_1``   18.9
2       north ``spare_472_a21oi_1``  25.3
3       south ``spare_9_a21oi_1``    3.8
4       north ``spare_10_a21oi_1``   10.8
5       south ``spare_0_a21oi_1``    10.3
6       north ``spare_473_a21oi_1``  15.2
7       south ``spare_13_a21oi_1``   11.3
8       south ``spare_14_a21oi_1``   6.3
9       north ``spare_474_a21oi_1``  11.8
10      south ``spare_1_a21oi_1``    10.1
11      south ``spare_15_a21oi_1``   24.9
12      south ``spare_6_a21oi_1``    18.1
13      north ``spare_4_a21oi_1``    15.9
14      south ``spare_5_a21oi_1``    12.0
15      north ``spare_475_a21oi_1``  2.9
prior   south ``spare_12_a21oi_1``   23.6
======= ===== ====================== ===========

The cells that change at each site are given in the following table
(cell names within ``u_arbiter``). The moved pin takes the outer or
inner match that its nor already reads, the freed nor's output is left
open, and the spare a21oi drives the net that the freed nor drove.

======= ============= ================================ ========= ==========
Entry   Pin moved     From, to                         Nor freed Net taken
======= ============= ================================ ========= ==========
0       cell2004.B    match2[0], match3[0]             cell2021  _21610_
1       cell1939.B    match1[1], match0[1]             cell1922  _21519_
2       cell1843.B    match2[2], match3[2]             cell1860  _21461_
3       cell1778.B    match1[3], match0[3]             cell1761  _21370_
4       cell1682.B    match2[4], match3[4]             cell1699  _21312_
5       cell1616.B    match1[5], match0[5]             cell1599  _21220_
6       cell1517.B    match2[6], match3[6]             cell1534  _21159_
7       cell1452.B    match1[7], match0[7]             cell1435  _21068_
8       cell1370.B    match1[8], match0[8]             cell1353  _20992_
9       cell1272.B    match2[9], match3[9]             cell1289  _20932_
10      cell1210.B    match1[10], match0[10]           cell1193  _20844_
11      cell1131.B    match1[11], match0[11]           cell1114  _20771_
12      cell1051.B    match1[12], match0[12]           cell1034  _20697_
13      cell940.B     match2[13], match3[13]           cell961   _20628_
14      cell832.B     match1[14], match0[14]           cell795   _20470_
15      cell6238.B    match2[15], match3[15]           cell6255  _24483_
prior   cell6176.B    prior_match1, prior_match0       cell6159  _24395_
======= ============= ================================ ========= ==========

No site needed a spare further than 31.9 um away. The plan of run r10
in the revision B readiness document (section 5) gave each site a whole
cluster, and had entry 15 at 44.1 um.

1.3 Trial on run r15
--------------------

The trial ran ``make revb-eco`` (commit f8de233) with four threads on
a copy of run r15's final database. Its figures are given in the
following table.

=============================== =============================================
Figure                          Run r22
=============================== =============================================
Sites mapped                    17 of 17, one spare a21oi each
Nets rerouted                   102: match0 to match3 of each site, the nor
                                output taken over, the cluster's tie-low net
Pins changed                    68 spare pins and 34 arbiter pins, no other
Instances                       267,388, each with the cell, location and
                                orientation of r15
Router violations               163 after the first pass, 10 after the
                                second, 0 at the end
Antenna violations              0 nets, 0 pins, so no jumper round ran
Wire length                     6,527,758 um, 2,091 um more than r15
Runtime                         1,735 s, of which global routing 15 s and
                                pin access 769 s
Base-layer XOR against r15      no difference on the 10 layers below the
                                metal stack that hold shapes
Metal stack XOR against r15     48 shapes on Metal1, 243 on Via1, 2,594 on
                                Metal2, 396 on Via2, 1,193 on Metal3, 147 on
                                Via3, 247 on Metal4, 8 on Via4, 12 on Metal5
Share cones                     17 of 17 follow the close-pair rule
Sign-off frozen, antenna,       all pass: no port, pin, outline, placement
routing, LVS                    or base-layer change, 108 nets rerouted, no
                                antenna violation, no open, short or LEF
                                rule broken, layout equal to the trial
                                netlist (SRAM as a black box)
=============================== =============================================

A first run of the script (commit fb74d46, 1,582 s) stopped in its last
lines with a Tcl error, because the file was changed while the run read
it. The run through ``make revb-eco`` repeated it, and the two GDS have
no difference (strmxor), so the netlist, instance and timing figures
taken on the first run's database hold for both. The pin and instance
figures come from a one-off comparison of the two netlists and of the
two databases' instances, which is not kept in the repository. Both GDS
were streamed from their DEFs with ``flow/stream_gds.py`` of this branch
and compared with ``make base-layer-xor``. The metal stack figures are
from klayout's ``strmxor`` on the same two files. The share cones are from
``make revb-cones``, which evaluates each share net of the netlist over
its four match nets. Revision A's netlist fails it on all 17 sites, for
exactly the two single-inner-match cases.

The sign-off's frozen, antenna, routing and LVS checks ran with
revision B's configuration and r15's final database as the start
(``signoff run signoff/longbill_tf_revb.toml --only frozen,antenna``,
then routing and LVS on their own). The frozen check counts 108
rerouted nets against the script's 102, since the router also moved
some neighbouring wires. The routing check
notes that the router's checker skips some LEF58_ENCLOSURE rules. LVS
(``--only lvs``, 1,152 s) compares the layout with the trial's own
netlist, so it shows that the metal matches the edits, not that the
edits are revision B.

The arbiter's stages were timed with ``scripts/arbiter_reserve.tcl`` at
the slow corner, on SPEF extracted by ``eco/revb_spef.tcl`` from each
database with the views' pattern rules and corner scale. The following
table compares the two layouts.

=================================== ========= ========= =========
Endpoint                            r15       r22       Change
=================================== ========= ========= =========
Compare stage, worst (ns)           2.755     2.463     -0.292
Decision stage, worst (ns)          1.125     1.133     +0.008
Entry 2, ``loop_block[2]`` (ns)     3.528     2.733     -0.795
Entry 6, ``loop_block[6]`` (ns)     3.193     2.575     -0.618
Prior candidate, block (ns)         3.118     3.026     -0.092
=================================== ========= ========= =========

Both stages keep the 0.5 ns reserve. The compare stage loses 0.23 to
0.80 ns per entry and 0.09 ns for the prior candidate, mostly on the long branch of match1 or match2, which
a nor2_1 or nor4_1 drives. The worst compare path after the change runs
through entry 8's spare:

::

    5.84 ^ u_arbiter.cell1369/Y (sg13g2_nor2_1)        match1[8]
    6.18 v spare_14_a21oi_1/Y (sg13g2_a21oi_1)
    6.65 v u_arbiter.cell1371/X (sg13g2_and2_1)
    6.97 ^ u_arbiter.cell1418/Y (sg13g2_a21oi_1)
    6.97 ^ u_arbiter.loop_block[8]$_DFF_P_/D
    2.46   slack (MET)

The decision stage does not see the change, since the close-pair rule
acts before the loop registers. On the same parasitics, OpenSTA counts
100 slew and 149 capacitance misses at the slow corner on both layouts,
so the change adds none. The worst input slew on a rerouted net rose
from 0.557 ns to 1.084 ns, on the branch of ``match2[2]`` to
``spare_472_a21oi_1``.

1.4 Mapping on run r21
----------------------

``make revb-plan`` on run r21's globally routed database, whose
placement is final, finds the same cone on all 17 sites and maps each
onto one spare a21oi, at most 35.9 um away (prior candidate). The
change was not routed there.

2. Overflow flags
=================

2.1 Revision A resources
------------------------

The reserved bits and the nets that the flags need were looked up in
run r15's netlist. They are listed in the following table.

=================================== ============================================================
Item                                Revision A netlist
=================================== ============================================================
CUT_CHI[13:12], clear bits          registers ``u_ring.u_chain.cut_chi[12]`` and ``[13]`` on
                                    the ring's cut clock, read back by capture
STATUS[3], STATUS[7], flags         constant 0, folded into the chain's load gates: D of
                                    ``chain[99]`` and ``chain[103]`` is nor2b(capture, next bit)
STATUS[8], revision bit 0           0 in 0xA, folded in the same way into ``chain[104]``
Drop events, counters 7 and 8       nets ``bin_overflow1`` and ``bin_overflow2``, outputs of
                                    ``u_inner1.overflow`` and ``u_inner2.overflow``
copy_load                           folded into the copy gate's enable, o21ai
                                    ``u_ring.cell1427`` = copy_load | core reset
Core reset                          ``core_reset_n``, from ``u_core_reset``, buffered
Core hold clock                     leaves ``clknet_leaf_*_u_ring.u_core.hold_clk``
Ring hold and image clocks          leaves of ``u_ring.u_chain.hold_clk`` and ``image_clk``
Spare flip-flops                    572, all on ungated leaves of the core clock and on scan
                                    chain 6
=================================== ============================================================

2.2 Mapping
-----------

The flags need eight flip-flops and about 13 gates. The following
table gives each item with the nearest usable spare and its distance
to the cells that it connects to. The spare flip-flop has a reset pin,
so a flag's reset is a metal change from the cluster's tie-high net to
the reset net. A gated clock is reached by moving a spare flip-flop's
clock pin onto a leaf of that gate's tree, which needs no enable mux.
The flags' flip-flops and the snapshot bits stay on scan chain 6,
because the core's hold gate opens in shift mode. A flip-flop moved to
a ring clock can't stay there (section 2.3, item 1).

================================= ============ ================================ ========== ===========
Item                              Clock        Spare, nearest free              Distance   Verdict
================================= ============ ================================ ========== ===========
copy_load, nor2 of cut_ack and    none         ``spare_524`` nor2               38 to 42   at the
~cut_req_sync                                                                              limit
overflow_flag[0]: nand2, a21oi,   core clk     ``spare_522``, three gates and   20 to 23   fits
inv and flip-flop                 and reset    the flip-flop
overflow_flag[1], the same        core clk     ``spare_523``                    49 to 58   out of
                                  and reset                                                reach
snap_hold[258:257]                core hold    ``spare_555``, ``spare_556``,    8 and 26   fits
                                  clock        clock pin moved to a leaf        to a leaf
cut_hold[65:64]                   ring hold    ``spare_323``, ``spare_387``,    7 and 8    no ring
                                  clock        core flops moved to a ring leaf  to a leaf  spare
flag_image[1:0]                   ring image   ``spare_559``, ``spare_558``,    64 and 194 no ring
                                  clock, ring  core flops moved to a ring leaf  to the     spare
                                  reset                                         readers
STATUS[3] capture mux, a21oi and  none         ``spare_560`` gates              46 to 54   out of
inv at ``chain[99]``                                                                       reach
STATUS[7] capture mux at          none         ``spare_560`` gates              136 to 144 out of
``chain[103]``                                                                             reach
STATUS[8] OR, nor2 and inv at     none         ``spare_560`` gates              133 to 141 out of
``chain[104]``                                                                             reach
================================= ============ ================================ ========== ===========

The ring's status bits lie at y = 1,521 to 1,616 um, among the
ring's image and counter registers, and the nearest row of spare
clusters is at y = 1,472 um. The two binners' overflow registers are
15 um apart, and only one cluster lies within 40 um of both.

On run r21's globally routed database the picture is much the same.
The status bits' nearest spare gates are 50 to 103 um away, and every
spare flip-flop is on the core clock's register tree. The two binners'
overflow registers are now about 300 um apart, with a cluster each at
21 to 45 um.

2.3 Missing for a metal-only revision B
---------------------------------------

The flags can't be made within the spare rules on run r15. The
following items are missing from revision A, each with the smallest
revision A change that would supply it (design review case R2-2).

1. No spare flip-flop on the ring clock. Four ring registers are new
   (cut_hold[65:64] on the ring's hold clock, flag_image[1:0] on its
   image clock with the ring reset). A core spare could be moved onto
   a ring leaf in metal, but it would then sit in a core scan chain
   with a ring clock, so the chain would have to be joined around it
   and the flip-flop left out of scan. Fix: two spare clusters whose
   flip-flop is on a ring clock leaf and on scan chain 8, one by the
   cut holding register's tree and one by ``drain_image``.
2. The reserved status bits and the revision field are constants
   folded into the chain's load gates. Each bit needs two gates at its
   chain register, and the nearest spare gates are 46 to 144 um away.
   Fix: a spare cluster anchored at the status word's chain registers
   (``chain[96]`` to ``chain[107]``) in ``flow/spares.tcl``. A keep
   attribute on each revision bit's tie cell would make the revision
   field a metal change without gates.
3. One cluster for two flags. Fix: a second cluster anchored at the
   binners' overflow registers in place of, or beside, the binner's
   centroid anchor.
4. copy_load is not a net. It is rebuilt by a nor2 at the limit of
   the reach. Fix: a keep attribute on copy_load in the ring's core
   side.

Once these are in revision A, the datapath of items 1 and 2 could also
be built in revision A itself (the two clear bits carried in the cut
holding register and the two flag bits in the snapshot and image
registers, with their source tied low and kept), which would leave
revision B only the core's flag logic and the revision bit.

3. Not run or not checked
=========================

The following were not run on the trial layout:

* The rest of sign-off on the trial layout: DRC, the stricter antenna
  deck, and its own extraction, timing and electrical checks. Of
  sign-off's checks only frozen, antenna, routing and LVS ran. A DRC
  run (``--only drc``) was stopped unfinished after 38 minutes.
* Equivalence of the trial netlist with revision B's RTL, and the
  bench on that netlist. Neither can pass while the flags are missing.
  ``make revb-cones`` checks the 17 share cones alone, with the match
  nets as free inputs, and the pin comparison shows that nothing else
  changed.
* Hold and the fast corner. The change only lengthens data paths into
  the loop registers, so their hold can't get worse, but this was not
  timed.
* The overflow flags, which were analysed and not built (section 2).
* Routing on run r21. Only the mapping was tried there (section 1.4).

The trial leaves 17 nor gates with an open output and 17 with both
inputs on one net, which still load the match nets. The reach is taken
between cell centres, as in the spare check, and the routed branches
are longer. The timing figures come from an extraction of this run and
not from the sign-off's parasitics, and r15 and r22 were extracted the
same way.
