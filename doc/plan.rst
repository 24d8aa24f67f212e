==========================================
Longbill-TF track finder: specification
==========================================

1. Design
=========

Longbill-TF finds straight tracks through the four pixel planes of one
tagger station and keeps, for each frame, at most 16 tracks that share no
hit. It is one flat hard block, ``longbill_tf``, in IHP SG13G2, with a
7.0 ns core clock (``clk``) and a 50 ns register ring clock
(``ring_clk``). The chip carries two copies, one per tagger station.

Planes 0 and 3 are the outer planes and planes 1 and 2 the inner planes.
The planes are taken as equally spaced at z = -3, -1, +1 and +3, so the
prediction and the fit use constant coefficients.

Hits stream in on four links, one per plane. The outer binners keep up to
16 hits per outer plane in flip-flops and build the seed pass matrix as
hits arrive. The inner binners write inner-plane hits into coarse column
bins held in SRAM. After each frame marker the seed issuer hands the
frame's seeds to the search lanes, each lane predicts the inner-plane
positions, reads a two-bin window from its own SRAM copies and chooses
one hit per inner plane. The lane's fit unit fits the four hits, and the
arbiter keeps the best set of tracks that share no hit. The tracks of
frame N leave exactly 176 cycles after the marker that ends frame N.

The number of search lanes is the parameter ``LANES`` (2 to 4). This
design uses three lanes, chosen at the first synthesis (section 12).

Revision B is a metal-only respin with two changes: a candidate that
shares a single inner-plane hit with a kept track no longer competes
with it (section 8.3), and each inner plane gets a sticky bin overflow
flag in the register ring (section 9.5). Every other part of this
specification holds for both revisions.

1.1 Units
---------

The block is built from the units below, one module each.

============== ================= ==============================================
Unit           Module            Function
============== ================= ==============================================
Link receivers ``link_rx``       Pin registers, valid/ready, end-of-frame rules
Frame timer    ``frame_timer``   Marker acceptance, drain, frame schedule
Outer binners  ``outer_binner``  16 hits per outer plane, seed pass matrix
Inner binners  ``inner_binner``  Bin slots, occupancy, SRAM write bus
Seed issuer    ``seed_issuer``   Walks the pass matrix, one seed a cycle
Search lanes   ``search_lane``   Prediction, window read, fine cuts, choice
Fit units      ``fit_unit``      Least-squares fit in both views, chi-square
Arbiter        ``track_arbiter`` 16 entries, one decision a cycle
Output buffer  ``track_output``  Sends a closed frame at marker + 176
Register ring  ``register_ring`` Cuts, counters, status and their crossings
============== ================= ==============================================

The SRAMs, clock gates and synchronizers sit behind the wrappers
``sram_2p_256x32`` (RM_IHPSG13_2P_256x32_c2_bm_bist), ``clock_gate``
(sg13g2_slgcp_1), ``sync_2ff`` and ``reset_sync``.

2. Data formats
===============

2.1 Hit word
------------

A hit is a 32-bit word, most significant field first.

====== ======= ===================================
Bits   Field   Meaning
====== ======= ===================================
31:22  column  Pixel column, 0 to 1023
21:12  row     Pixel row, 0 to 1023
11:4   time    Time stamp, 0 to 255
3:0    flags   Carried into the track word
====== ======= ===================================

2.2 Track word
--------------

A track is a 64-bit word, most significant field first. Sections 6 and 7
give the arithmetic of each field.

====== ================ ================================================
Bits   Field            Meaning
====== ================ ================================================
63:60  frame            Frame number modulo 16 (section 3.3)
59:48  column_intercept c0 + c1 + c2 + c3, unsigned
47:38  column_slope     Rounded column slope, two's complement
37:26  row_intercept    r0 + r1 + r2 + r3, unsigned
25:16  row_slope        Rounded row slope, two's complement
15:4   chi_square       Chi-square, saturated at 4095
3:0    flags            OR of the four hits' flags
====== ================ ================================================

3. Links and frames
===================

3.1 Transfers
-------------

Each link is a valid/ready interface. A transfer takes place at a rising
edge of ``clk`` at which ``linkN_valid`` and ``linkN_ready`` are both
high. A transfer with ``linkN_eof`` high is an end-of-frame and carries no
hit. The valid, data and end-of-frame inputs are captured in registers at
the pins, and ``linkN_ready`` is driven from a register.

Edge numbers below count rising edges of ``clk``. Edge 0 of frame N is
the edge at which the pin register samples ``frame_mark`` high for
marker N, the marker that ends frame N.

3.2 Markers
-----------

A marker sampled at least 128 edges after the last accepted marker, or
after the edge at which the core left reset, is accepted. A marker
sampled sooner is ignored and counted (``markers_ignored``). A marker at
the edge at which the core leaves reset is not sampled. A marker is a
level sampled on each edge, so a ``frame_mark`` held high for several
cycles gives one accepted marker followed by ignored ones.

3.3 Frames
----------

A frame is the set of transfers that belong to it. A transfer sampled at
the edge of marker N belongs to frame N, and so does every on-time
transfer since marker N-1. The first accepted marker after a core reset
ends the drain (section 3.5) and opens frame 0. The frame number counts
the frames opened since then, and the track word carries it modulo 16.

3.4 End-of-frame rules
----------------------

