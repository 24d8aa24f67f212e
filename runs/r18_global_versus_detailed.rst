==================================================
Run r18: global routes against detailed routes
==================================================

Runs r13 and r15 met setup on their global routes, within 0.022 ns and
by 0.045 ns at the slow corner, and missed it by 3.635 ns and 3.057 ns
on the sign-off's extraction. Run r18 compares the two views on the
nets of the worst setup paths of both layouts. It builds and routes
nothing. ``make net-compare`` (``scripts/net_compare.tcl``) reads each
run's database after global routing and repair (``groute.odb``), its
detailed-routed database (``route.odb``) and the slow-corner SPEF of
its sign-off run, for r13 that of ``make signoff`` on commit bb6c1ba
and for r15 that of its partial sign-off run. The measurement was made on
both layouts with the command below, two threads, at commit 3c8b24e.

::

    make net-compare THREADS=2 GROUTE_ODB=<run>/groute.odb ROUTE_ODB=<run>/route.odb \
        NET_SPEF=<sign-off>/parasitics/slow_1p08V_125C.spef

The global routes and the detailed routes of every compared net have
the same length within 2%. The extraction gives these nets 1.5 to 2.9
times the capacitance of the global-route estimate, because the flow's
Metal5 capacitance per um is 2.6 times below the extracted one, while
Metal2 to Metal4 agree within 6%. With the fitted values the global
routes of r15 miss setup by 2.669 ns, against 3.057 ns at sign-off.

Method
======

The routed database is timed with the sign-off's SPEF,
``constraints/func.sdc``, propagated clocks and the slow Liberty alone,
as in ``flow/views.tcl``. One path is taken for each of the 100 worst
setup endpoints (recovery checks are left out), every net on the data
part of these paths is collected, and the 20 nets of highest extracted
capacitance are compared. The worst path's long net is among them in
both runs (r15 ``_29266_``, r13 ``_30098_`` and ``_25757_``). Slack is
the worst at the driver pin, and the wire delay is the largest
difference between the arrival at a load and at the driver.

The global routes are the guides stored in ``groute.odb``, loaded into
the global router with the flow's routing layers, and their lengths
are the router's segments from gcell centre to gcell centre. The
estimate is that of ``flow/groute.tcl``, ``estimate_parasitics
-global_routing`` with the platform's layer values. On r13's
``_25757_`` it gives 143.4 fF, the figure of run record r13, and the
setup slack of the estimate is that of each run's ``groute_timing.rpt``
(-0.022 ns and +0.045 ns). The detailed lengths are the centre lines
between the points of each wire path. Vias are counted in neither. A
wire lies over a macro where its centre line is inside the macro's
placed outline. The extracted capacitance is the ``*D_NET`` total of
the SPEF, coupling included, with the sign-off's scale of 1.12 at the
slow corner.

The fit is a least-squares fit of the extracted capacitance of every
routed net to its detailed length on each layer, with a constant for
each net. The last table of each run times the same global routes
again after the fitted values replace the layer capacitances, with the
resistances unchanged.

The tables of the next two sections are the reports of ``make
net-compare`` (``build/longbill_tf/net_compare/net_compare.rpt``),
copied unchanged but for the line that names the input files. A unit
in parentheses is that of the loads, where the driver is a repair
buffer at the top level. In the last table of all nets, ``gcells_used``
counts the gcells over a macro that a global wire runs through,
``crossing`` the detailed segments that span a macro from edge to
edge, ``own_pins`` those on nets of that macro's pins and ``clear``
those that touch no obstruction of their layer. ``gcell_capacity`` and
``gcell_usage`` are means over the macro gcells from the congestion map
stored in ``groute.odb``, whose usage includes the blocked tracks.

Run r15
=======

Each net's driver and unit, worst slack at the driver and worst wire delay at the slow corner
(ns), half perimeter of its pins (um) and the macro rows between its pins are given below.

