====================================
Longbill-TF revision B readiness
====================================

1. Changes
==========

Revision B is a metal-only respin of revision A with two changes:

* A candidate that shares a single inner-plane hit with a kept track no
  longer competes with it, and both are kept (the close-pair rule).
* Two sticky bin-overflow flags, one per inner plane, can be read and
  cleared in reserved ring bits.

Revision B uses only spare cells that revision A already places, adds or
moves no instance, and keeps every layer below Metal1 identical to
revision A. This document lists the resources of revision A that each
change will use. The specification (sections 8.3 and 9.5) and the
interface specification (section 4.1) define revision B's behaviour.
Its function is written as a patch of revision A's RTL, applied to a
copy by ``make revb-sources``, and has passed the bench and the mutation
check in simulation (run record r16). Both changes were mapped and
routed by ``eco/revb_eco.tcl`` on run r28's final layout (run r29)
and on the release runs' (run r33, section 4, run r35, section 4, and
run r36, section 5).

2. Resources in revision A
==========================

Every spare cluster holds the cells listed below, with each input tied
low by a tie cell of its own and the scan flip-flop's reset tied high.
A tie net is named after its input (``spare_12_nor2_1_B_low``), which is
how the ECO tells a free input. The spare flip-flops are on clock leaves
and on the scan chains, as the spare check confirms (``make spares``).

====================== ===== ==========================================
Cell                   Count Use
====================== ===== ==========================================
sg13g2_nand2_1         1     general logic
sg13g2_nor2_1          1     general logic
sg13g2_a21oi_1         1     AND-OR term, set and clear of a sticky bit
sg13g2_o21ai_1         1     OR-AND term
sg13g2_inv_1           1     polarity
sg13g2_sdfrbpq_1       1     sticky flag or pipeline bit, on a clock leaf
sg13g2_tielo           12    one for each tied input
sg13g2_tiehi           1     the flip-flop's reset
====================== ===== ==========================================

The ring words give the following reserved bits. The reserved bits of
the RW words are registers in revision A, written by an update and read
back by a capture. The reserved status bits are constants in revision A.
Synthesis folds each of them into its chain register's load gate, a
nor2b of the capture signal and the next chain bit, so each status bit
takes two spare gates (run r29).

============ ======= =========================== ==============================
Word         Bits    Revision A                  Planned use in revision B
============ ======= =========================== ==============================
CUT_CHI      13:12   registers, no effect        clear of the plane 1 and plane
                                                 2 flags
STATUS       3       constant 0                  plane 1 flag
STATUS       7       constant 0                  plane 2 flag
STATUS       11:8    revision, constant 0xA      0xB
============ ======= =========================== ==============================

3. Close-pair rule
==================

The arbiter keeps each entry's four per-plane match nets (``match0`` to
``match3``) as separate nets, so the rule can be added per entry. A
candidate is a close pair of an entry when it matches exactly one of
the inner planes and no outer plane. The patch replaces the entry's
share term on the compare stage, ahead of the ``loop_share`` and
``loop_block`` registers, by s0 | s3 | (s1 & s2), so the decision stage
does not change. With a cluster's cells this is a NOR2 of the outer
matches, a NAND2 of the inner matches and an O21AI whose two OR inputs
are tied together, which gives the NAND of the two. That is three gates
for each entry and no flip-flop, within the five gates of one cluster.

The comparison with the candidate in the loop stage (``prior_match0``
to ``prior_match3``) needs the same three gates. It is a seventeenth
site, which the site table of section 5 does not list. The bench's
revision B case decides two close pairs in consecutive cycles, so that
this comparison is the one that decides them.