Each link is in one of three states. The table below gives every
transition. "Marker" means an accepted marker at the same edge as the
transfer, if any.

========= ============================ ========= ==============================
State     Event at an edge             Next      Effect
========= ============================ ========= ==============================
Open      hit                          Open      hit joins the open frame
Open      end-of-frame, no marker      Wait      none
Open      end-of-frame with marker     Open      on time
Open      marker, no end-of-frame      Late      the hit, if any, joins the
                                                 closing frame
Wait      marker                       Open      none
Late      hit                          Late      hit dropped, ``hits_late``
Late      end-of-frame, no marker      Open      ``eof_late`` counted
Late      end-of-frame with marker     Late      ``eof_late`` counted
Late      marker, no end-of-frame      Late      hit, if any, dropped and counted
========= ============================ ========= ==============================

Outside the drain, ``linkN_ready`` is low in the cycle after every
end-of-frame transfer (from the edge of the transfer to the next edge),
and stays low while the link is in Wait. In the drain it stays high. A
link in Wait makes no transfer. After the marker that ends Wait,
``ready`` rises at edge 1 of the marker, so the first transfer is at
edge 2.

Every frame on a link must end with exactly one end-of-frame. In the
Late state the link still owes the end-of-frame of a frame that has
closed, and ``ready`` stays high. A late end-of-frame only closes the
old frame. When it comes between markers the link is back in step for
the open frame. When it comes at a marker's own edge, that marker has
closed a second frame for which the link owes an end-of-frame too, and
the link stays Late. A link that misses one end-of-frame is therefore
taken as a frame behind. It stays Late, with its hits dropped and
counted in ``hits_late``, until an end-of-frame comes between two
markers or the core is reset. A link that misses two or more markers in
a row still owes only one end-of-frame and leaves Late in the same way.

3.5 Reset and drain
-------------------

While ``rst_n`` is low, and until the edge at which the core leaves reset
(``rst_n`` released through two synchronizer flops), every
``linkN_ready`` is low. From the next edge every link is ready, so the
first transfer is at the second edge. Every link is then in the Drain
state, in which each transfer, hit or end-of-frame, is discarded and
counted (``discarded``) with no stall. The drain ends at the first
accepted marker, which by section 3.2 comes at least 128 edges after the
core left reset. At that marker every link enters Open with no
end-of-frame owed, and frame 0 opens. Transfers sampled at that marker's
own edge are discarded, and ``ready`` stays high after them.

The drain lets a sender whose frame was cut by the reset empty its queue
at one transfer a cycle. A sender with up to 127 transfers queued at the
end of reset is back in step with the others at the first frame. This
removes the case in which one link stays a frame behind for ever after a
reset taken in mid-frame.

3.6 Limits per frame
--------------------

Each outer plane keeps the first 16 hits of a frame. Later hits are
dropped and counted (``outer_overflow``). An inner plane has 128 bins of
two slots. A hit whose bin is full is dropped and counted
(``bin_overflow_p1`` or ``bin_overflow_p2``). In revision B the drop
also sets the plane's bin overflow flag (section 9.5).

4. Frame schedule
=================

The schedule is the same for every frame, whatever its occupancy, which
is how the output latency stays fixed at 176. It is given as edge
numbers after marker N.

========================= =====================================================
Edge after marker N       Event
========================= =====================================================
0                         Marker sampled, last transfers of frame N sampled
4                         Frame N's last hit written into the banks (W = 4)
4                         Read banks switch to frame N (S = 4)
5 + l + 4k                Lane l loads frame N's seed k (k = 0 to 31)
issue + 3, issue + 4      Lane's macro reads of slot 0 and slot 1
issue + 7                 Lane's chosen hits reach its fit unit
issue + 15                Fit unit's candidate reaches the arbiter
issue + 18                Candidate decided and written into the table (L = 18)
151 (S + 129 + L)         Frame N's table moves to the output buffer
176 + k                   Output register launches frame N's k-th kept track
========================= =====================================================

A hit sampled at edge c is written into the binner banks at edge c + 4.
Frame N's last hit is therefore written at edge 4, and frame N+2's first
hit, sampled at the earliest at edge 129, is written at edge 133, one
edge after frame N's last seed issue at 132. Every bank of frame N is
therefore read only between its last write and frame N+2's first write
at the shortest marker spacing.

The issue window is edges 5 to 132. In each group of four edges, edge
5 + 4k + l serves lane l, and the fourth edge is idle with three lanes.
The seeds of a frame, in row order of the pass matrix, go to lanes 0, 1,
2, 0, 1, 2 and so on, so lane l takes seeds l, l + LANES, l + 2 LANES.
With every lane's latency L the same, candidates reach the arbiter in
seed order, at most one a cycle.

At edge 151 the table of frame N moves to the output buffer and clears.
Frame N+1's first candidate can be decided at the same edge, when
markers are 128 apart, and then meets an empty table.

The frame's kept tracks leave in table entry order, one a cycle, from
edge 176. The output register launches the k-th track at edge 176 + k, so
a receiver that samples on the rising edge sees it at edge 177 + k.
``track_valid`` is low and ``track_data`` is zero in every other cycle.

4.1 SRAM timing
---------------

