================================================
Longbill-TF track finder: integration notes
================================================

1. Design
=========

``longbill_tf`` is one flat hard block in IHP SG13G2. The trigger ASIC
carries two instances of the same cell, one for each tagger station, and
each instance has its own clock, reset, ring and scan pins.
The block holds twelve two-port SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist)
and runs on one supply pair, VDD and VSS. The function, the frame
schedule and the ring are given in the Longbill-TF specification, and
every port and ring field in the Longbill-TF interface. The block is
delivered in two revisions, A and B, with the same outline, pins and
base layers (section 9).

2. Views
========

Each revision has its own views, written by the same scripts. For
revision A, ``make final`` takes the design through the clock tree and
routing, and ``make views`` writes the abstract, timing and parasitic
views from the routed design, each corner in a session of its own. For
revision B, ``make revb`` applies the metal-only ECO to revision A's
final database and then writes the same views from the changed
database, also one corner a session. ``make revb`` needs revision A's
final database and builds it first if it is missing. The folders are
listed below.

========== =========================== ================================= ==================
Revision   Layout and database         Views                             Targets
========== =========================== ================================= ==================
A          ``build/longbill_tf/``      ``build/longbill_tf/views/``      ``final``, ``views``
B          ``build/longbill_tf_revb/`` ``build/longbill_tf_revb/views/`` ``revb``
========== =========================== ================================= ==================

Both revisions use the file names in the table below, so a chip
database can take either revision by its folder alone.

=============================== ==============================
View                            File
=============================== ==============================
Layout                          ``final.gds``
Routed database                 ``final.odb``
Abstract                        ``views/longbill_tf.lef``
Liberty, slow (1.08 V, 125 C)   ``views/longbill_tf_slow.lib``
Liberty, typical (1.20 V, 25 C) ``views/longbill_tf_typ.lib``
Liberty, fast (1.32 V, -40 C)   ``views/longbill_tf_fast.lib``
Netlist                         ``views/longbill_tf.v``
Parasitics, by corner           ``views/longbill_tf_slow.spef``,
                                ``views/longbill_tf_typ.spef``,
                                ``views/longbill_tf_fast.spef``
Constraints, function mode      ``views/longbill_tf_func.sdc``
Constraints, shift mode         ``views/longbill_tf_shift.sdc``
=============================== ==============================

The SDC views are written by the timer after the clock tree, so the
port delays of section 6 appear there resolved against the tree's mean
clock arrival. The Liberty views leave out the source latency and the
input driver of the block's constraints, which belong to the chip's
own timing.

3. Outline and pins
===================

3.1 Outline
-----------

The outline is a rectangle with its origin at the south-west corner.
Its sizes are listed below.

======================= ==================================
Item                    Value
======================= ==================================
Die                     2744.64 x 1829.52 um (5.021 mm2)
Core                    2710.08 x 1806.84 um
Core offset             17.28 um west and east,
                        11.34 um south and north
Site and row            0.48 um, 3.78 um
======================= ==================================

The ring of 17.28 um on the west and east and 11.34 um on the north
and south holds the pins and their wires. The die is 1.5 to 1 from
west to east. The placement of the units and macros inside is given in the
specification, section 12.

3.2 Pins
--------

Hits enter on the west edge and tracks leave on the east edge. Pins
on the west and east edges are on Metal3 and those on the north edge on
Metal2. Pins are at least 2 um apart, and 20 um is kept free at each
corner. The table gives each group's edge and the positions of its first and
last pin, with y measured from the south edge of the die, from the
floorplan of run r09.

============================================ ======= ================================
Group                                        Edge    Pins between
============================================ ======= ================================
``link0_*``                                  west    y = 1391.0 and 1472.6 um
``link1_*``                                  west    y = 954.2 and 1035.8 um
``frame_mark``                               west    y = 915.8 um
``link2_*``                                  west    y = 812.6 and 894.2 um
``link3_*``                                  west    y = 373.4 and 455.0 um
``track_valid``, ``track_data``              east    y = 872.6 and 1026.2 um
Clocks, resets, test, scan and ring          north   x = 37.3 to 657.3 um
============================================ ======= ================================

