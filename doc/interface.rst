=====================================
Longbill-TF track finder: interface
=====================================

1. Overview
===========

This document gives what is seen at the ports and in the ring registers
of ``longbill_tf``, fully enough to verify the block from. Arithmetic and
the frame schedule are in the specification, which this document cites
by section.

2. Ports
========

All inputs except the clocks, the resets and ``test_mode`` are sampled on
the rising edge of their clock. The table lists every port.

================= ===== ===== ========== ===========================================
Port              Dir   Width Clock      Function
================= ===== ===== ========== ===========================================
clk               in    1     -          Core clock, 7.0 ns
rst_n             in    1     async      Core reset, active low
ring_clk          in    1     -          Register ring clock, 50 ns
ring_rst_n        in    1     async      Ring reset, active low
link0_valid       in    1     clk        Plane 0 transfer offered
link0_data        in    32    clk        Plane 0 hit word
link0_eof         in    1     clk        Plane 0 end-of-frame (no hit)
link0_ready       out   1     clk        Plane 0 transfer accepted at next edge
link1_* to 3_*    -     -     clk        As link0, for planes 1 to 3
frame_mark        in    1     clk        Frame marker, sampled as a level
track_valid       out   1     clk        Track word present
track_data        out   64    clk        Track word, zero when not valid
ring_si           in    1     ring_clk   Ring serial input
ring_so           out   1     ring_clk   Ring serial output (chain bit 0)
ring_shift        in    1     ring_clk   Shift the chain one place
ring_capture      in    1     ring_clk   Load cuts, status and counters
ring_update       in    1     ring_clk   Write the chain's cut words
scan_en           in    1     -          Scan shift enable
test_mode         in    1     -          Scan test, bypasses reset synchronizers
scan_in           in    9     -          Scan chain inputs, bit 8 is the ring chain
scan_out          out   9     -          Scan chain outputs, bit 8 is the ring chain
================= ===== ===== ========== ===========================================

In functional mode ``scan_en`` and ``test_mode`` are low, and
``scan_out`` shows the last flip-flop of each chain, which has no
meaning outside scan.

3. Link and track timing
========================

The rules of the links, the markers and the drain after reset are given
in the specification, section 3. The frame schedule is in section 4.
The figures a bench needs are collected below.

==================================================== =========================
Quantity                                             Value
==================================================== =========================
Shortest accepted marker spacing                     128 edges
First accepted marker after the core leaves reset    128 edges or later
First transfer after the core leaves reset           second edge
Output launch of frame N's k-th track                edge 176 + k after marker N
Latest output launch                                 edge 191
``ready`` after an end-of-frame transfer             low for one cycle at least
Outer hits kept per plane and frame                  16
Inner slots per bin                                  2
Seeds issued per lane and frame                      32
Tracks kept per frame                                16
==================================================== =========================

4. Ring registers
=================

The chain holds twelve 32-bit words, word 0 nearest ``ring_so``. Bit b
of word w is shifted out after 32 w + b shifts following a capture. The
table lists the words.

==== =========== ====== ==================================================
Word Name        Access Contents
==== =========== ====== ==================================================
0    CUT_SEED    RW     Seed cuts
1    CUT_FINE    RW     Fine cuts
2    CUT_CHI     RW     Chi-square cut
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

RW words are written by an update and read back by a capture. Their
reserved bits are registers, written and read back like the fields, and
have no effect. RO words are ignored by an update.

The cut fields are listed below with their reset values.

===== ======= ============ ===== ===========================================
Word  Bits    Field        Reset Use
===== ======= ============ ===== ===========================================
0     9:0     seed_dcol    48    Largest abs(c3 - c0) of a seed
0     19:10   seed_drow    48    Largest abs(r3 - r0) of a seed
0     27:20   seed_dtime   6     Largest abs(t3 - t0) of a seed
0     31:28   reserved     0
1     7:0     fine_dcol    6     Largest column residual on an inner plane
1     15:8    fine_drow    6     Largest row residual on an inner plane
1     23:16   fine_dtime   3     Largest time residual on an inner plane
1     31:24   reserved     0
2     11:0    chi_cut      200   Largest chi-square of a candidate
2     31:12   reserved     0
===== ======= ============ ===== ===========================================

The status word is listed below.

===== ============ ==========================================================
Bits  Field        Meaning
===== ============ ==========================================================
0     core_active  The core is out of reset (synchronized into the ring)
1     drain        The links are in the drain after a core reset
2     cut_busy     A cut transfer is requested or in flight
3     reserved     Reads 0
6:4   lanes        Number of search lanes (3)
7     reserved     Reads 0
11:8  revision     0xA for revision A
31:12 reserved     Read 0
===== ============ ==========================================================

``core_active`` comes from a synchronizer of the core's reset state.
After a ring reset it reads 0 at captures on the first two ``ring_clk``
edges at which the ring takes commands, while its synchronizer refills.
``drain`` comes with the latest counter snapshot. The counters are listed
in the specification, section 9.4.