== ============ ================ ================== ====== ====== ========== ============== ============
#  net          driver           unit               fanout slack  wire_delay half_perimeter rows_between
== ============ ================ ================== ====== ====== ========== ============== ============
1  core_reset_n sg13g2_nand2_2   u_core_reset       8      -1.764 0.573      957.5          3
2  p1_occ[10]   sg13g2_sdfrbpq_1 u_inner1           3      -1.564 0.354      768.7          2
3  net24028     sg13g2_buf_4     (g_lane[2].u_lane) 1      -1.564 0.305      889.0          2
4  net20597     sg13g2_buf_4     (top)              6      -1.764 0.273      573.1          2
5  net20727     sg13g2_buf_8     (top)              3      -1.764 0.213      692.7          2
6  occ_bank[0]  sg13g2_sdfrbpq_1 g_lane[0].u_lane   4      -0.723 0.221      660.2          2
7  net24181     sg13g2_buf_1     (u_inner1)         4      -0.949 0.260      775.8          1
8  net18046     sg13g2_buf_8     (u_inner1)         1      -0.928 0.199      299.3          1
9  _10479_      sg13g2_inv_1     g_lane[1].u_lane   1      -0.401 0.186      505.8          2
10 net18010     sg13g2_buf_1     (u_inner1)         1      -0.998 0.189      229.4          1
11 _25582_      sg13g2_nor2_1    u_inner1           1      -2.832 0.160      222.4          1
12 net18044     sg13g2_buf_8     (u_inner1)         1      -0.949 0.180      300.8          1
13 _29266_      sg13g2_nand3_1   u_inner1           1      -3.057 0.154      217.4          1
14 _25602_      sg13g2_nor2_2    u_inner1           1      -0.923 0.161      279.5          1
15 in_bank3[1]  sg13g2_sdfrbpq_1 u_frame_timer      7      -0.298 0.167      1011.0         2
16 net18042     sg13g2_buf_1     (u_inner1)         1      -1.534 0.176      229.3          1
17 _25594_      sg13g2_nor2_1    u_inner1           1      -2.749 0.198      266.1          1
18 net18137     sg13g2_buf_1     (u_inner1)         1      -1.407 0.162      250.8          1
19 _39248_      sg13g2_nand2_1   u_inner2           1      -0.723 0.135      692.9          2
20 net18298     sg13g2_buf_1     (u_inner1)         1      -0.507 0.148      287.3          1
== ============ ================ ================== ====== ====== ========== ============== ============

The lengths of the global and detailed routes (um), the latter by layer, are compared below.

== ====== ======== ====== ====== ====== ====== =====
#  global detailed Metal2 Metal3 Metal4 Metal5 ratio
== ====== ======== ====== ====== ====== ====== =====
1  2592.0 2602.4   7.9    83.0   973.6  1537.9 1.00
2  1872.0 1860.8   30.2   50.8   641.3  1138.5 0.99
3  1944.0 1960.7   0.9    21.1   491.0  1447.7 1.01
4  1778.4 1764.2   120.3  110.3  452.3  1081.3 0.99
5  1735.2 1726.6   7.6    506.4  572.8  639.8  1.00
6  1684.8 1692.6   3.8    66.7   606.1  1016.0 1.00
7  1785.6 1790.1   51.7   139.2  273.0  1326.2 1.00
8  1512.0 1530.7   0.9    33.5   432.9  1063.4 1.01
9  1670.4 1652.4   1.7    0.0    503.9  1146.8 0.99
10 1418.4 1426.0   0.0    1.4    360.0  1064.6 1.01
11 1231.2 1225.3   0.0    0.0    199.5  1025.8 1.00
12 1497.6 1500.8   50.8   9.6    400.1  1040.3 1.00
13 1252.8 1264.3   3.8    9.1    212.9  1038.5 1.01
14 1512.0 1509.5   0.0    6.7    391.4  1111.4 1.00
15 1490.4 1496.1   18.6   22.9   552.7  901.9  1.00
16 1396.8 1402.6   0.9    0.0    341.9  1059.8 1.00
17 1360.8 1364.4   0.0    41.3   299.9  1023.2 1.00
18 1476.0 1458.8   2.1    2.4    350.3  1104.0 0.99
19 1180.8 1194.1   0.0    1.9    495.2  697.0  1.01
20 1360.8 1378.9   5.5    8.2    279.9  1085.3 1.01
== ====== ======== ====== ====== ====== ====== =====

The length of each route that lies over a macro (um) is given below by layer.

== ========= ========= ========= ========= =========== =========== =========== ===========
#  global_M2 global_M3 global_M4 global_M5 detailed_M2 detailed_M3 detailed_M4 detailed_M5
== ========= ========= ========= ========= =========== =========== =========== ===========
1  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
2  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
3  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
4  0.5       11.8      0.0       0.0       0.0         0.0         0.0         0.0
5  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
6  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
7  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
8  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
9  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
10 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
11 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
12 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
13 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
14 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
15 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
16 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
17 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
18 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
19 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
20 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
== ========= ========= ========= ========= =========== =========== =========== ===========