Each group is placed as an ordered block. Within a link group the pins
run from south to north as ``valid``, ``eof``, ``ready``, then ``data``
from bit 31 to bit 0. The track group runs from south to north as
``track_valid``, then ``track_data`` from bit 63 to bit 0. The north
group runs from west to east in the order below:

* ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
* ``scan_in[8]`` to ``scan_in[0]``, ``scan_out[8]`` to ``scan_out[0]``,
* ``ring_clk``, ``ring_rst_n``, ``ring_si``, ``ring_so``, ``ring_shift``,
  ``ring_capture``, ``ring_update``.

The LEF view gives the exact position of every pin.

3.3 Layers
----------

The layers are shared between the block and the chip as listed below.

======================= ==============================================
Layer                   Use over the block
======================= ==============================================
Metal1 to Metal5        Block signals, rails and macro straps
TopMetal1               Block supply straps, which are its supply pins
TopMetal2               Free for the chip
======================= ==============================================

The chip must place no wire of its own inside the outline below
TopMetal2.

4. Power
========

The supply pins are vertical TopMetal1 straps across the core height.
Inside the block they reach Metal1 rails on every row and, over the
macros, horizontal Metal5 straps that cross the macros' Metal4 supply
pins. The macros' ``VDD!`` and ``VDDARRAY!`` pins are tied to VDD and
their ``VSS!`` pins to VSS, so the block has no second supply. The
straps are described below.

======================= ==============================================
Item                    Value
======================= ==============================================
Layer                   TopMetal1, vertical
Width                   3.2 um
Pitch of each net       100.8 um
First VSS strap         centred 25.2 um east of the core's west edge
VDD straps              50.4 um east of each VSS strap
Full-height straps      27 VSS, 26 VDD
Short straps            One VDD and one VSS in the gap between the two
                        macro columns of each of the six macro rows
======================= ==============================================

The chip connects by horizontal TopMetal2 straps over the block, with a
TopVia2 at every crossing of a block strap of the same net.

The static IR drop limit is 3% of the supply on each rail. In the chip
the drop of the chip's own grid, from the pads to the block's TopMetal1
pins, adds to the block's, so the limit is split between the two. The
block takes 1% (12 mV of the 1.20 V supply), and the chip's grid above
the TopMetal1 straps may drop the other 2% (24 mV) on each rail. The
block's drop is measured by sign-off with its TopMetal1 pins as ideal
sources, on the sustained workload's activity, and is given in the
table below as measured in release run r42. The block's sign-off limit
stays at the full 3%, so a drop of more than 1% would pass sign-off
but break the split.

=========== ========= ============== ================= ===================================
Rail        Revision  Drop (mV)      Drop (% of 1.2 V) Worst point
=========== ========= ============== ================= ===================================
VDD         A         1.99           0.166             clkbuf_4_8_0_clk_regs
VSS         A         1.42           0.119             clkbuf_7_66__f_clk_regs
VDD         B         1.99           0.166             clkbuf_4_8_0_clk_regs
VSS         B         1.42           0.119             clkbuf_7_66__f_clk_regs
=========== ========= ============== ================= ===================================

5. Clocks and resets
====================

5.1 Clocks
----------

Both clocks enter on the north edge. They are asynchronous to each
other in both modes, and the block crosses between them through
synchronizers, so the chip may take them from unrelated sources. The
clocks are constrained as in the table below.

=========== ======== ============ ======================= ======================
Clock       Mode     Period (ns)  Setup uncertainty (ns)  Hold uncertainty (ns)
=========== ======== ============ ======================= ======================
clk         func     7.0          0.21                    0.05
ring_clk    func     50.0         1.50                    0.05
clk         shift    40.0         1.20                    0.05
ring_clk    shift    40.0         1.20                    0.05
=========== ======== ============ ======================= ======================

