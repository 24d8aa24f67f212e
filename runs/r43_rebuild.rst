=================================================================
Run r43: second build of release 1.2
=================================================================

Run r43 is one ``make signoff`` from an empty build folder in a clean
checkout of commit 74008e5, whose flow, RTL, ECO and sign-off
configurations are those of release commit 04edc79. The commits in
between change only run records, documents and ``signoff/pending``,
which is empty in both. Four threads, twelve for detailed routing,
seven cores for each sign-off run. A local CI run shared the machine
for the first 12 minutes, and ``make mutant-proofs``, ``make
gating-equiv`` and ``make net-compare`` on run r42's files for the
first 25.

1. Build and comparison
=======================

The flow ran from 15:08 to 16:15 UTC and revision B's ECO from 16:15 to
16:28 UTC. ``make compare-builds COMPARE_WITH=runs/r42_digests`` then
found every stage output of both revisions equal, byte for byte but
for the SPEF's date line, to release run r42's::

    compare_builds: PASS, 35 same, 0 differ, 0 missing
    compare_builds: PASS, 17 same, 0 differ, 0 missing

The stage times below are those of a build with little beside it.

============================== ========== =========
Stage                          Time (s)   Peak (MB)
============================== ========== =========
Synthesis                      42         316
Placement, repair              247, 79    1,359, 915
Clock tree                     236        1,207
Global route and repair        871        2,468
Detailed route                 1,344      7,350
Repair on the extracted layout 967        9,919
Final, GDS                     9, 14      916, 836
Revision B's ECO               462        6,515
============================== ========== =========

2. Sign-off
===========

Revision A's sign-off run ran from 16:15 to 17:29 UTC and revision
B's from 17:29 to 18:36 UTC. They ended::

    SIGNOFF PASS longbill_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS longbill_tf_revb: 31 passed; not applicable: rebuilt, levels, record

``signoff run --record`` wrote ``runs/signoff.csv`` equal to run r42's
byte for byte, so every figure of the README's table is also this
run's: setup +0.173 ns at slow and hold +0.017 ns at fast in both
revisions, 87.1 mW, 1.812 mm2. The mutant draws gave the same results
as in run r42, 29 of 30 with survivor 16 for revision A and 30 of 30
for revision B. Every own check of both revisions and every bad-input
test passed, ``make clock-skew`` at both corners among them, and the
whole ``make signoff`` took 3 h 33 min and ended::

    signoff: every step passed

3. Not run
==========

``make mutant-proofs`` and ``make gating-equiv`` read only the RTL and
were run on commit 74008e5 (run record r42, section 5). ``make
net-compare`` was not run on this build, whose routed databases equal
run r42's.