Each macro holds two frames, selected by the top address bit (the frame
number's parity). Port A only writes and port B only reads. The inner
binner's write bus is registered at edge c + 4 for a hit sampled at edge
c. The lanes pass it along a chain, one register in each lane, so lane
l's macros see it after D = l + 1 further registers, clocked by the
free-running clock. The macro writes at the next edge, c + 6 + l. The
chain runs from band to band, which keeps every register beside the
macros that it feeds.

The table below shows that every read of frame N in lane l falls between
frame N's last write and frame N+2's first write.

========================================= ================
Event in lane l                           Edge
========================================= ================
Frame N's last write (c = 0)              6 + l
Frame N's first read (seed 0, slot 0)     8 + l
Frame N's last read (seed 31, slot 1)     133 + l
Frame N+2's first write (c = 129)         135 + l
========================================= ================

The write-bus delay registers and port A are on the free-running clock,
never behind the lane's clock gate, because they carry the next frame
while the lane may be idle.

4.2 Banks
---------

The outer hits and the pass matrix have two banks each, one written and
one read. The occupancy of the inner bins, which all lanes read, has
three banks, selected by the frame number modulo 3. A bank is cleared at
the marker that opens its frame, which is after its previous frame's
last read.

5. Seeds
========

5.1 Pass matrix
---------------

Outer hit i of plane 0 and outer hit j of plane 3 are indexed by their
arrival order in the frame (0 to 15). Pass bit (i, j) is set when

* abs(c3 - c0) <= ``seed_dcol``,
* abs(r3 - r0) <= ``seed_drow``, and
* abs(t3 - t0) <= ``seed_dtime``,

with the seed cuts of the frame's cut set (section 9.3). Each arriving
outer hit is compared with the other plane's held hits and with the other
plane's hit arriving at the same edge, so the matrix is complete when the
frame's last hit is written.

5.2 Issue
---------

The issuer walks the set bits of the matrix in row order, (0, 0), (0, 1)
and so on to (15, 15), and issues one seed per lane slot (section 4), at
most 32 per lane and 32 x LANES per frame. A frame with more set bits
than that loses the rest and counts once in ``seed_overflow``. Every
issued seed counts in ``seeds_fitted``.

A seed carries both outer hit words, their indices i and j, the frame
number and the frame's cut set index.

6. Search lane
==============

6.1 Prediction
--------------

For a seed with outer hits (c0, r0, t0) and (c3, r3, t3), the predicted
inner positions are

* plane 1: pc1 = floor((2 c0 + c3 + 1) / 3), pr1 = floor((2 r0 + r3 + 1) / 3),
* plane 2: pc2 = floor((c0 + 2 c3 + 1) / 3), pr2 = floor((r0 + 2 r3 + 1) / 3),
* both planes: pt = floor((t0 + t3) / 2).

6.2 Window
----------

A column bin holds eight columns, so bin b = column[9:3]. For a predicted
column pc with bin b = pc[9:3], the window is the two bins nearest the
prediction.

==================== ==============
Case                 Window bins
==================== ==============
pc[2] = 1, b < 127   b, b + 1
pc[2] = 1, b = 127   126, 127
pc[2] = 0, b > 0     b - 1, b
pc[2] = 0, b = 0     0, 1
==================== ==============

One window bin is even and one odd. Bin b lives in the macro
``mem_pP_even`` when b[0] = 0 and ``mem_pP_odd`` otherwise, at address
{frame parity, b[6:1], slot}. The lane reads slot 0 and then slot 1 of
both window bins of both inner planes, and the occupancy bits of the four
positions of each plane tell which words hold hits of this frame. The
lane sends its registered window bins to the inner binners with its
slot 1 read. Each binner registers the request on arrival and the answer
one edge later, so the wire each way and the bank select each have a
cycle. The answer joins the words at the choice (section 6.3).

6.3 Fine cuts and choice
------------------------

An occupied word (c, r, t) passes when

* abs(c - pc) <= ``fine_dcol``,
* abs(r - pr) <= ``fine_drow``, and
* abs(t - pt) <= ``fine_dtime``.

Among the passing words of a plane, the one with the smallest
abs(c - pc) + abs(r - pr) is chosen. Ties go to the lower bin number,
then to slot 0. A residual of 256 or more never passes, because the fine
cuts are 8 bits wide. The chosen hit's identity is {bin[6:0], slot}. A seed gives a
candidate only if both inner planes have a passing word.

7. Fit
======

For each view, with x0 to x3 the four hits' columns (or rows) as
unsigned integers, the fit computes

* intercept = x0 + x1 + x2 + x3 (12 bits, unsigned),
* slope = floor((3 x3 + x2 - x1 - 3 x0 + 10) / 20) (10 bits, two's
  complement, range -205 to 205),
* q = x0 - x1 - x2 + x3 and c = -x0 + 3 x1 - 3 x2 + x3.

The intercept is four times the mean position, so it carries two
fractional bits. The slope is the least-squares slope per unit of z,
rounded to the nearest integer with halves rounded up. The chi-square
adds both views,

    chi_square = min(4095, floor((5 qc^2 + 5 qr^2 + cc^2 + cr^2) / 20)),

which is q^2/4 + c^2/20 summed over the views and truncated. The
hardware may saturate early: any abs(q) >= 128 or abs(c) >= 512 gives at
least 81,920 in the numerator and so 4095.

A seed whose chi-square is at most ``chi_cut`` gives a candidate, which
counts in ``candidates``. The candidate carries the track word, the four
hit identities (i, j, inner plane 1 and inner plane 2) and the
chi-square.

8. Arbiter
==========

8.1 Decisions
-------------

The table holds up to 16 entries, numbered 0 to 15. Candidates are
decided one per cycle in seed order. Candidate C shares a hit with kept
entry E when any of its four identities equals E's identity for the same
plane.

======================================== ======================================
Case                                     Outcome
======================================== ======================================
Shares with no entry                     Written into the lowest free entry
Shares with entries S, and C's           Every entry in S is cleared, C is
chi-square is lower than each of theirs  written into the lowest entry of S,
                                         ``tracks_replaced`` counted once
Shares with entries S, otherwise         Dropped, ``tracks_lost`` counted
======================================== ======================================

Equal chi-squares keep the older track. Each decision changes the table
that the next candidate meets, so candidate n+1 is compared with the
table as candidate n left it.

A candidate that shares no hit always finds a free entry. Kept entries
share no hit, so a full table holds all 16 plane 0 indices, and every
further candidate shares at least its plane 0 hit with one of them. A
full table therefore changes only by replacement.

8.2 Close and output
--------------------

At edge 151 after marker N the kept entries, in entry order, move to the
output buffer, and the table clears. The buffer sends them from edge 176,
one a cycle, and counts each in ``tracks_sent``.

8.3 Close pairs (revision B)
----------------------------

Revision B keeps the table, the order of decisions and the outcomes of
section 8.1, and changes only the entries that a candidate competes
with. A candidate is a close pair of an entry when it shares exactly one
hit with that entry and the hit is on plane 1 or plane 2, as two tracks
that cross at an inner plane do. The entry of a close pair takes no
part in the decision and is kept.

With sP the match of plane P between candidate C and entry E, C competes
with E when s0 | s3 | (s1 & s2), that is when they share an outer hit or
both inner hits. The table gives the outcomes in revision B.

========================================= =====================================
Case                                      Outcome
========================================= =====================================
Competes with no entry, whether or not    Written into the lowest free entry,
it is a close pair of some entries        every entry kept
Competes with entries S, and C's          Every entry in S is cleared, C is
chi-square is lower than each of theirs   written into the lowest entry of S,
                                          ``tracks_replaced`` counted once,
                                          close-pair entries kept
Competes with entries S, otherwise        Dropped, ``tracks_lost`` counted,
                                          every entry kept
========================================= =====================================

A candidate that is a close pair of entry P and competes with entry Q is
decided against Q alone. If it loses to Q it is dropped. If it wins, it
replaces Q and P stays. Equal chi-squares keep the older track, and a
candidate meets the table as the previous decision left it, as in
revision A.

A candidate that shares an outer hit competes, so kept entries still
share no plane 0 and no plane 3 hit. A full table therefore still holds
all 16 plane 0 indices, every further candidate competes with the entry
that holds its plane 0 hit, and a full table changes only by
replacement. A candidate that competes with no entry always finds a free
entry. Kept entries may share inner hits, and one inner hit may belong
to several kept tracks.

The rule is applied on the compare stage, to the comparison with each
entry and to the comparison with the candidate one cycle ahead. The
per-plane matches are separate nets from revision A on, and the compare
stage keeps the same 0.5 ns setup reserve as the decision stage, so that
the rule can be built from spare cells. The decision stage does not
change.

9. Register ring
================

9.1 Chain
---------

The ring is a 384-bit shift chain in the ``ring_clk`` domain, twelve
32-bit words. Bit b of word w is chain bit 32 w + b. ``ring_so`` is chain
bit 0. At an edge of ``ring_clk`` the ring does one command, chosen in
the order below.

============= ==========================================================
Input high    Action at the ``ring_clk`` edge
============= ==========================================================
ring_capture  Words 0 to 2 load the cut registers, word 3 the status,
              words 4 to 11 the latest counter snapshot
ring_update   The cut registers load words 0 to 2, reserved bits too,
              and a cut transfer to the core is requested
ring_shift    Every chain bit b takes bit b + 1, bit 383 takes ``ring_si``
============= ==========================================================

If more than one is high, only the first in the table acts. A host reads
by a capture and 384 shifts, and writes by 384 shifts and an update.
While the ring domain is in reset, every command is ignored and
``ring_so`` is low. The interface specification, section 4, lists every
field.

9.2 Crossings
-------------

The cut registers cross into the core, and the counters cross back, each
by a four-phase request and acknowledge through ``sync_2ff``. The data
comes from a holding register without reset that loads only while its
handshake is idle, and holds while the request is high.

The ring domain owns the cuts. A cut transfer is requested by an update,
by the end of a ring reset, and by the core leaving reset (seen through
the synchronized ``core_active`` status). A transfer starts at the
``ring_clk`` edge after its request. A request that comes while a
transfer is in flight is served by a second transfer, which starts once
the first has completed, 3 to 12 ``ring_clk`` edges after the start of
the first. The transfer that follows a ring reset starts within 11
``ring_clk`` edges of the release of ``ring_rst_n``, and the one that
follows a core reset within 15 ``ring_clk`` edges of the core leaving
reset. The core's copy loads at the third ``clk`` edge after the
``ring_clk`` edge at which its transfer starts, and ``cut_busy`` reads 0
from 12 ``ring_clk`` edges after the last start. Until its first
transfer completes after a core reset, the core uses the cut reset
values.

The counter snapshot runs on its own. The core loads its holding
register when the handshake is idle, and the ring side copies it into
its image and acknowledges. A snapshot is taken at one core edge, so the
counters of one capture are consistent with each other. A capture reads
the latest complete snapshot, which is no more than 12 ``ring_clk``
cycles old with ``clk`` running. The first snapshot copied after a ring
reset can be one taken before the reset, so the 12-cycle bound holds for
captures from 12 ``ring_clk`` cycles after the ring leaves reset.

``ring_clk`` may stop between or during ring operations outside a reset.
Each operation completes once the clock runs again.

9.3 Cut sets
------------

A frame is judged with one set of cuts. At edge 4 of the marker that
opens frame N, the core's cut copy is latched as frame N's set. The
binners compare each hit at edge c + 3 for a hit sampled at edge c, so
every hit of frame N meets frame N's seed cuts. At edge 4 of the marker
that closes frame N, its set moves into one of two lane sets, selected by
the frame number's parity, where the lanes and fit units read it for
frame N's seeds. A cut transfer that completes in the core before edge 4
of a marker is in the set of the frame that marker opens, and one that
completes later is in the next frame's set.

After a ring reset the counter image reads zero, and the status word's
``drain`` bit low, until the first snapshot is copied after the reset,
at the earliest two ``ring_clk`` edges later. During a core reset
the image keeps the last snapshot from before it. A capture taken at
least four ``ring_clk`` cycles after the core leaves reset reads only
counters from after the reset.

9.4 Counters
------------

The sixteen counters are 16 bits wide, wrap, and clear on core reset.

===== =================== =================================================
Index Name                Counts
===== =================== =================================================
0     frames              Frames closed (accepted markers after the drain)
1     markers_ignored     Markers sampled less than 128 edges after the last
2     hits_accepted       Hits that joined a frame, all planes
3     hits_late           Hits dropped in the Late state
4     eof_late            End-of-frames taken in the Late state
5     discarded           Transfers discarded in the drain
6     outer_overflow      Outer hits beyond 16 in a frame
7     bin_overflow_p1     Plane 1 hits dropped at a full bin
8     bin_overflow_p2     Plane 2 hits dropped at a full bin
9     seed_overflow       Frames whose pass matrix held more seeds than issued
10    seeds_fitted        Seeds issued to the lanes
11    candidates          Seeds that gave a candidate
12    chi_rejected        Seeds with both inner hits whose chi-square failed
13    tracks_lost         Candidates dropped against a lower chi-square
14    tracks_replaced     Candidates that replaced kept tracks
15    tracks_sent         Track words sent
===== =================== =================================================

A counter counts its event within 16 ``clk`` edges of it. The counters
of a seed (``seeds_fitted``, ``candidates``, ``chi_rejected``,
``tracks_lost`` and ``tracks_replaced``) count within 25 edges of its
issue, and ``seed_overflow`` counts by edge 150 of the marker that
closes its frame. The exact edge within these bounds is left open,
except for ``bin_overflow_pP`` in revision B (section 9.5).

9.5 Bin overflow flags (revision B)
-----------------------------------

Revision B adds a sticky flag for each inner plane, which shows that a
hit of that plane has been dropped at a full bin since the flag was last
cleared. The flags are read in the status word and cleared through two
bits of the CUT_CHI word, which are reserved registers in revision A.
The revision field reads 0xB. The table lists the bits.

======= ====== ============= ====== =====================================
Word    Bits   Field         Access Use
======= ====== ============= ====== =====================================
CUT_CHI 12     clear_p1      RW     Clears the plane 1 flag at each cut
                                    transfer that carries it as 1
CUT_CHI 13     clear_p2      RW     Clears the plane 2 flag in the same
                                    way
STATUS  3      overflow_p1   RO     Plane 1 flag
STATUS  7      overflow_p2   RO     Plane 2 flag
STATUS  11:8   revision      RO     0xB
======= ====== ============= ====== =====================================

A hit sampled at edge c and dropped at a full bin sets its plane's flag
at edge c + 5, one edge after the edge at which it would have been
written into the banks. The flag then stays set through later frames
until it is cleared.

The clear bits are written by an update and read back by a capture like
the cuts, and the ring's reset value is 0. They cross into the core with
the cuts, in the cut transfer's holding register (section 9.2), so the
clear needs no synchronizer of its own. A transfer clears each flag
whose bit it carries as 1 at the edge at which the core's cut copy
loads (section 9.2). A flag that is set and cleared at the same edge
stays set, so a drop is never lost. A clear bit left at 1 clears its
flag again at every later transfer, after each update and after a core
reset, so a host writes it back to 0 with its next update.

The flags reach the ring with the counter snapshot, in the holding
register that carries the counters and the drain bit. A capture reads
them from the same core edge as the counters, with the same age
(section 9.2). The counter ``bin_overflow_pP`` counts the drop one edge
after the flag is set.

The table gives each reset's effect on the flags.

=============== ===============================================================
Reset           Effect on the flags
=============== ===============================================================
``rst_n``       Both flags clear. The status word reads them clear from the
                first snapshot after the reset, as it does the counters
                (section 9.3). The cut transfer that follows may carry a
                clear bit, with no effect, since no hit is taken in the drain.
``ring_rst_n``  The flags are kept in the core, and the clear bits return to
                0, so the transfer that follows clears nothing. Status bits 3
                and 7 read 0 until the first snapshot is copied after the
                reset, as the drain bit does, and then the flags.
=============== ===============================================================

A ring reset while a transfer that carries a clear bit is in flight may
or may not clear the flag. In revision A, status bits 3 and 7 read 0 and
CUT_CHI bits 13:12 have no effect.

10. Resets
==========

Both resets are active low, asserted asynchronously and released through
``reset_sync``. ``rst_n`` resets the core domain and ``ring_rst_n`` the
ring domain. While ``test_mode`` is high the synchronizers are bypassed.

Each reset must be held low for at least 200 ns (four ``ring_clk``
periods, 29 ``clk`` periods) with both clocks running. That covers both
synchronizers and one full return of either handshake to idle, and lets
the ring side see the core's ``core_active`` fall and rise again.

The table below gives each reset's effect when it comes alone.

=============== =================================================================
Reset           Effect
=============== =================================================================
``rst_n``       Links not ready, then drain (section 3.5). Banks, table, output
                buffer, counters and the core's cut copy return to their reset
                values. A track frame in the output buffer is lost. A cut
                transfer in flight is completed or restarted, and the ring then
                sends its cuts again.
``ring_rst_n``  Chain (to zero), cut registers (to the reset values), counter
                image and handshake flops reset. The ring then sends the reset
                cut values to the core, so the core's cuts follow the ring's.
                Track finding continues. The core's counters are kept.
=============== =================================================================

With both resets together, each domain does as above, and the core ends
with the reset cut values from its own reset and from the ring's transfer.

11. Test and clock gating
=========================

Full scan uses nine chains: eight in the ``clk`` domain and one in the
``ring_clk`` domain, on ``scan_in[8:0]`` and ``scan_out[8:0]`` with
``scan_en`` and ``test_mode``. Chain 8 is the ring chain. In shift mode
both clocks run at 40 ns. The RTL declares the scan ports and drives
``scan_out`` low, and the flow replaces every flip-flop by its scan
version and stitches the chains by location. No chain ends on the first
stage of a synchronizer.

Each search lane and each fit unit has its own ``clock_gate``, enabled
while a seed is in that unit or arriving, with ``scan_en`` on the gate's
test enable. The write-bus chain and the macros' write ports stay on the
free-running clock. The register ring holds its event-loaded registers
(chain, cut registers, holding registers, counter image, the core's cut
copy and the three cut sets) behind nine further gates, which costs less
than an enable multiplexer on every bit. A ring gate whose registers
have a reset value also opens while its domain is in reset.

The binners, the seed issuer, the arbiter and the output buffer keep the
register banks that load in a small share of cycles behind 62 more gates,
each inside its unit and with ``scan_en`` on its test enable. Each
enable is taken from its bank's load condition, so a gated register
loads in the same cycles as it would behind an enable multiplexer. The
table below lists the gates, with their flip-flop counts from the RTL.

============== ================================= ======== ===========================
Unit           Registers and gates               Flops    Enable
============== ================================= ======== ===========================
Outer binners  Hit bank entry k of each outer    32 each  Hit kept at count k
               plane, 32 gates
Outer binners  Both read banks, one gate         1,024    Bank switch at edge 4
Inner binners  Occupancy bank b of each inner    256 each Hit written into bank b,
               plane, six gates                           bank b cleared
Seed issuer    Pass matrix write bank and its    272      Row or column pass write,
               row bits, one gate                         first pair pass, bank
                                                          switch
Seed issuer    Pass matrix read bank, frame      262      Bank switch at edge 4
               number and bank index, one gate
Seed issuer    Seed registers of lane l, three   78 each  Seed issued to lane l
               gates
Arbiter        Payload, chi-square and hit       84 each  Candidate in the loop
               identities of entry k, 16 gates            stage, with entry k the
                                                          lowest free, sharing a hit
                                                          or the table closing
Output buffer  Frame buffer, one gate            964      Table close at edge 151
Output buffer  Pending entries and next entry,   32       Table close or a track
               one gate                                   launched
============== ================================= ======== ===========================

The arbiter's enable covers every cycle in which the entry loads, and
the entry keeps its load enable, so the decision stage still ends at
the entry registers. The other gated banks have no enable multiplexer.
These 62 gates stay shut in reset, since every register behind them
either resets asynchronously or has no reset value.

11.1 Spares
-----------

Spare gates and spare scan flip-flops are placed after global placement,
in clusters of at least two gates and one flip-flop, within 40 um of
every arbiter entry, binner and lane, with several clusters along each
lane. The arbiter clusters serve the close-pair rule of revision B, and
those at the inner binners and the ring serve its sticky bin-overflow
flags. About 3.6% of the placed cell area is inserted so that at least 3%
remains once the clock tree and the repair buffers have been added. The
spare flip-flops are on clock leaves and scan chains from revision A on.
Every tied input of a spare cell has a tie cell of its own. A tie net
shared by a whole cluster gave the extraction a twelve-pin net that its
wire ordering split in two in three runs, while a two-pin net has no
branch to lose. The spare share counts the gates and flip-flops only,
not their tie cells.

The logic's and the macros' tied inputs share tie cells once placement
is legal. The tied pins of one polarity are taken in order along each
row, or along a macro's pin edge, and up to eight of them (the library's
fanout limit) share one tie cell when they span at most 60 um, no two
lie closer than 2 um and no standard cell has two of them. In a row the
tie cell is placed in the loads' own row at the middle of the span, so
that every load lies within 30 um of it. A macro's tie cell stays in the
first row outside the 20 um cut around the macro, just beyond the first
pin of its span. Each such net needs only one trunk with a tap for each
pin, and so no point where more than three wire ends meet. The split
spare nets of run r13 broke where four wire ends met at a pin's via,
among the thirteen pins of one cluster with up to three pins on one
gate. The spare cells keep their own tie cells, because revision B finds
a free input by the name of its tie net. Every routed database is
checked for nets that the wire ordering splits before the next stage
starts.