The wire capacitance (fF) estimated on the global routes, that of the detailed lengths at the
flow's layer values, and the extracted one are compared below.

== =============== =================== ========= ================ =============================
#  global_estimate detailed_at_flow_rc extracted extracted/global extracted/detailed_at_flow_rc
== =============== =================== ========= ================ =============================
1  313.5           310.4               594.6     1.90             1.92
2  223.9           218.8               454.5     2.03             2.08
3  208.1           209.9               418.4     2.01             1.99
4  215.8           208.5               403.4     1.87             1.93
5  247.6           244.1               377.6     1.52             1.55
6  201.5           200.8               377.0     1.87             1.88
7  195.6           193.3               375.8     1.92             1.94
8  168.8           169.5               349.8     2.07             2.06
9  185.4           182.5               347.1     1.87             1.90
10 152.2           151.5               340.6     2.24             2.25
11 122.4           121.2               334.6     2.73             2.76
12 167.6           166.1               318.7     1.90             1.92
13 126.3           126.8               307.4     2.43             2.42
14 163.9           161.7               302.8     1.85             1.87
15 179.1           176.7               302.1     1.69             1.71
16 147.8           147.9               301.7     2.04             2.04
17 145.6           145.2               300.2     2.06             2.07
18 157.4           153.8               298.0     1.89             1.94
19 142.4           142.5               296.0     2.08             2.08
20 141.3           142.1               295.9     2.09             2.08
== =============== =================== ========= ================ =============================

Over all nets, the wires over the 12 macros (22230 gcells of 7.2 um) are counted
below for each layer, global routes first.

====== =========== =============== ========= =========== ================= =========== ======== ======== ===== ============= ============== ===========
layer  gcells_used global_segments global_um global_nets detailed_segments detailed_um crossing own_pins clear detailed_nets gcell_capacity gcell_usage
====== =========== =============== ========= =========== ================= =========== ======== ======== ===== ============= ============== ===========
Metal2 397         1292            2407.5    1288        4133              535.6       0        4133     4133  4009          15.0           15.0
Metal3 110         108             904.1     91          0                 0.0         0        0        0     0             17.1           17.1
Metal4 162         128             1071.5    123         0                 0.0         0        0        0     0             15.0           14.8
Metal5 213         16              1923.4    14          0                 0.0         0        0        0     0             17.1           15.9
====== =========== =============== ========= =========== ================= =========== ======== ======== ===== ============= ============== ===========

The flow's capacitance per um is compared below with a least-squares fit of the extracted
capacitance to the detailed lengths of 105184 nets, whose constant is 0.1123 fF a net.

====== ========== =============== =====
layer  flow_fF/um extracted_fF/um ratio
====== ========== =============== =====
Metal2 0.1691     0.1625          0.96
Metal3 0.1828     0.1787          0.98
Metal4 0.1665     0.1673          1.01
Metal5 0.0857     0.2202          2.57
====== ========== =============== =====

Setup at the slow corner on the global routes is given below for both sets of layer values.

=================== ====== ========
capacitance         wns_ns tns_ns
=================== ====== ========
flow's layer values 0.045  0.000
fitted layer values -2.669 -133.529
=================== ====== ========

Run r13
=======

Each net's driver and unit, worst slack at the driver and worst wire delay at the slow corner
(ns), half perimeter of its pins (um) and the macro rows between its pins are given below.

