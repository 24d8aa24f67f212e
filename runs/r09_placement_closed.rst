===========================================
Run r09: placed timing within the target
===========================================

Run r09 is commit 7cd3d7d through placement: the area-recovery mapping
(r06), the registered occupancy request (r05) and slot 0 address (r07),
the one-hot track select, the bank selected last, the seed cuts taken
early, the outer binners' registered windows, the issuer's first row
ready at the swap, the arbiter's decision on the entries as they stand
with the table close registered beside it, and the core sized again for
52% (2710 x 1807 um, rows cut 20 um around every macro).

::

    corner check      wns_ns       tns_ns
    slow   setup      -0.166       -0.267
    fast   hold       -0.175       -7.634
    stage         wns_ns  reserve
    compare        3.237     kept
    decision       0.160    short
    pass  utilization at the floorplan 51.9% (cells 1384801 um2, macros 1155200 um2)
    pass  12 macros in their bands, oriented, with clear 20.0 um halos
    spares: 46 of 46 places have two spare gates and a spare flop within 40.0 um (27 lane slices)
    spares: 546 spare flops, 546 on clock leaves, 546 on scan chains

The setup target at placement (-0.35 ns, 5% of the period) is met. The
two failing endpoints are a lane's macro address and a fit unit path,
each under 0.2 ns.

The arbiter's decision stage is still short of its 0.5 ns reserve. Its
worst path now starts in the arbiter (``loop_prior_share``) and ends on
the output buffer's copy of the table (``closed_tracks``). It loses 1.0 ns
in one ``nand2_1`` that drives 0.14 pF with a 1.27 ns slew, which setup
repair leaves alone because the path meets the period. The clock tree
stage now repairs the decision endpoints against a limit 0.7 ns inside
the period and then lifts it, so the reserve comes from sizing.

================================ ============ ============
Figure                           r07          r09
================================ ============ ============
Setup WNS, slow (ns)             -0.926       -0.166
Setup TNS, slow (ns)             -28.9        -0.27
Hold WNS, fast (ns)              -0.194       -0.175
Arbiter decision stage (ns)      0.057        0.160
Utilization at the floorplan     54.2%        51.9%
================================ ============ ============

Earlier placements of the same arbiter RTL gave the decision stage
+1.005 ns and +0.128 ns, so it moves by tenths of a nanosecond with
placement alone.