A place's reach is measured from its reference cell, the cell nearest
the centroid of its cells, with a lane taken in slices of 200 um along
its band. Repair and legalization move that cell. Where a slice has its
cells in two rows along the macro pins of its channel, the centroid
lies in the empty middle and the reference can move from one row to the
other. After the last timing repair on the global routes, every cell
within 10 um of the nearest distance to a centroid that lacks two spare
gates and a spare flip-flop within 35 um therefore gets the nearest grid
cluster that serves no place. The cluster moves whole with its tie
cells and keeps its place in the scan chain. The clusters at the places
and at revision B's sites never move.

A moved cluster's flip-flop must not stretch its old clock leaf beyond
the longest leaf of its tree, measured before any cluster moves. It
joins the leaf of its clock that stays shortest with it, if that leaf
has fewer than eight loads and stays within that span. Otherwise it
keeps its leaf if that leaf stays within the span, and failing both it
gets a leaf buffer of its own (sg13g2_buf_4) on the nearest branch of
its tree that has room for a load. Nearly every leaf of the tree
builder holds eight sinks, so the leaf buffer is the usual case after a
long move. ``groute_spares.rpt`` lists every moved cluster with its
leaf's span.

12. Floorplan
=============

The floorplan follows the data flow: hits enter on the west, the lanes
run west to east, and tracks leave on the east.