Setup uncertainty is 3% of each period, and the derates are 5% early
and late on cells and nets. Paths between the two domains are bounded
to 7.0 ns in function mode and 40.0 ns in shift mode, with no hold
check. Every budget in section 6 counts from the mean clock arrival at
the block's registers, not from the clock pin. The chip's clock tree
must therefore drive ``clk`` early by the block's insertion delay, which
is known only once the block's clock tree is built.

The insertion delays are given below as sign-off's mean arrival at
the registers from the clock pin, extracted, measured in release run
r42. They are the same in both modes, and revision B's differ from
revision A's by less than 1 ps.

=========== ========== ========== ==========
Clock       Slow (ns)  Typ (ns)   Fast (ns)
=========== ========== ========== ==========
clk         3.273      2.105      1.450
ring_clk    1.951      1.248      0.851
=========== ========== ========== ==========

The twelve macros take their clock from an earlier point of the tree.
In run r42 they were 0.353 to 0.554 ns ahead of the register mean at
slow, inside the 0.30 to 0.60 ns window that the macros' read path and
address hold need, and 0.156 to 0.287 ns ahead at fast. The port
registers of every interface lay within 0.192 ns of the register mean
at slow and 0.108 ns at fast, inside the 0.21 ns that the budgets of
section 6 keep for clock differences. These arrivals are measured by
``make clock-skew``, whose register mean at slow (3.156 ns) is taken
over every register on ``clk`` without derates and lies 0.117 ns
below sign-off's figure in the table. Both revisions gave these figures.

5.2 Resets
----------

``rst_n`` resets the core (``clk``) domain and ``ring_rst_n`` the ring
domain. Both are active low, asserted asynchronously and released
through a two-flop synchronizer in their own domain. Each must be held
low for at least 200 ns with both clocks running, as derived in the
specification, section 10. Because any low pulse asserts a reset at
once, the chip must drive both reset pins free of glitches. The path
from each reset pin to its synchronizer is bounded to 7.0 ns in function
mode and has no hold check.

After ``rst_n`` is released, the links stay not ready until the core
leaves reset and then drain until the first accepted marker, which
comes at least 128 ``clk`` edges later. After ``ring_rst_n`` is
released, the ring ignores its commands for two ``ring_clk`` edges.

A two-state simulation that starts from random state must clock each
domain with its reset pin high before first asserting it, so that the
synchronized reset falls and clears the registers behind the bank clock
gates. Those gates stay shut in reset (specification, section 11).

5.3 Test controls
-----------------

``test_mode`` and ``scan_en`` are static in each mode and are not timed.
Both must be held low in function mode. In shift mode both are high.
``scan_en`` then selects the scan input of every flip-flop and opens every
clock gate, and ``test_mode`` takes both resets past their
synchronizers, so each reset pin reaches its domain's flip-flops
directly. The tester holds both resets high through a shift. Only the
function and shift modes are constrained.

6. Port timing
==============

