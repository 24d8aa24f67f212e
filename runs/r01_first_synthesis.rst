=====================================
Run r01: first synthesis at full size
=====================================

The first synthesis of the complete RTL at three lanes (commit 0709739,
``make synth``, ABC with a delay script, slow library) gave four times
the planned cell count. Global placement on the 2400 x 1600 um core then
stopped, because the cells did not fit.

::

    total                             140183    16988    19200     26      12    1845720.2
    [ERROR GPL-0301] Utilization 122.0 % exceeds 100%.

The per-unit report showed where the cells went. Three causes stood out
in the RTL and one in the mapping:

* the fit units carried all four hit words through twelve stages, 1,376
  flip-flops each;
* the lanes copied whole hit words through their stages and had one
  residual datapath per slot;
* every lane held its own copy of the write-bus delay;
* ABC's delay script mapped each enable multiplexer of the register
  files to three NAND2 cells, and an area-oriented run of the same RTL
  gave 90,493 cells.

The next run (r02) reworked those units and changed the mapping.

============================ ============ ===========
Figure                       r01          Target
============================ ============ ===========
Logic cells                  140,183      33,000 planned, 66,000 limit
Flip-flops                   16,988
Logic area                   1.846 mm2    0.85 mm2 planned
Stage reached                global placement, failed
============================ ============ ===========
