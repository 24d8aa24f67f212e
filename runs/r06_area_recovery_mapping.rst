=========================================
Run r06: the area-recovery ABC script
=========================================

Every unit's worst path in r03 to r05 was several gates longer than its
logic depth suggested. The flow's ``abc_area.script`` (``map -B 0.9``,
then buffering and sizing against a driver and load) maps for delay,
where ABC's default script maps with ``&nf``. Run r06 is the r04 RTL
(commit 12df41c) with only the synthesis script changed as in commit
5794f15, placed and repaired with the same settings.

::

    (make synth, build/longbill_tf/synth_units.rpt, total row)
    default  54645 cells  12743 flops  1111614 um2
    r06      75353 cells  12743 flops  1186994 um2

    corner check      wns_ns       tns_ns
    slow   setup      -2.322      -58.642
    fast   hold       -0.199       -8.836

================================ ============ ============ ============
Unit, worst path (ns)            r04          r06          change
================================ ============ ============ ============
Inner binner occupancy           -2.900       -2.322       +0.58
Seed issuer                      about -1.4   -0.778       about +0.6
Outer binner compare             about -2.3   -0.623       about +1.7
Fit unit                         about -0.4   -0.095       about +0.3
================================ ============ ============ ============

The r04 column is from its own report, and from r03 for the issuer
and the compare, which r04 did not change. The script gives 38% more cells
and 7% more area. The logic cell count of 75,353 is within the size
limit of 1.5 times the planned 66,000 cells, and the area moves the
utilization at the floorplan to about 54% (see r07), so the outline is
sized again before freeze. The script is kept.
