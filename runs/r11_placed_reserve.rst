=========================================
Run r11: decision reserve at placement
=========================================

Run r09's placed report left the arbiter's decision stage at +0.160 ns,
behind a weak gate that setup repair had no reason to size, while the
same repair after the tree (run r10) gave +0.702 ns. Run r11 adds that
step to placement repair: after the usual setup repair, the decision
endpoints are repaired against a maximum delay 0.7 ns inside the period,
which is then lifted. Synthesis, floorplan and global placement are
those of r09 (commit 7cd3d7d), reused by their content stamps, so only
the repair stage and the timing reports ran again (692 s).

::

    corner check      wns_ns       tns_ns
    slow   setup      -0.147       -0.247
    fast   hold       -0.175       -7.634
    stage         wns_ns  reserve
    compare        3.237     kept
    decision       0.605     kept

================================ ============ ============
Figure                           r09          r11
================================ ============ ============
Setup WNS, slow (ns)             -0.166       -0.147
Setup TNS, slow (ns)             -0.27        -0.25
Arbiter decision stage (ns)      0.160        0.605
Arbiter compare stage (ns)       3.237        3.237
================================ ============ ============

The placed targets of the trial netlist are met: WNS within 5% of the
period and both arbiter stages at +0.5 ns or better. This placement was
not taken through routing in this session.