== ====================================== ================ ================== ====== ====== ========== ============== ============
#  net                                    driver           unit               fanout slack  wire_delay half_perimeter rows_between
== ====================================== ================ ================== ====== ====== ========== ============== ============
1  net13902                               sg13g2_buf_4     (top)              4      -2.216 0.553      986.0          2
2  g_lane[2].u_lane.cut_time[5]           sg13g2_sdfrbpq_1 g_lane[2].u_lane   7      -3.449 0.284      696.1          2
3  _16397_                                sg13g2_inv_1     g_lane[2].u_lane   4      -3.449 0.338      692.4          2
4  net15439                               sg13g2_buf_4     (top)              4      -1.711 0.158      980.6          1
5  _30098_                                sg13g2_inv_1     u_inner1           3      -3.635 0.261      648.8          1
6  net17405                               sg13g2_buf_4     (top)              7      -2.599 0.192      854.6          1
7  p1_occ[7]                              sg13g2_sdfrbpq_1 u_inner1           3      -2.274 0.287      771.7          2
8  _45009_                                sg13g2_nor3_2    u_issuer           1      -2.216 0.274      576.8          2
9  _29268_                                sg13g2_nand2_2   u_inner1           1      -1.999 0.233      842.9          1
10 net14612                               sg13g2_buf_4     (top)              4      -1.603 0.176      613.8          1
11 net17419                               sg13g2_buf_4     (u_inner1)         7      -3.061 0.255      518.7          1
12 _25757_                                sg13g2_nand3_1   u_inner1           1      -3.635 0.213      344.3          1
13 net24394                               sg13g2_buf_8     (u_inner1)         2      -1.999 0.194      606.7          1
14 _31442_                                sg13g2_nand2_1   u_inner1           1      -3.434 0.199      306.4          1
15 net15435                               sg13g2_buf_4     (top)              4      -1.711 0.086      640.6          1
16 net15380                               sg13g2_buf_4     (top)              5      -1.999 0.050      805.4          1
17 u_inner1.g_lane[1].request_pair_odd[2] sg13g2_sdfrbpq_1 u_inner1.g_lane[1] 3      -3.061 0.152      527.8          1
18 _32607_                                sg13g2_nand3_1   u_inner1           1      -2.599 0.157      393.8          1
19 _26844_                                sg13g2_nor2_1    u_inner1           2      -2.227 0.167      296.9          1
20 net13041                               sg13g2_buf_4     (top)              4      -2.274 0.115      986.2          0
== ====================================== ================ ================== ====== ====== ========== ============== ============

The lengths of the global and detailed routes (um), the latter by layer, are compared below.

== ====== ======== ====== ====== ====== ====== =====
#  global detailed Metal2 Metal3 Metal4 Metal5 ratio
== ====== ======== ====== ====== ====== ====== =====
1  2361.6 2411.1   21.2   49.4   620.2  1720.3 1.02
2  1929.6 1925.3   44.2   37.4   411.2  1432.5 1.00
3  1958.4 1963.2   24.1   22.5   469.9  1446.7 1.00
4  1778.4 1783.4   0.8    75.3   275.6  1431.7 1.00
5  1742.4 1743.5   4.2    0.0    286.9  1452.4 1.00
6  2124.0 2127.4   68.9   9.1    672.8  1376.6 1.00
7  1792.8 1803.1   1.3    22.6   607.2  1172.0 1.01
8  1749.6 1745.8   0.0    26.9   575.4  1143.5 1.00
9  1684.8 1696.0   0.0    58.1   270.1  1367.8 1.01
10 2109.6 2104.0   85.7   96.0   343.2  1579.1 1.00
11 1648.8 1667.5   6.7    59.9   336.0  1264.9 1.01
12 1418.4 1425.1   0.0    3.4    252.1  1169.6 1.00
13 1612.8 1613.1   5.0    19.7   312.1  1276.3 1.00
14 1310.4 1315.6   30.2   39.8   293.5  952.1  1.00
15 1432.8 1435.1   5.5    24.5   344.5  1060.6 1.00
16 1209.6 1200.7   5.9    5.3    227.2  962.3  0.99
17 1360.8 1363.5   0.4    19.7   351.7  991.7  1.00
18 1324.8 1333.5   0.0    48.4   269.3  1015.8 1.01
19 1152.0 1140.5   2.5    177.1  362.9  598.0  0.99
20 986.4  994.2    9.7    21.8   27.7   935.0  1.01
== ====== ======== ====== ====== ====== ====== =====

The length of each route that lies over a macro (um) is given below by layer.

== ========= ========= ========= ========= =========== =========== =========== ===========
#  global_M2 global_M3 global_M4 global_M5 detailed_M2 detailed_M3 detailed_M4 detailed_M5
== ========= ========= ========= ========= =========== =========== =========== ===========
1  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
2  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
3  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
4  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
5  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
6  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
7  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
8  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
9  0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
10 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
11 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
12 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
13 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
14 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
15 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
16 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
17 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
18 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
19 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
20 0.0       0.0       0.0       0.0       0.0         0.0         0.0         0.0
== ========= ========= ========= ========= =========== =========== =========== ===========

The wire capacitance (fF) estimated on the global routes, that of the detailed lengths at the
flow's layer values, and the extracted one are compared below.