============================ =================================================
Region                       Contents
============================ =================================================
West strip, 660 um           Link receivers, binners, outer banks, pass
                             matrix, seed issuer, frame timer, and at its
                             north end the register ring and the clock entry
Centre, three lane bands     Per band, two plane 1 macros above (R0, pins
                             down), the lane channel, two plane 2 macros below
                             (MX, pins up)
East strip, 420 um           Fit units at the east end of their bands, arbiter
                             at mid height, output buffer at the east edge
============================ =================================================

The outline is a rectangle, 1.5 to 1 from west to east, sized for 52%
utilization at the floorplan. Utilization is the area of the
scan-inserted netlist's cells plus the macros over the core area. The
table below derives the core from the synthesized netlist at RTL
freeze.

=========================================== ==============
Item                                        Value
=========================================== ==============
Logic cells, 13,230 of them flip-flops      1.193 mm2
Scan flip-flops, 14.5 um2 more each         0.192 mm2
Twelve macros, 702.83 x 136.97 um           1.155 mm2
Total at the floorplan                      2.540 mm2
Core for 52%                                4.884 mm2
Core at 1.5 to 1                            2710 x 1807 um
=========================================== ==============

The bank clock gates of release 1.1 replaced about 0.035 mm2 of hold
multiplexers, so the floorplan now holds 2.505 mm2, 51.2% of the fixed
core, inside the floorplan check's band of 49 to 55%.

