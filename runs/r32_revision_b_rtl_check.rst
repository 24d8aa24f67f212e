===========================================================
Run r32: revision B's rtl check and the flag register names
===========================================================

Revision B's partial sign-off of run r29c failed the ``rtl`` check,
which compares the ECO's final netlist with revision B's patched RTL.
The equivalence with revision B's resynthesized netlist (``equiv``)
passed on all 13,232 registers. The failure was in units that the patch
does not change::

    fail registers: 88 of 13218 registers' next states differ from the RTL:
        u_output.next, g_lane[0].u_lane.fit_id1[1], g_lane[0].u_lane.fit_id2[1],
        g_lane[0].u_lane.p1_chain_data[25], g_lane[0].u_lane.p1_chain_data[26] and 83 more
    note: 53 registers of the RTL have no partner: u_issuer.read_bank[1], ...
    note: 16 registers of the final netlist have no partner: u_output.next[0], ...

Run r32 traced it on r29c's files (r28's final database, r29c's
``final.odb``, ``final.v`` and ``synth.v``, and the patched RTL of
``make revb-sources``), linked into a build folder of its own. All
sign-off runs used ``signoff/longbill_tf_revb.toml`` with ``--only``
and four jobs or fewer.

1. Diagnosis
============

The ECO's netlist does what revision B's RTL does. The evidence is as
follows.

* A pin-by-pin comparison of r29c's ``final.v`` with r28's found 161
  changed pins on 75 instances, all spare cells, share-cone NOR2s of
  the arbiter and the three status chain registers. Only 45 registers
  have a changed instance in the logic ahead of any of their pins: the
  eight spare flops, the 34 ``loop_share`` and ``loop_block`` registers
  of the arbiter, and ``chain[99]``, ``chain[103]`` and ``chain[104]``.
  These are exactly the registers whose logic differs between the
  revisions when both RTL sources are read by the Yosys script that the
  check logs for its reading without optimisation
  (``read_slang-written/read.ys``), run again with its output moved.
* The cone of ``u_output.next`` in the ECO's netlist (153 cells, ending
  on 50 registers) is identical, instance by instance and net by net,
  to revision A's, and ``track_output.sv`` is not patched. The check's
  logged optimised reading of the RTL, run the same way, gives structurally identical cones for
  ``u_output.next`` and ``u_output.pending`` in both revisions. The same
  check proved these cones equal on revision A (run r28).
* Sign-off's gate simulation of revision B (``gatesim``, 242 s) passed
  24 of 24 items: all twelve bench runs, ``revision_b`` among them, on
  ``synth.v`` and on the ECO's netlist, from three random starts and
  from all ones.
* A second run of the ``rtl`` check on r29c's files gave the same
  figures and the same ``points.txt``.

The failing registers have one thing in common. Each RTL register that
the check left without a partner, apart from the ``read_bank`` bits,
is one that synthesis merged into another register or folded away, so
that the netlist has no register of its name: ``u_output.pending[0]``
(merged into ``u_output.next[0]``, since both load
``pending_next[0]``), lane 0's ``p1_wr_data[31:25]`` and
``p2_wr_data[31:25]``, and ``candidate_id[9]`` and ``candidate_id[33]``
of each lane. All other listed registers depend on one of these and
are reported as unmatched, apart from ``u_output.next``, which is
reported as differing. In revision A, 51 registers of the RTL have no
register of any of their names in the netlist, and the check paired
all of them but the 16 ``read_bank`` bits. Revision B has the same 51
and the eight flag registers, whose spare flops keep their own names
(``spare_68_sdfrbpq_1``, output net ``spare_68_sdfrbpq_1/Q``) and can
be paired by function only. With these eight in the netlist, the check
no longer paired the merged registers.

To confirm this, the eight output nets were renamed in a copy of
r29c's ``final.odb``, and nothing else was changed. The following table
gives the names.

======================= ==================================
Spare flop              Output net
======================= ==================================
``spare_68_sdfrbpq_1``  ``u_ring.cut_hold[64]``
``spare_67_sdfrbpq_1``  ``u_ring.cut_hold[65]``
``spare_32_sdfrbpq_1``  ``u_ring.u_core.overflow_flag[0]``
``spare_72_sdfrbpq_1``  ``u_ring.u_core.overflow_flag[1]``
``spare_70_sdfrbpq_1``  ``u_ring.snap_hold[257]``
``spare_529_sdfrbpq_1`` ``u_ring.snap_hold[258]``
``spare_65_sdfrbpq_1``  ``u_ring.u_chain.flag_image[0]``
``spare_66_sdfrbpq_1``  ``u_ring.u_chain.flag_image[1]``
======================= ==================================

On that copy the ``rtl`` check passed::

    PASS  rtl          7 of 7 items passed, 794 s
        note: not a full proof: 3 of 43673 compare points rest on 20000 random cycles
        (g_lane[0].u_fit.numerator[0], g_lane[1].u_fit.numerator[0], g_lane[2].u_fit.numerator[0])

2. Fix
======

``eco/revb_eco.tcl`` now gives each flag register's spare flop the
output net name of its RTL register, as synthesis names every other
register's output. A net of that name must not exist before the
change. A rename moves no wire, so the routing of the change is not
affected.

The script was run in its plan-only mode on r28's final database, with
and without the change, each writing its netlist. The two netlists
differ in exactly 26 pins, each of which is on the same net under its
new name, and both runs report 38 spares and 159 changed nets.
``make revb-plan-bad`` now also builds a copy of r28's final database
with a net named ``u_ring.cut_hold[64]`` and expects the mapping to
refuse it, and it passed with r29c's database as the changed one::

    revb_eco: FAIL net u_arbiter.match0[0] has 2 loads, expected one
    revb_eco: FAIL a net u_ring.cut_hold[64] exists before the change
    revb-plan-bad: the changed database and the taken net name were refused

The whole ECO with the change was not rerun. The committed script's
last run on r28, r29d, was refused for an antenna violation on a data
wire, which a net name does not affect.

3. Results
==========

The table compares the ``rtl`` check on r29c's database as written and
with the eight names.

=============================== ======================= ======================
Item                            r29c's ``final.odb``    with the eight names
=============================== ======================= ======================
Registers                       fail, 88 of 13,218      pass, 13,322 of 13,325
                                differ or unmatched     proved
RTL registers without a partner 53                      16 (``read_bank``)
Netlist registers without one   16 (``u_output.next``)  0
Undecided points                41                      3 (``numerator[0]``)
Random runs                     not run                 0 differences in 64
                                                        runs of 20,000 cycles
Time                            290 s                   794 s
=============================== ======================= ======================

The last column is the same result as revision A's in run r28, with
eight registers more.

4. Not checked and weaknesses
=============================

* The whole ECO with the change was not run, so no routed database of
  the committed script has passed ``rtl``. The passing figure is from
  r29c's database with the nets renamed by hand in the same way.
* On the renamed copy only ``rtl`` was run. ``frozen``, LVS and the
  other checks were not repeated, although a net name changes no shape
  or cell.
* How the check pairs registers was not examined. It reported
  ``u_output.next`` as differing, not as unpaired, and listed
  ``u_output.next[0]`` as without a partner in both designs, for a
  cone that it proves equal once the pairing succeeds. Its "differs"
  is therefore not on its own evidence of a functional difference.
  The check was not changed and no row was added for it to
  ``signoff/pending``.
* The check's optimised reading of the RTL builds lane 0's
  ``fit_hits``, ``best_distance`` and ``fit_id1`` cones differently in
  the two revisions, from the same source and with the same leaf
  registers. This did not matter here and was not followed up.
