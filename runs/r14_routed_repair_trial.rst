=====================================
Run r14: repair on the routed design
=====================================

Run r14 tried a repair stage on run r10's routed database, ahead of
the first full run with repair on the global routes (r13). It read
extracted parasitics of both corners, removed the fill, repaired slew,
capacitance, setup and hold, legalised only the new and resized cells,
rerouted the 1,905 nets that the repair touched, and routed in detail
again with the antenna rounds of the route stage. Only the sign-off's
slack, electrical and parasitics groups were run on its result.

The following table compares the sign-off figures before and after.

=============================== ====================== ======================
Figure                          Run r10                After the repair
=============================== ====================== ======================
Setup WNS, slow (ns)            -4.821                 -3.445
Setup endpoints missed          1,153                  118
Hold WNS, fast (ns)             -0.595 (697 endpoints) -0.182 (12 endpoints)
Hold WNS, slow (ns)             -0.677                 met
Slew misses, slow               366, worst 8.49 ns     73, worst 4.626 ns
Capacitance misses, slow        177, worst 772 fF      42, worst 463 fF
Router markers                  0                      0
Antenna nets left               0                      2
=============================== ====================== ======================

The stage added 945 cells (826 of them hold delay cells), resized 247
and took about two hours at four threads, most of it in three detailed
routes. It does not close timing, for two reasons found on the way.

* The kit's magic extraction rules, which the view stage used, give
  about 3.5 times the capacitance of its pattern rules on long nets
  (2.39 pF for 0.68 pF on one net). The sign-off reads the pattern
  rules and scales capacitance by 1.12 at slow and 0.88 at fast. With
  the same rules and scale the stage reproduced run r10's sign-off
  figures exactly. The view stage now extracts the same way.
* The nets that the repair changed could only be estimated from their
  Steiner trees, because global routes rebuilt from the routed
  database miss pins (RSZ-0074). A net that runs around a macro row is
  then estimated at a fraction of its length, so the worst paths stay.

The stage script was not merged into the flow. Its repair depends on a
modified copy of the timer's repair command, and its runtime and result
do not yet justify a place in ``make signoff``. The cause of the worst
paths is the subject of run r13's record.
