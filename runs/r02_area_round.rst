=======================================
Run r02: area round and the lane count
=======================================

The units that r01 found oversized were reworked (commit after 0709739
named "Area round"): the fit units share one datapath between the two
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
