=========================================
Run r15: timing-driven global placement
=========================================

Run r13's extracted setup misses lie on nets that run around a macro
row (run record r13). Run r15 repeats r13's flow from global placement
with the placer's timing-driven and routability-driven modes, on r13's
synthesis, floorplan and power grid. Every later stage is that of
commit bb6c1ba. The layout was routed and only the sign-off's slack,
electrical, clocks and parasitics groups were run on it.

Placement took 705 s in place of 83 s. The routes are 10% shorter,
and the tree's repair needed 1,447 hold cells in place of 1,687.

The following table compares the two runs.

=================================== ============= =============
Figure                              r13           r15
=================================== ============= =============
Setup WNS after the tree (ns)       -0.132        +0.138
Global route wire length (m)        9.39          8.48
Setup WNS on global routes (ns)     -0.022        +0.045
Hold WNS on global routes, fast     +0.042        +0.019
Detailed route time (s)             3,372         5,309
Extracted setup WNS, slow (ns)      -3.635        -3.057
Setup endpoints missed              1,082         153
Setup TNS (ns)                      -934.9        -96.6
Recovery, slow (ns)                 met           -0.101 (8)
Hold WNS, fast (ns)                 -0.213 (201)  -0.166 (55)
Hold WNS, slow (ns)                 -0.135 (18)   met
Slew misses, slow                   168           100
Capacitance misses, slow            96            149
Port-register skew, slow (ns)       1.029 (13)    0.507 (5)
Clock pins over 150 ps, typical     2             1
Split nets in extraction            2             0
=================================== ============= =============

The worst path is again in the plane 1 inner binner
(``u_inner1.stage1_bank3`` to ``u_inner1.slot``, -3.057 ns), so the
placer still separates some of its cells by a macro row. No tie net
was split this time, which supports the reading of r13's split nets as
a fault of the extraction. Both modes are taken into the flow. DRC,
LVS and the function checks were not run on this layout.