A trial ECO on run r15's routed database (run r22, ``make revb-eco``)
needs fewer gates than this. Synthesis built each site's share term as
two NOR2s of match pairs into an AND2, so one spare A21OI of the two
inner matches and one outer match drives the first NOR2's output net,
and the other NOR2 takes the remaining outer match on both inputs. All
17 sites were made so, the farthest spare 31.9 um from its site, and
the result routed with no violation and no antenna fault. Every share
cone of the changed netlist equals s0 | s3 | (s1 & s2)
(``make revb-cones``), and the layers below Metal1 are unchanged
(``make base-layer-xor``).

The decision stage keeps a reserve for this logic. The project's
reserve check (``make arbiter-reserve``) reads the routed database with
the sign-off run's extracted parasitics at the slow corner and fails
below 0.5 ns. The table below gives its figures.

=========================================== ========= =========
Layout                                      Compare   Decision
=========================================== ========= =========
Run r10, after the tree, placement estimate 3.211 ns  0.702 ns
Run r10, routed, extracted                  3.021 ns  0.903 ns
Run r13, routed, extracted                  3.000 ns  0.693 ns
Run r15, routed, own extraction             2.755 ns  1.125 ns
Run r22, close-pair trial on r15            2.463 ns  1.133 ns
Run r28, revision A, own extraction         2.600 ns  0.159 ns
Runs r29, r29b, revision B, own extraction  2.196 ns  0.158 ns
Run r33, revision A, sign-off extraction    2.563 ns  1.908 ns
Run r33, revision B, sign-off extraction    2.311 ns  1.876 ns
Run r35, revision A, sign-off extraction    2.601 ns  1.574 ns
Run r35, revision B, sign-off extraction    2.342 ns  1.552 ns
Run r36, revision A, sign-off extraction    2.556 ns  1.558 ns
Run r36, revision B, sign-off extraction    2.317 ns  1.545 ns
=========================================== ========= =========

On run r28 the decision stage was short of the reserve before the
change, behind hold delay cells of the global-route repair, which the
repair stage on the routed layout now avoids. On the release run r33
the change costs the compare stage 0.252 ns and the decision stage
0.032 ns, and on the release runs r35 and r36, with relays on eight of
its inputs, 0.259 and 0.022 ns, and 0.239 and 0.013 ns. Both stages
keep the reserve.

4. Overflow flags
=================

Each inner binner registers a one-cycle overflow event. A sticky flag
for each plane takes one spare flip-flop, set by the event and cleared
by the plane's clear bit, and reaches the ring with the counter
snapshot, which already carries the drain bit into the status image.
The clear bits cross into the core with the cut words.

The patch holds the flags in the ring's core side, set from the
overflow events (``count_inc[7]`` and ``count_inc[8]``), with one
A21OI and one inverter for each flag after a NAND2 of the clear bit and
the copy load. Each crossing uses an existing holding register, which
has no spare bit, so the patch needs eight flip-flops in all, not the
four of the site table in section 5.

========================== ========== ==================================
Flip-flops                 Domain     Loads
========================== ========== ==================================
``overflow_flag[1:0]``     ``clk``    every edge
``snap_hold[258:257]``     ``clk``    with the snapshot (``hold_clk``)
``flag_image[1:0]``        ``ring``   with the image (``image_clk``)
``cut_hold[65:64]``        ``ring``   with the cut transfer (``hold_clk``)
========================== ========== ==================================

Six of them load behind a clock gate in the RTL. A spare flip-flop on a
free-running clock leaf needs an enable multiplexer from spare gates
for each of them (an inverter of Q, a NAND2 of the enable and the data,
and an O21AI of the enable, the inverted Q and the NAND2), or its clock
pin moved to the gated clock net, which changes the clock tree's sinks.

