==============================================
Run r23: spare clusters for the overflow flags
==============================================

The trial ECO of run r22 found that revision A's spares can't make
revision B's overflow flags: no spare flip-flop is on the ring clock,
and the status bits 3, 7 and 8 of the ring chain lie 46 to 144 um from
the nearest spare gates. A change to ``flow/spares.tcl`` anchored a cluster at
each of those chain registers, at the reserved clear bits of CUT_CHI,
at the status image, at the core's snapshot register and copy gate and
at each binner's overflow register. The clusters at the ring's sites
have their flip-flop on ``ring_clk``, so that it joins a ring clock
leaf and the ring's scan chain. The total stayed at 612 clusters,
because the spare share fixes the count and the grid gives up the
extra ones.

Run r23 placed the changed flow on run r21's synthesis and power
grid (four threads) and measured, on the placed database, the spare
cells within 40 um of each site. The table compares it with r21.

=================== ======================== ==========================
Site                r21: gates, flops        r23: gates, flops
=================== ======================== ==========================
Status bit 3        0, none                  10, 3 on ``ring_clk``
Status bit 7        0, none                  20, 3 on ``ring_clk``, 1
Status bit 8        0, none                  15, 2 on ``ring_clk``, 1
Status image        5, 1                     10, 1 on ``ring_clk``, 1
Snapshot bit 256    5, 1                     10, 2
Copy gate           9, 1                     10, 2
Plane 1 overflow    5, 1                     20, 3 (1 on ``ring_clk``)
Plane 2 overflow    2, 1                     10, 2
=================== ======================== ==========================

``make spares`` on the placed database: 4.12% of the placed cells, 49
of 49 places with two gates and a flop within 40 um, 612 spare flops
on clock nets and scan chains.

The floorplan check (``make check``) on the same placement after the
repair stage failed one target, which it passes on r21::

    FAIL  arbiter entry 5 is 43 um from the nearest spare cluster

With the extra clusters, legalisation after repair moved entry 5's
cluster 3 um beyond the 40 um limit, and CI runs that check, so the
change to ``flow/spares.tcl`` was reverted before landing. The table
above shows what the anchors give. A version that also keeps the
arbiter clusters within reach is the next step.

Not done: the tree, routing and sign-off of this placement, and the
ECO of the flags itself. ``copy_load`` is still no net of its own and
the status bits are still constants folded into the chain's load gates,
so the flags' ECO must rebuild both from the spare gates now beside
them. A kept net for each in the RTL would save those gates, but an RTL
change also changes the mutant draw, which the landing's checks run, so
it was left for a session with time to settle new survivors.