== =============== =================== ========= ================ =============================
#  global_estimate detailed_at_flow_rc extracted extracted/global extracted/detailed_at_flow_rc
== =============== =================== ========= ================ =============================
1  261.1           263.4               528.2     2.02             2.01
2  212.7           205.6               471.6     2.22             2.29
3  212.4           210.5               471.1     2.22             2.24
4  183.1           182.5               451.6     2.47             2.47
5  174.1           173.0               450.2     2.59             2.60
6  246.4           243.3               445.0     1.81             1.83
7  205.4           205.9               435.3     2.12             2.11
8  200.6           198.7               427.8     2.13             2.15
9  173.2           172.9               362.1     2.09             2.09
10 229.3           224.6               348.8     1.52             1.55
11 178.1           176.5               346.1     1.94             1.96
12 143.4           142.9               331.7     2.31             2.32
13 169.4           165.8               326.6     1.93             1.97
14 143.0           142.9               326.5     2.28             2.29
15 156.9           153.7               314.7     2.01             2.05
16 127.8           122.3               294.4     2.30             2.41
17 149.4           147.2               285.6     1.91             1.94
18 140.7           140.8               280.3     1.99             1.99
19 147.1           144.5               264.7     1.80             1.83
20 91.6            90.4                262.6     2.87             2.90
== =============== =================== ========= ================ =============================

Over all nets, the wires over the 12 macros (22230 gcells of 7.2 um) are counted
below for each layer, global routes first.

====== =========== =============== ========= =========== ================= =========== ======== ======== ===== ============= ============== ===========
layer  gcells_used global_segments global_um global_nets detailed_segments detailed_um crossing own_pins clear detailed_nets gcell_capacity gcell_usage
====== =========== =============== ========= =========== ================= =========== ======== ======== ===== ============= ============== ===========
Metal2 404         1268            2410.3    1263        4129              535.7       0        4129     4129  4032          15.0           15.0
Metal3 138         111             1048.5    94          0                 0.0         0        0        0     0             17.1           17.1
Metal4 159         140             822.6     130         0                 0.0         0        0        0     0             15.0           14.8
Metal5 154         18              1900.2    18          16                286.3       0        0        16    5             17.1           15.9
====== =========== =============== ========= =========== ================= =========== ======== ======== ===== ============= ============== ===========

The flow's capacitance per um is compared below with a least-squares fit of the extracted
capacitance to the detailed lengths of 105852 nets, whose constant is 0.0966 fF a net.

====== ========== =============== =====
layer  flow_fF/um extracted_fF/um ratio
====== ========== =============== =====
Metal2 0.1691     0.1688          1.00
Metal3 0.1828     0.1830          1.00
Metal4 0.1665     0.1757          1.06
Metal5 0.0857     0.2241          2.61
====== ========== =============== =====

Setup at the slow corner on the global routes is given below for both sets of layer values.

=================== ====== ========
capacitance         wns_ns tns_ns
=================== ====== ========
flow's layer values -0.022 -0.034
fitted layer values -3.021 -983.964
=================== ====== ========

The macro's abstract
====================

The following table gives what the kit's abstract of
RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um) leaves free on
each routing layer. The figures come from a reading of its OBS and PIN
rectangles outside ``make net-compare``.

======= ============================================ ===========================
Layer   Shapes in the abstract                       Free of shapes
======= ============================================ ===========================
Metal1  one obstruction over the whole macro         nothing
Metal2  2,380 obstructions, one of them over the     a 0.52 um strip at the pin
        full width from 0.52 um above the pin edge   edge, signal pins at 0 to
                                                     0.26 um
Metal3  one obstruction over the whole macro         nothing
Metal4  113 obstructions and 112 supply pin shapes   5.9% of the area, in
        (VDD!, VDDARRAY!, VSS!), upright bars        strips 0.26 um wide
Metal5  none (the macro grid adds straps 2.0 um      all but the straps
        wide every 20 um)
======= ============================================ ===========================

The 113 obstruction bars alone would leave 48 gaps 4.94 um wide over
the full height, but the supply pins fill them up to 0.26 um strips. A
Metal4 wire needs 0.62 um with its spacing on both sides (0.20 um
width, 0.21 um spacing), so no Metal4 track crosses the macro, and
Metal2 and Metal3 are closed as well. With signals held to Metal2 to
Metal5, a net can cross a macro row from north to south only around
its ends or through the 40 um gap between its two macros.

Findings
========