Run r22 found that revision A's spares can't make the flags. No spare
flip-flop is on the ring clock (all of them are on ``clk`` and its scan
chains), the status bits 3, 7 and 8 are constants that synthesis folded
into the chain's load gates, with the nearest spare gates 46 to 144 um
from those registers, one cluster serves both binners' overflow events,
and ``copy_load`` is no net of its own. Anchoring a cluster at each of
the status bits' chain registers, the reserved clear bits, the status
image, the snapshot register, the copy gate and each binner's overflow
register, the ring's with their flip-flop on ``ring_clk``, gave every
flag site spare gates and a flip-flop within 40 um (run r23, at
placement). Each arbiter entry also takes a cluster at its other group
of match drivers, because the entry's reference point can jump between
the groups in legalisation. With both, every entry is within 12.7 um of
a cluster after repair, and within 18.9 um on the global routes (run
r27). The clock tree stage moves the copy gate's clock-gate cell about
600 um from its cluster, so that site keeps only whatever spares lie
near its new place.

The release runs r35 and r36 each built the flags on their own final
database from the same 8 spare flops and 13 spare gates, each within 40 um of its site, farthest
33.5 um (the nor2 of ``copy_load``). The following table gives the
spare flops, with the distance to their site and to the clock leaf
that each joins.

==================== ======================= ======= ============
Register             Spare                   Reach   Clock branch
==================== ======================= ======= ============
``cut_hold[64]``     ``spare_68_sdfrbpq_1``  9.0 um  71.0 um
``cut_hold[65]``     ``spare_69_sdfrbpq_1``  12.1 um 98.7 um
``overflow_flag[0]`` ``spare_73_sdfrbpq_1``  8.3 um  unchanged
``overflow_flag[1]`` ``spare_74_sdfrbpq_1``  9.0 um  unchanged
``snap_hold[257]``   ``spare_71_sdfrbpq_1``  7.7 um  7.7 um
``snap_hold[258]``   ``spare_580_sdfrbpq_1`` 16.8 um 16.8 um
``flag_image[0]``    ``spare_65_sdfrbpq_1``  9.4 um  14.0 um
``flag_image[1]``    ``spare_66_sdfrbpq_1``  11.1 um 12.6 um
==================== ======================= ======= ============

The ECO renames each of these spare flops' output nets after its
register (``u_ring.cut_hold[64]`` and so on), as synthesis names every
other register's output, so that sign-off's rtl check pairs them by
name. With the spares' own names the check left registers that
synthesis had merged elsewhere without a partner (run r32).

``copy_load`` is rebuilt by a spare nor2 33.5 um from the handshake
registers, with revision A's inverter of ``cut_req_sync``. Each flag
takes a nand2, an a21oi and an inverter at its drop event (4.0 to 29.2
um), and each status bit an a21oi or nor2 and an inverter at its chain
register (3.8 to 22.9 um). The close-pair rule took one a21oi at each
of its 17 sites, at 3.9 to 19.5 um in run r35 and 3.9 to 22.7 um in
run r36.

The clear bits lie near the core's middle, at about (830, 983) um, and
the flags at the binners' drop events in the west strip, so several new
connections are 350 to 820 um long. Such wires broke the antenna rule
in run r29d (the D input of ``cut_hold[65]``, about 800 um) and in run
r33's first ECO (the 1,160 um route of ``cut_hold[64]``, cumulative
ratio 516 on Metal4 against 200). No diode may be added and the
router's jumper-only repair does not act on a routed block, so the
script cuts long wires with pairs of free inverting spares placed along
the line from driver to load: an inverter, a nor2 on A with B tied low,
or an a21oi on B1 with A1 and A2 tied low. In run r35 two more cases
broke the rule before the script took its present form. The reroute of
``bin_overflow2``, which had gained one near load, broke it at a scan
input on the net's new trunk to a ring counter 294 um away (ratio
258), and a new connection
of 246 um broke it on Metal3 and Metal4 (ratios 209 and 226). Every
net that the ECO reroutes is routed from scratch, so the script now
cuts every new connection and every far branch of a rerouted net that
is longer than 150 um. The table gives the 42 relays of runs r35 and
r36, on the same connections, 4.2 to 64.3 um from their points on the
line.