The outline is fixed at RTL freeze. The core is 2710.08 x 1806.84 um,
a whole number of sites and rows, and the die adds a ring of 36 sites
(17.28 um) on the west and east and three rows (11.34 um) on the north
and south, for a die of 2744.64 x 1829.52 um, 1.5002 to 1.

The three lane bands fill the centre from the core's north edge to its
south edge, so lane 0's plane 1 macros form the northmost row and lane
2's plane 2 macros the southmost. Each band is 602 um high: two macro
rows of 137 um, 20 um to the next band or the core edge on either side,
and a lane channel of about 288 um between the macro pins. The two
macros of a row are 40 um apart. Rows are cut 20 um around every macro,
so no cell lies beyond an outer macro row, and the gaps carry wires
and no cells. A cell can therefore sit on the far side of a macro row
from the rest of its unit only in another lane's channel. The west
strip is 660 um wide, because the front end holds about half of the
logic, and the east strip 420 um.

The link pins are on the west edge from plane 0 (north) to plane 3
(south), with ``frame_mark`` in the middle. The track pins are on the
east edge. Clocks, resets, ring, scan and ``test_mode`` pins are on the
north edge over the west strip, because the rest of the north edge
lies over lane 0's macros.

The macros' abstracts leave no track over a macro on Metal1 to Metal4,
apart from a strip along the pins, because the supply pins on Metal4
fill the gaps between its blockages. A net between two lane channels
therefore runs around the end of a macro row or through the gap
between the two macros of a row.