4.1 Revision B
--------------

Revision B gives meaning to the ring bits below and leaves every other
bit as in revision A. The specification, section 9.5, gives the flags'
timing and their crossings.

===== ===== ============ ===== ====== ==========================================
Word  Bits  Field        Reset Access Use
===== ===== ============ ===== ====== ==========================================
2     12    clear_p1     0     RW     1 clears the plane 1 flag at each cut
                                      transfer to the core
2     13    clear_p2     0     RW     1 clears the plane 2 flag at each cut
                                      transfer to the core
2     31:14 reserved     0     RW     Registers with no effect
3     3     overflow_p1  0     RO     A plane 1 hit was dropped at a full bin
                                      since the flag was last cleared
3     7     overflow_p2  0     RO     The same for plane 2
3     11:8  revision     0xB   RO     Revision B
===== ===== ============ ===== ====== ==========================================

The reset column of the status bits is the value read after a ring
reset, until the first counter snapshot is copied. A core reset clears
both flags, and a ring reset alone leaves them set in the core. To clear
a flag, a host writes its clear bit as 1 with an update and as 0 with
the next one, since every cut transfer that carries a 1 clears the flag
again.

5. Requests that meet
=====================

The table gives the outcome wherever two requests meet on one edge or
one resource.

============================================ ==================================================
Case                                         Outcome
============================================ ==================================================
Hit sampled at the marker's own edge         Belongs to the frame that the marker ends
End-of-frame at the marker's own edge        On time: the link stays Open for the next frame
End-of-frame before its marker               Link waits with ``ready`` low until the marker
End-of-frame after its marker                Late: closes the old frame and is counted, the
                                             link's hits in between are dropped and counted
Marker less than 128 edges after the last    Ignored and counted in ``markers_ignored``
Hit into a full bin                          Dropped, counted per plane
17th outer hit of a plane                    Dropped, counted in ``outer_overflow``
More than 32 x LANES seeds                   Seeds after the first 32 x LANES in row order are
                                             not issued, and the frame counts once in
                                             ``seed_overflow``
Candidate sharing with several entries       Replaces all of them only if its chi-square is
                                             lower than each, and takes the lowest of their
                                             entries; otherwise dropped
Candidate with equal chi-square              Dropped, the older track is kept
Candidate meeting a full table               Decided by the share rule alone, since it
                                             always shares a plane 0 hit with an entry
Two candidates sharing a hit, in a row       The second meets the table as the first left it
Frame N+1's first candidate at frame N's     Decided against an empty table
close edge
``ring_capture`` with ``ring_update`` or     Capture acts alone, the others are ignored
``ring_shift``
``ring_update`` with ``ring_shift``          Update acts alone
Ring update during a frame                   New cuts apply from the first frame whose marker's
                                             edge 4 follows the transfer's completion in the
                                             core; the frame in progress keeps its set
Ring update while a transfer is in flight    The transfer completes with the old values, and a
                                             second transfer sends the new ones
Capture while counters count                 Reads one snapshot, all counters from one core edge,
                                             no more than 12 ring cycles old except in the
                                             first 12 ring cycles after a ring reset
                                             (specification, section 9.2)
``rst_n`` alone in mid-frame                 Frames in progress and in the output buffer are
                                             lost, drain follows, the ring resends its cuts
``rst_n`` during a cut transfer              The handshake returns to idle, the transfer is
                                             repeated, and the core ends with the ring's cuts
``ring_rst_n`` alone                         Ring cuts return to reset values and are sent to
                                             the core; track finding goes on
``ring_rst_n`` during a cut transfer         The core's copy is either the one it held before
                                             or the values of the interrupted transfer until
                                             the following transfer, which always brings the
                                             reset values
Both resets together                         Both domains at reset values, drain, then frame 0
Candidate sharing one inner hit and nothing  Revision B: a close pair, which does not compete
else with an entry                           with that entry; both are kept
Candidate sharing an outer hit, or both      Revision B: competes with the entry as in revision A
inner hits, with an entry
Close pair of one entry that competes with   Revision B: decided against the other entry alone;
another                                      dropped if it loses, and if it wins it replaces
                                             the other entry while the close-pair entry stays
Flag set and cleared at the same edge        Revision B: the flag stays set
Clear bit left at 1                          Revision B: the flag is cleared again at every
                                             later cut transfer
``ring_rst_n`` during a cut transfer that    Revision B: the flag may or may not be cleared
carries a clear bit
============================================ ==================================================

6. Reset lengths
================

Each reset must stay low for at least 200 ns with both clocks running,
as derived in the specification, section 10. A link's ``ready`` is low
while ``rst_n`` is low and until the core leaves reset. The ring ignores
its commands while ``ring_rst_n`` is low and until the ring domain leaves
reset, two ``ring_clk`` edges after the release.