The budgets are the part of each period used outside the block,
counted from the mean arrival of the port's clock at the block's
registers. The minimum of 0.0 ns on every port means that hold is met
with no delay outside the block. Every input, the clocks included, is
taken as driven by an sg13g2_buf_4, and every output as loaded by 10 fF (about 35 um of
wire and the receiver's buffer and pin register). An output that must
travel farther needs a chip buffer near the pin.

The function mode budgets are listed below.

===================================== ========== =========== ============ ======================
Ports                                 Clock      Input (ns)  Output (ns)  Neighbour
===================================== ========== =========== ============ ======================
``link*_valid``, ``link*_data``,      clk        2.8                      Link receivers,
``link*_eof``                                                             beside the block
``link*_ready``                       clk                    2.8          Link receivers
``frame_mark``                        clk        3.8                      Timing block, across
                                                                          the die
``track_valid``, ``track_data``       clk                    3.2          Serializer
``scan_in[7:0]``, ``scan_out[7:0]``   clk        2.8         2.8          Chip scan access
``ring_si``, ``ring_shift``,          ring_clk   22.5                     Ring master
``ring_capture``, ``ring_update``,
``scan_in[8]``
``ring_so``, ``scan_out[8]``          ring_clk               22.5         Ring master
===================================== ========== =========== ============ ======================

The scan pins carry these budgets so that every port is constrained.
The paths to ``scan_out`` are false in function mode, because no
receiver samples ``scan_out`` there. The scan inputs reach only the
scan data pins, which ``scan_en`` keeps from the function, and the
testbench drives random scan inputs through every function mode test.

The shift mode budgets are listed below. A quarter of the 40 ns period
is left to the tester on each side of the chain pins, and the other
ports keep at least their function mode budgets.

===================================== ========== =========== ============
Ports                                 Clock      Input (ns)  Output (ns)
===================================== ========== =========== ============
``scan_in[7:0]``, ``scan_out[7:0]``   clk        10.0        10.0
``scan_in[8]``, ``scan_out[8]``       ring_clk   10.0        10.0
``link*`` inputs, ``frame_mark``      clk        3.8
``link*_ready``, ``track_*``          clk                    3.2
``ring_si``, ``ring_shift``,          ring_clk   22.5
``ring_capture``, ``ring_update``
``ring_so``                           ring_clk               22.5
===================================== ========== =========== ============

In shift mode the path from each reset pin to its domain's flip-flops is
bounded to 40.0 ns and has no hold check.

7. Scan
=======

The block has full scan on nine chains. Every flip-flop is a scan
flip-flop, the spares included, and the chains are stitched at
placement by location, so their order changes with each layout. The chains are described below.

=========== =============================== =========== ==================
Chain       Ports                           Clock       Length
=========== =============================== =========== ==================
0 to 7      ``scan_in[7:0]``,               clk         One eighth of the
            ``scan_out[7:0]``                           core flip-flops at
                                                        most, rounded up
8           ``scan_in[8]``, ``scan_out[8]`` ring_clk    Every ring flip-flop
=========== =============================== =========== ==================

Both clocks shift at 40 ns (25 MHz). No chain ends on the first stage
of a synchronizer. In function mode ``scan_out`` shows the last
flip-flop of each chain, which has no meaning outside scan. The SRAMs'
BIST ports are tied off inside the block, so the macros have no test
access from the chip.

8. Register ring
================

The chip's ring master reaches the cuts, the status word and the
counters of each instance through a 384-bit shift chain in the
``ring_clk`` domain. The commands are ``ring_capture``, ``ring_update``
and ``ring_shift``, in that order of priority. A read is a capture
followed by 384 shifts, with chain bit 0 on ``ring_so``. A write is 384
shifts followed by an update. While the ring domain is in reset, every
command is ignored and ``ring_so`` is low.

The budgets of section 6 take a register in the ring master at each
ring pin, so the two instances are not chained pin to pin. The chain
holds twelve 32-bit words, word 0 nearest ``ring_so``, so bit b of word
w is shifted out after 32 w + b shifts following a capture. The words
are listed below.

==== =========== ====== ==================================================
Word Name        Access Contents
==== =========== ====== ==================================================
0    CUT_SEED    RW     Seed cuts
1    CUT_FINE    RW     Fine cuts
2    CUT_CHI     RW     Chi-square cut, and in revision B the flag clears
3    STATUS      RO     Block status
4    COUNT_0_1   RO     Counter 0 in bits 15:0, counter 1 in bits 31:16
5    COUNT_2_3   RO     Counters 2 and 3
6    COUNT_4_5   RO     Counters 4 and 5
7    COUNT_6_7   RO     Counters 6 and 7
8    COUNT_8_9   RO     Counters 8 and 9
9    COUNT_10_11 RO     Counters 10 and 11
10   COUNT_12_13 RO     Counters 12 and 13
11   COUNT_14_15 RO     Counters 14 and 15
==== =========== ====== ==================================================

The two revisions differ only in the bits below. Every other bit has
the same meaning and reset value in both.

===== ===== =============================== ==========================================
Word  Bits  Revision A                      Revision B
===== ===== =============================== ==========================================
2     12    Reserved register, no effect    ``clear_p1``, RW, reset 0, clears the
                                            plane 1 flag at each cut transfer to the
                                            core while set
2     13    Reserved register, no effect    ``clear_p2``, the same for plane 2
3     3     Reserved, reads 0               ``overflow_p1``, RO, set once a plane 1
                                            hit has been dropped at a full bin
3     7     Reserved, reads 0               ``overflow_p2``, the same for plane 2
3     11:8  ``revision``, reads 0xA         ``revision``, reads 0xB
===== ===== =============================== ==========================================

Software can therefore tell the revisions apart by the revision field
alone, and a revision A read of bits 3 and 7 always gives 0. A host
clears a revision B flag by writing its clear bit as 1 with one update
and as 0 with the next, because every cut transfer that carries a 1
clears the flag again. The cut fields, their reset values, the status
fields and the flags' rules are given in the Longbill-TF interface,
section 4, and the commands and crossings in the specification,
section 9.

9. Revisions
============

Revision B is a metal-only respin that changes the arbiter's share rule
(specification, section 8.3) and adds sticky bin-overflow flags
(specification, section 9.5, and interface, section 4.1). It is built
from the spare cells placed in revision A. Each spare cluster holds
five gates (nand2, nor2, a21oi, o21ai, inv), one scan flip-flop on a
clock leaf and a scan chain, and a tie cell for each tied input, whose
net is named after that input (``spare_12_o21ai_1_A2_low``). The
clusters lie within 40 um of every arbiter entry, binner and lane.

The table lists what differs between the two revisions.

============================ =============================== ===================================
Item                         Revision A                      Revision B
============================ =============================== ===================================
Candidate sharing one inner  Competes with the entry         Kept beside the entry (close pair)
hit and nothing else
Bin-overflow flags           None                            One sticky flag per inner plane
Ring bits                    Section 8, revision A column    Section 8, revision B column
Layers below Metal1          As placed                       Identical to revision A
Metal1 to Metal5 and vias    As routed                       Rewired at the spare cells used
Instances                    Spare cells unused              Same instances, some spares in use
Outline, pins, supply        As in sections 3 and 4          Identical to revision A
============================ =============================== ===================================

The base layers are the device layers and contacts below Metal1. The
chip must be planned so that its revision A and revision B GDS views
have identical base layers. Each instance therefore keeps its position
and orientation, and the chip's own cells and its fill on the base
layers are frozen at revision A. Both instances are the same cell, so
revision B changes both.

Revision B has a sign-off configuration of its own. It holds revision
B's database to revision A's final database (the same ports, pins, pin
order, outline, placement, base layers and clock tree, and no instance
added, removed, moved or resized), proves the changed netlist equal to
revision B's synthesized RTL, and times it with its own extraction.
Beside it, the base layers of the two GDS files are compared layer by
layer (``make base-layer-xor``) and the arbiter's reserve is measured on
revision B's extracted layout (``make arbiter-reserve``), both in
``make revb-checks``.

Revision B's timing and parasitic views can differ from revision A's on
the arbiter's and the ring's paths, so the chip must be timed with the
views of the revision that it carries. Both revisions' views of
release 1.2 come from release run r42 (``build/longbill_tf/views`` and
``build/longbill_tf_revb/views``). Revision B uses 38 spare cells for
its function and 44 inverting spare cells as relays on its long new
wires, on the far branches of the nets that it reroutes and ahead of
the scan inputs that follow the flag registers it moves to another
clock leaf,
and its spare flip-flops keep their clock leaves except the six flag
registers on the ring's and core's gated clocks (Longbill-TF revision
B readiness, section 4, gives each).

10. Open items
==============

No item is open. In release run r42 both revisions gave SIGNOFF PASS,
and every check of the project's own passed on both.

The README's table of targets and measured results gives every figure
with the run that measured it.