The power grid uses Metal1 rails, horizontal Metal5 straps that cross the
macros' Metal4 supply pins, and vertical TopMetal1 straps, which are the
block's supply pins. TopMetal2 is left to the chip. Signals route on
Metal1 to Metal5. The static drop limit is 3% on each rail, shared
between the chip and the block, whose drops add. The block takes 1% of
it and leaves 2% to the chip's grid above the TopMetal1 straps. The
sign-off limit of the block alone stays at the full 3%.

12.1 Size
---------

The table gives the synthesized netlist of release 1.1 by unit, with
ABC's buffers and tie cells left out, from the slow library. Each unit
holds its own bank clock gates. The flip-flop count of 13,230 at RTL
freeze took six delay cells of the lanes for latches, and the frozen
netlist held 13,224 flip-flops, as this one does.

==================================== ======== ======== ===========
Unit                                 Cells    Flops    Area (um2)
==================================== ======== ======== ===========
Outer binners (``u_outer``)          14,939   2,424    221,693
Inner binners, each                  8,944    1,066    118,260
Seed issuer                          4,101    813      68,899
Search lane, each                    4,318    709      68,165
Fit unit, each                       2,477    385      38,628
Arbiter                              7,722    1,595    130,918
Output buffer                        2,396    1,061    63,631
Register ring                        2,929    1,580    93,168
Links, frame timer, resets, top      1,101    337      22,444
Lane and fit clock gates             6        0        185
Total, three lanes                   71,467   13,224   1,157,836
==================================== ======== ======== ===========

