=======================================
Run r02: area round and the lane count
=======================================

The units that r01 found oversized were reworked (commit 8c50712,
"Area round"): the fit units share one datapath between the two
views and drop the hit words after their first stage, the lanes carry
only column, row and flags and share one residual datapath between
slots, the write-bus delay is one chain through the lanes, and the
register ring keeps its event-loaded registers behind clock gates. ABC
now maps with its default script at a 7,000 ps target. The internal
latency L fell from 24 to 18 edges, so the table closes at edge 151, and
the output still leaves at edge 176.

::

    (make synth, build/longbill_tf/synth_units.rpt)
    u_outer                           11635     2228        8      1       0     214974.7
    u_arbiter                          4675     1594        1      1       0     119259.6
    total                             53765    12477      380     23      12    1095504.7

The bench passed all nine runs on this RTL
(``signoff run --only lock,design,bench``: 13 of 13 bench items).

============================ ============ ============
Figure                       r01          r02
============================ ============ ============
Logic cells                  140,183      53,765
Flip-flops                   16,988       12,477
Logic area                   1.846 mm2    1.096 mm2
============================ ============ ============

Lane count
----------

A lane with its fit unit is 5,368 cells. Two lanes would give 48,397
cells, three 53,765 and four 59,133. The rule of the plan picks the
count nearest 33,000, which is two. The rest of the design alone is
37,661 cells, so no count comes near the estimate. Three lanes are
kept, because the statement of work names twelve macros, and three
lanes keep 96 seeds a frame. This departs from the plan's rule and is
left open for the project's decision. All three counts are under the
66,000-cell limit.

Placed timing
-------------

The same netlist was placed on the 2650 x 1767 um core (``make place
timing``). The worst setup path went through the inner binners'
occupancy update, and the plain repair had strung buf_1 cells along its
fanout:

::

    corner check      wns_ns       tns_ns
    slow   setup     -13.839   -21559.145
    fast   hold       -0.245       -9.489
    -13.84 clk u_inner1.bin[0]$_DFF_P_ u_inner1.occupancy[288]$_DFF_PN0_
    -0.41 asynchronous u_core_reset.stage2$_DFF_PN0_ u_ring.chi_cut[3]$_DFF_PN1_

The bin lookup decoded the bin and the bank, selected one of 384 pairs
and decoded the write back to 768 bits in one cycle. The fix decodes
bank and bin into one-hot registers a stage earlier, which leaves an
AND-OR lookup and an AND per bit in the cycle that sets the slot (run
r03). The placement step also gained setup repair. A first attempt with
gain-based buffering in repair_design ran for 30 minutes without
finishing and was stopped.
