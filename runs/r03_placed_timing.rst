=============================
Run r03: placed timing at 7 ns
=============================

The netlist of commit ed53fd4 (54,000 logic cells after the inner
binner fix) was placed on the 2650 x 1767 um core and repaired with
buffers of buf_4 and larger, followed by 20 passes of setup repair on
the worst paths (``make place timing``, four threads). Timing uses
placement parasitics and ideal clocks, with 5% derates and the SDC's
uncertainty. Scan flip-flops, the clock gates and the spares are in the
netlist.

::

    corner check      wns_ns       tns_ns
    slow   setup      -2.867     -159.681
    slow   hold       -0.456      -17.573
    fast   setup       2.404        0.000
    fast   hold       -0.171       -7.056

    spares: 512 clusters, 59454 um2, 4.12% of the placed area        (at insertion)
    pass  utilization at the floorplan 52.4% (cells 1294170 um2, macros 1155200 um2)
    pass  spares 3.79% of the placed area in 512 clusters            (after repair)

The worst endpoints by unit, with the number of endpoints under -0.3 ns:

=================== ========= ======== ==========================================
Unit                Endpoints WNS (ns) Path
=================== ========= ======== ==========================================
Search lanes        25        -2.87    window bin to ``occupied``, through the
                                       inner binner's occupancy lookup
Outer binners       31        -2.29    seed compare into ``row_vector``
Seed issuer         93        -1.41    read-bank select into ``seed_hit3``
Fit unit, lane 2    3         -0.37    chi-square into ``cand_chi``
=================== ========= ======== ==========================================

The arbiter's stages against the 0.5 ns reserve for revision B
(``build/longbill_tf/place_arbiter.rpt``):

::

    stage         wns_ns  reserve
    compare        2.330     kept
    decision       0.129    short

Diagnosis
---------

Every remaining long path crosses from the front end in the west strip
into the lane bands, or spreads over the whole west strip, in one cycle.
The lane's occupancy lookup is a combinational request to the inner
binner and back, over about 1 mm of wire each way. The outer compare
and the issuer's select gather 16 held hits spread over the strip.

Before and after
----------------

================================ ============ ============
Figure                           r02          r03
================================ ============ ============
Setup WNS, slow (ns)             -13.839      -2.867
Setup TNS, slow (ns)             -21,559      -160
Hold WNS, fast (ns)              -0.245       -0.171
Arbiter decision stage (ns)      not measured 0.129
================================ ============ ============

Next
----

The target at placement is a WNS of -0.35 ns or better, with the
arbiter at +0.5 ns. Not met. The planned fixes are a registered
occupancy response from the inner binners (one more lane stage before
the fine cuts, with the lane's occupancy read moved a cycle earlier), a
further compare stage in the outer binners, a registered hit select in
the issuer, and a shorter reduction in the arbiter's decision stage.
Hold is not repaired at placement; it is left to the clock-tree stage.

The run was also checked by the placed-design gate: the ring chain
ended on ``u_ring_reset.stage1``, which the floorplan check failed.
The scan step now traces each chain from its port before it moves a
synchronizer's first stage up the chain. The rerun with that change
gave the same timing to the picosecond, and ``make check``,
``make check-place`` (both modes) and ``signoff run --early`` on its
placed database passed:

::

    scan: chain 0 now ends on u_ring_reset.stage2$_DFF_PN0_
    check_place: passed
    check_floorplan: all targets met
    PASS  sdc          21 of 21 items passed, 122 s
    SIGNOFF PARTIAL longbill_tf (not signed off): 4 passed; not applicable: placement