**Cause (a), one unit's cells on both sides of a macro row, is
confirmed.** All 20 compared nets of r15 and 19 of r13 have pins on
both sides of one to three macro rows. Their pin boxes of 217 to
1,011 um half perimeter are routed with 0.99 to 2.60 mm of wire. Both
routers take the same way around the row, so that the detailed length
is 0.99 to 1.02 times the global length on all 40 nets. The detour is
therefore already in the global route and in its estimate. It makes
the nets long, but it does not part the estimate from the extraction.

**Cause (b), capacity over the macros that only the global router
sees, is not borne out.** Metal2 is not partly open (one obstruction
covers it), and on Metal4 the supply pins close the gaps between the
obstruction bars. The global router counts no free capacity there on
Metal2 and Metal3 and 0.2 of 15 tracks a gcell on Metal4. None of the
40 nets has a global wire over a macro on Metal4, and only r15's
``net20597`` has any (0.5 um on Metal2 and 11.8 um on Metal3). Over
all nets the global routes place 0.8 to 1.1 mm of Metal4 over the
macros on 123 to 130 nets and 2.4 mm of Metal2 on about 1,270 nets,
6 to 9 um and about 2 um a net, out of 8.48 and 9.39 m of global
wire (run record r15).

**What the detailed router does over the macros.** It uses no Metal3
or Metal4 track over any macro in either run. On Metal2 it draws only
the stubs to the macros' own pins (4,133 segments and 536 um in r15,
4,129 and 536 um in r13), all within the free strip at the pin edge
and none crossing. On Metal5 it draws nothing over the macros in r15
and 16 segments (286 um on 5 nets) in r13, none crossing.

**The unit capacitance of Metal5 accounts for most of the miss.** At
equal lengths the extraction gives 1.52 to 2.73 times the estimate in
r15 and 1.52 to 2.87 times in r13. The detailed lengths at the flow's
layer values give the estimate within 5%, so the difference is in the
capacitance per um, not in the route. The fit over all nets matches
the platform's values on Metal2 to Metal4 within 6%, while Metal5
extracts at 0.220 and 0.224 fF/um against 0.0857 fF/um. The compared
nets carry 37% to 94% of their length on Metal5, the horizontal layer
of the lane channels, and the ratio rises with that share (correlation
0.69 over the 40 nets, worked out from the tables). The net with the
least Metal5, r15's ``net20727``, has the lowest ratio (1.52), and the
one with the most, r13's ``net13041``, the highest (2.87). The
following table gives the setup slack of the global routes at both
sets of layer values.

====================================== ============ ============
Setup WNS at the slow corner (ns)      r15          r13
====================================== ============ ============
Global routes, flow's layer values     +0.045       -0.022
Global routes, fitted layer values     -2.669       -3.021
Sign-off extraction                    -3.057       -3.635
====================================== ============ ============

The fitted values close 87% of the gap in r15 and 83% in r13. The
compared nets extract at 0.78 to 1.29 times the fit of their own
lengths, since the fit is an average over all nets and leaves out each
wire's neighbours. The rest of the gap is not explained here.

The flow's timing on placement and global routes could take Metal5's
capacitance from the extraction after ``setRC.tcl`` is read. This was
not tried, and whether the repair on the global routes then closes
these nets, and at what cost in buffers, is not known.

What was not checked
====================

* The abstract's figures come from a reading of the LEF outside the
  script, and ``make net-compare`` does not repeat them.
* The fit gives one value a layer for the whole design. It does not
  model coupling, which depends on the neighbours of each wire.
* The wire delay is taken from the worst arrivals at the pins, not
  along one path.
* The congestion map is that stored in ``groute.odb`` and was not
  recomputed. Why the global router gives Metal5 over the macros only
  1.2 free tracks of 17.1 a gcell, where the abstract has no
  obstruction, was not examined.
* The SPEF was extracted from ``final.odb`` and the detailed lengths
  come from ``route.odb``. The final stage changes no wire, and the two
  databases have the same size, but they were not compared shape by
  shape.
* A trial session on r15 with the same inputs reported 4,099
  unannotated drivers, which were not examined. Every compared net has
  its ``*D_NET``, or the script fails.
* ``make net-compare-bad`` ran on r15's layout and caught all three
  faults: a missing SPEF, a listed net that the design lacks and a
  listed net that the SPEF lacks.
* A list of nets (``NET_LIST``) was tried once, on r15 with
  ``_29266_`` and ``p1_occ[10]``, and gave the same rows as above. A
  listed name must be spelled as the database spells it, with the
  brackets escaped (``p1_occ\[10\]``).
