=========================================
Run r07: occupancy, mapping and address
=========================================

Commit 00c0b2d combines r05's registered occupancy request, r06's
mapping and a slot 0 read address formed from two sums of its own
(pc - 4 and pc + 4, clamped at the plane's edges, checked against the
window table for all 1,024 columns), which takes the window select off
the path from the thirds to the macros' ``B_ADDR``. That path must also
carry the macros' clock advance of 0.3 to 0.6 ns after the tree.

::

    corner check      wns_ns       tns_ns
    slow   setup      -0.926      -28.860
    fast   hold       -0.194       -7.288
    pass  utilization at the floorplan 54.2% (cells 1380167 um2, macros 1155200 um2)
    stage         wns_ns  reserve
    compare        2.889     kept
    decision       0.057    short

    UNIT u_issuer          100  -0.926  u_issuer.seed_row[15] -> u_issuer.seed_overflow
    UNIT u_output            7  -0.370  u_output.pending[11] -> u_output.track_data[9]
    UNIT u_inner2            3  -0.309  request_bank[1] -> u_inner2.occ_bits[3]
    UNIT g_lane[2].u_lane    4  -0.255  predict_parity -> score_pass[3]
    UNIT g_lane[2].u_fit     1  -0.188  cand_track[60] -> chi_pass

================================ ============ ============
Figure                           r05          r07
================================ ============ ============
Setup WNS, slow (ns)             -1.589       -0.926
Setup TNS, slow (ns)             -46.6        -28.9
Hold WNS, fast (ns)              -0.190       -0.194
Utilization at the floorplan     not read     54.2%
================================ ============ ============

Commit 87e9913 then takes the last four unit paths: the output buffer
keeps its next entry one-hot, the binners select the bank last, and the
lane and fit unit take their seed's cuts a stage early. The issuer, the
outer compare and the arbiter's decision stage remain, and the
utilization is 2.2 points over the target.