=============================================== ========= ======
Connection                                      Length    Relays
=============================================== ========= ======
``cut_hold[64]`` to the clear gate of plane 1   820 um    6
``cut_hold[65]`` to the clear gate of plane 2   546 um    4
``snap_hold[257]`` to ``flag_image[0]``         400 um    2
``snap_hold[258]`` to ``flag_image[1]``         396 um    4
``overflow_flag[0]`` to ``snap_hold[257]``      354 um    2
``copy_load`` to the clear gate of plane 1      349 um    2
``net8587`` to six ring multiplexers            303 um    2
``bin_overflow2`` to ``u_ring.u_core.inc_reg``  294 um    2
``overflow_flag[1]`` to ``snap_hold[258]``      246 um    2
Eight close-pair inputs from match nets         155 to    16
                                                182 um
=============================================== ========= ======

The lengths are straight-line distances between the cells. The
``snap_hold[258]`` connection has a second pair ahead of its first
relay, which lay 153 um from the register. With the relays the change
routed with no router or antenna violation (820 s in run r35, 968 s
in one pass in run r36). Each clear bit has
a ring-clock spare cluster of its own, so both ``cut_hold`` registers
sit within 12.1 um of their bits. The layers below Metal1 match
revision A (``make base-layer-xor``), and the flag cones, share cones
and flag registers' clocks and resets of the changed netlist follow
revision B (``make revb-flags``, ``make revb-cones``).

5. Sites and their clusters
===========================

The table gives the cluster planned for each site, with its cells and
its distance from the site. It was generated by
``scripts/spare_plan.tcl`` on the globally routed database of run r10,
where placement is final. Each site takes the nearest cluster that no
earlier site took. An arbiter entry's site is its match-net drivers,
and the other sites are the named registers.

======================== ================================ ========= ===== ===== =============
Change                   Site                             Cluster   Gates Flops Distance (um)
======================== ================================ ========= ===== ===== =============
Close-pair rule          arbiter entry 0                  spare_0   5     1     7.7
Close-pair rule          arbiter entry 1                  spare_7   5     1     8.8
Close-pair rule          arbiter entry 2                  spare_8   5     1     7.5
Close-pair rule          arbiter entry 3                  spare_9   5     1     4.1
Close-pair rule          arbiter entry 4                  spare_10  5     1     2.6
Close-pair rule          arbiter entry 5                  spare_466 5     1     17.8
Close-pair rule          arbiter entry 6                  spare_12  5     1     4.6
Close-pair rule          arbiter entry 7                  spare_13  5     1     2.4
Close-pair rule          arbiter entry 8                  spare_14  5     1     11.3
Close-pair rule          arbiter entry 9                  spare_15  5     1     15.8
Close-pair rule          arbiter entry 10                 spare_1   5     1     8.4
Close-pair rule          arbiter entry 11                 spare_2   5     1     4.4
Close-pair rule          arbiter entry 12                 spare_6   5     1     24.5
Close-pair rule          arbiter entry 13                 spare_4   5     1     14.6
Close-pair rule          arbiter entry 14                 spare_5   5     1     5.9
Close-pair rule          arbiter entry 15                 spare_470 5     1     44.1
Overflow flag, plane 1   inner binner 1 overflow event    spare_511 5     1     22.1
Overflow flag, plane 2   inner binner 2 overflow event    spare_514 5     1     79.5
Overflow flags           ring status image                spare_510 5     1     81.4
Overflow flags           ring cut word 2 reserved bits    spare_367 5     1     15.4
======================== ================================ ========= ===== ===== =============

Arbiter entry 15 and the overflow sites of plane 2 and the ring lie
more than 40 um from their cluster. The flag sites need one flip-flop
and two gates each and can use the next clusters along the wires to
them, which are not listed here. Entry 15 shares its nearest clusters
with entry 12, so one of the two takes a cluster 44 um away.
