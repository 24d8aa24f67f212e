=================================================
Run r12: clock tree and repair on global routes
=================================================

Run r10 routed clean but missed badly once extracted: setup -4.821 ns,
hold -0.595 ns at fast, 366 slew and 177 capacitance misses. Its global
route report already showed most of it (setup -1.462 ns, hold -0.412
ns at fast), because nothing was repaired after the tree. Run r12 is a
set of trials in scratch folders, each one stage long, on run r10's
placement (synthesis and placement of commit 7cd3d7d). Trials D and E
also take the repair stage of commit 21e1fe7, which adds the port
buffers. None of these databases was routed in detail.

Clock tree
==========

The tree of run r10 spread the ``clk`` registers over 1.317 ns at slow,
with 0.8 ns inside the ungated root alone. Buffers every 200 um, in
place of 100 um, shortened the chains from the north edge and brought
the lane and fit-unit trees within about 0.4 ns of each other.
Balancing levels alone (trial B) changed nothing.

The macro buffers were first tapped on estimates of their own delay,
which left the advance between 0.19 and 0.54 ns for a target of 0.35
ns. Trial C measures each buffer's delay once it is placed and moves it
to the tap that gives the wanted advance.

The following table compares the trials after the tree's own repair,
on placement parasitics.

=============================== ======== ======== ======== ======== ========
Figure                          r10      A        B        C        D
=============================== ======== ======== ======== ======== ========
Buffer distance (um)            100      200      100      200      200
Balanced levels                 no       yes      yes      yes      yes
Measured macro taps             no       no       no       yes      yes
``clk`` spread, slow (ns)       1.317    1.081    1.317    1.058    1.058
``clk`` mean arrival, slow (ns) 3.110    2.845    3.106    2.845    2.845
Macro advance, slow (ns)        0.50 to  0.19 to  0.33 to  0.30 to  0.30 to
                                0.66     0.54     0.54     0.55     0.55
Setup WNS, slow (ns)            -0.225   -0.168   -0.253   -0.132   -0.132
Hold WNS, fast (ns)             0.072    0.079    0.077    0.078    0.078
Hold cells                      1,694    1,697    1,749    1,687    1,676
=============================== ======== ======== ======== ======== ========

Trial D also stops hold repair from taking setup slack. The worst path
at global route in trial 1 below ran from the issuer to a lane divider
through seven delay cells of the tree's hold repair, and missed setup
by 1.12 ns.

Far registers
=============

Run r10's sign-off found 18 clock pins over the 150 ps slew limit at
typical. The same registers lead the list on both trees at global route
(14 pins over 0.2 ns at slow on tree D, worst 0.809 ns). The builder
had hung them, alone or in pairs, straight on a branch net up to 700 um
away. Trial E gives each such pin a buf_8 beside it, shared with the
net's pins within 60 um. It placed 58 buffers for 59 pins over 0.15 ns
at slow, after which no clock pin exceeds 0.149 ns on placement
parasitics. Setup and hold after the tree were unchanged (-0.132 ns at
slow, +0.078 ns at fast).

Global routes
=============

Three global routes were compared. Trial 1 repairs on run r10's tree,
trial D on tree D. The clock layer trial routes tree D with its clock
nets on Metal2 to Metal5 or on Metal4 and Metal5 only, without repair.

::

    [INFO RSZ-0046] Found 1651 endpoints with hold violations.
        0 |   0 |   0 |  0 |  +0.0% |  -0.762 | -250.815 | g_lane[0].u_lane.cut_row[4]$_DFFE_PP_/D
    final |   1 | 205 |  0 |  +1.0% |   0.080 |    0.000 | g_lane[1].u_lane.p1_chain_data[9]$_DFF_P_/SCD

The hold misses come from the clock nets. A lane clock gate's feed ran
0.35 ns and a fit unit's leaf net 0.54 ns at the fast corner on its
global route, so paths into a fit unit that met hold after the tree
missed by up to 0.53 ns. Clock nets on Metal4 and Metal5 alone cut the
hold total to 39.5 ns from 105.6 ns but lost 0.75 ns of setup, so they
were not taken. Hold repair on the routes' parasitics, with the scan
enable free, mended every endpoint with 205 delay cells in about 13
minutes. It was taken out of the flow while the trial still ran, and
put back once the trial ended.

The following table gives the timing on the global routes.

========================== ======== ======== ======== ======== ========
Figure at global route     r10      Trial 1  Tree D   Tree D,  Trial D
                                                      clock on
                                                      M4, M5
========================== ======== ======== ======== ======== ========
Repair                     none     all      none     none     all
Setup WNS, slow (ns)       -1.462   -1.124   -1.164   -1.910   -0.253
Setup TNS, slow (ns)       -7.54    -2.83    -7.31    -15.62   -0.28
Hold WNS, fast (ns)        -0.412   -0.047   -0.535   -0.385   -0.016
Hold TNS, fast (ns)        -44.2    -0.05    -105.6   -39.5    -0.02
Slew and capacitance fixed none     101      none     none     128
========================== ======== ======== ======== ======== ========

The flow of commit bb6c1ba takes tree E and trial D's repair. Its first
full run is r13. Nothing in this record was extracted or signed off.
