==========================================
Run r05: occupancy request registered
==========================================

Run r04 showed that the request half of the lanes' occupancy lookup
alone missed by 2.9 ns. Commit 8b41bd1 registers the window beside the
prediction in the lane, and each inner binner registers the request on
arrival (edge t+4) and the answer one edge later (t+5). The answer now
joins the words at the choice stage, which needs it no earlier. The
bench passes unchanged. Commit 95cb2e9 also lifts the function mode's
case analysis on ``scan_en`` and ``test_mode`` before placement repair:
``repair_design`` skips constant nets, and r04's report held about
13,000 slew violations on the unbuffered scan enable.

``make place timing`` at four threads, same settings as r04:

::

    corner check      wns_ns       tns_ns
    slow   setup      -1.589      -46.572
    fast   hold       -0.190       -6.720

    UNIT u_issuer      55   -1.589  u_issuer.seed_row[2] -> u_issuer.seed_hit3[14]
    UNIT u_outer       29   -1.016  u_outer.stage1_hit[23] -> u_outer.row_vector[11]
    UNIT g_lane[2].u_fit 7  -0.927  u_fit.stage_valid[6] -> u_fit.remainder_middle[1]
    UNIT u_inner1       1   -0.026  request_pair_odd[1] -> u_inner1.occ_bits[6]

(The unit lines count the failing endpoints of each unit and give its
worst path, from a report script run on the placed database.)

================================ ============ ============
Figure                           r04          r05
================================ ============ ============
Setup WNS, slow (ns)             -2.900       -1.589
Setup TNS, slow (ns)             -171.0       -46.6
Hold WNS, fast (ns)              -0.174       -0.190
Occupancy path (ns)              -2.900       -0.026
Scan enable slew violations      about 13,000 0
================================ ============ ============

The occupancy path is closed. The issuer's hit select and the outer
binners' seed compare are now the worst paths.