A lane with its fit unit and their clock gates adds 6,797 cells, so
two lanes would give 64,670 cells and four 78,264. The part that does
not scale with the lanes is 51,076 cells, above the 33,000 planned, so
no lane count reaches the plan's estimate. Three lanes are kept: they
give the twelve macros of the statement of work, 96 seeds a frame, and
a seed every four cycles in each lane. Synthesis maps with the flow's
delay-oriented area-recovery script, which gave 38% more cells and 7%
more area than ABC's default script and closed placement (run r06).

13. Timing
==========

The core clock is 7.0 ns at the slow corner (1.08 V, 125 C), with hold
also checked at the fast corner. Setup uncertainty is 3% of each period
and hold uncertainty 50 ps, with 5% derates.

================================ ==============================================
Path                             Budget outside the block
================================ ==============================================
``link*`` inputs, ``ready``      2.8 ns, registered at the pins
``frame_mark``                   3.8 ns, registered at the pin
``track_valid``, ``track_data``  3.2 ns, from registers at the east edge
``ring_*``                       22.5 ns each way at 50 ns
================================ ==============================================

The macro's clock-to-DOUT delay is 5.32 ns at the slow corner, so its
read data goes straight into flip-flops beside the pins.

13.1 Clock tree
---------------

``clk`` enters on the north edge over the west strip. Each tree is an
H-tree from its root (the clock port or a clock gate's output) with
buffers at most 200 um apart, and ends in leaf buffers of at most eight
sinks within 60 um, since the cells' fanout limit of 8 holds on clock
nets too. The table below gives the cells. A leaf of eight clock pins
and about 100 um of wire loads its buffer with about 40 fF, which
sg13g2_buf_4 drives with 0.09 to 0.11 ns of slew at slow. The trunk
keeps sg13g2_buf_16, because its nets carry up to 200 um of wire and
the macro taps. Trunk buffers sized down by load put the register mean
at 3.6 ns at slow against 2.9 ns and moved the macro advance out of its
window (run record r39). The builder adds no dummy loads.

=============================== =============
Buffer                          Cell
=============================== =============
Trunk, root included            sg13g2_buf_16
Leaf                            sg13g2_buf_4
Balancing delay                 sg13g2_buf_16
=============================== =============

Once the taps below are hung, a leaf buffer with a load pin over
0.15 ns of slew at slow is taken one size up. Three kinds of sink are
taken off the balanced tree and hung on an earlier or later point of it
instead, each through a buffer of its own beside the sinks.

=========================== =========================================== ===========================
Sinks                       Tap                                         Wanted arrival, slow
=========================== =========================================== ===========================
Macro clock pins            A free-running trunk net, one buffer a      Register mean less 0.45 ns
                            macro
Port registers              A free-running tree net, one buffer for the Register mean
                            port registers of each leaf
Lone far registers          Their own leaf net, one buffer within 60 um Later by the buffer, 0.2 ns
=========================== =========================================== ===========================

A tap is chosen on the delays after the tree, with the buffer's own
delay to its sinks measured and 0.25 ns counted for each millimetre of
tap wire, and chosen again on the global routes,
whose wires go around the macro rows. There the macro taps aim 0.06 ns
further ahead, because the global routes read the advance that much
above the extracted layout (median of run r21's twelve macros, run
record r26). A macro more than 0.04 ns from that aim is retapped on its
routed tap wire, up to three times, on taps up to 950 um away. A macro
still more than 0.06 ns early then takes a buf_2 ahead of its clock
buffer, about 0.1 ns. On the routed layout, in the first repair round
on the extracted parasitics, a port buffer more than 0.12 ns from the
register mean is retapped once more, counting 0.07 ns a millimetre of
tap wire. A port buffer on a net that clocks a macro stays, and no
buffer moves onto such a net, because a net that gains or loses a tap
is routed again as a whole and moved its macros by up to 0.19 ns. The
macro advance must stay between
0.30 and 0.60 ns at the slow corner and ahead at the fast corner. The port registers must arrive within 0.21 ns of the mean, the
3% setup uncertainty that the port budgets keep for clock differences.
