==========================================
Run r16: revision B function in simulation
==========================================

Run r16 checks revision B's function on the RTL, with no layout. The
specification gives revision B's close-pair rule in section 8.3 and its
bin overflow flags in section 9.5. ``eco/rtl_revb.patch`` changes four
files of revision A's RTL: the share term of the arbiter's compare
stage, the two flags in the ring's core side, two more bits in each of
the cut and snapshot holding registers and in the ring's image, and the
revision field. ``make revb-sources`` applies it to a copy in
``build/longbill_tf/revb/`` and writes the design description there,
which ``signoff/longbill_tf_revb.toml`` reads. The runs below are on
commit 1edff11, apart from the draw of revision A with seed 2, which
ran on commit 13d1d08 with the same revision A files.

The testbench is unchanged. The model takes ``--revision B``, and
``make revb-cases`` writes the eleven cases of revision A again with
revision B's results, from the same stimulus, and one directed case,
``revision_b``. Revision A's cases written by the model after the change
are equal to the committed ones, byte for byte.

Directed case
=============

The ``revision_b`` case runs 41,872 cycles with 13 ring reads. Each
arbiter frame is checked by the generator against both revisions: a
frame meant to show a close pair must be decided otherwise by revision
A, and a frame meant to compete must be decided alike and drop or
replace a track. The frames are:

* a close pair on plane 1 and one on plane 2, both kept, each once with
  the second track in the table and once one cycle behind the first,
* one shared plane 0 hit, both inner hits shared, and a plane 0 and a
  plane 1 hit shared, each of which still competes,
* a close pair of one track that shares its plane 3 hit with an older
  track, which it loses to (equal chi-square) or replaces,
* eight close pairs that fill the table, and a last candidate that
  competes with both tracks of one pair and wins or loses.

The flag part sets each flag by a drop, reads it three frames later,
clears each by its own bit, and then times two updates so that one
plane drops in the cycle of the copy load and the other one cycle
earlier. The first read after each of these expects the same-cycle
plane set and the other clear. Both flags are then set before a core
reset alone, which reads them clear, and before a ring reset alone,
whose first capture reads them clear and a later capture set. Every read checks the revision field.

The case ends with three frames, one for each occupancy bank, that send
three passes over all 128 bins of both inner planes, 128 edges apart.
Each third hit is dropped, so each occupancy bit of the inner binners
decides one count of ``bin_overflow_p1`` or ``bin_overflow_p2``. Two
ring writes then open the fine row cut to 255, first with the
chi-square cut at 4095 and then at 1000, each for two frames of twelve
seeds. In the bin of each predicted inner hit, slot 0 holds a word 256
to 258 away and slot 1 one 95 away, so every lane must choose slot 1
over a winner whose distance has its ninth bit set, and every fit
saturates. The first cut keeps all 24 tracks and the second rejects
all 24 fits. These parts were added for survivors 8, 27 and 94 of the
second draw below.

Results
=======

The table gives the sign-off checks that were run, each with its own
output folder under ``build/signoff/``.

================================= ============= ========================================
Check                             Folder        Result
================================= ============= ========================================
design, bench, revision B         revb_bench    12 of 12 runs pass, 32 s
design, bench, revision A         reva_bench    11 of 11 runs pass, 29 s
mutants, revision B               revb_mutants  29 of 30 and 18 of 20 caught, 474 s
coverage, revision B              revb_coverage 858 of 858 lines, 241 of 241 branches
faults of the patch, revision B   revb_faults   4 of 4 caught by the bench, 139 s
================================= ============= ========================================

The sustained workload gives the same figures on both revisions.

================================= ========== ==========
Figure                            Revision A Revision B
================================= ========== ==========
FIGURE frame_cycles               128        128
FIGURE seed_cycles                4          4
FIGURE latency_cycles             176        176
Tracks sent in the workload case  324        386
``tracks_lost`` in the workload   2,190      2,024
``tracks_replaced``               428        516
================================= ========== ==========

The track counts come from the model's summary of each case, which
the bench matches word for word. The workload's clusters give close
pairs, so revision B keeps 62 more tracks over its 40 frames.

The surviving mutants are 15, 101 and 110, the same three as revision
A's, which change no port (run record r10). The draw put no mutant in
the patched lines:

::

    PASS  mutants      2 of 2 items passed, 474 s
            note: survivor 15 (all): ... 'count_inc[11] + 3'(candidate[l])' stuck at 0
            note: survivor 101 (control): ... g_link[1].u_link.hit_joined stuck at 1
            note: survivor 110 (control): ... g_lane[2].u_lane.stage_valid[2] stuck at 1

The four faults (``tests/faults/revb_*.patch``) each change one line of
the RTL patch, so they stand in for mutants of the new logic. The
bench run that caught each is given below.

============================================ ================ ===============================
Fault                                        Caught by        First error
============================================ ================ ===============================
A clear wins over a drop in the same cycle   ``revision_b``   ring read 4, status 0xb31 for
                                                              0xb39
Entries keep revision A's share rule         ``workload``     cycle 456, track word
Loop-stage candidate keeps revision A's rule ``workload``     ring read 0, ``tracks_lost``
                                                              2,023 for 2,024
Clear bits swapped between the planes        ``ring_reset``   ring read 2, status 0xb39 for
                                                              0xbb9
============================================ ================ ===============================

Before the run, revision A's RTL and three variants of the patch (a
clear that wins, revision A's loop-stage rule, no flags) were simulated
on Verilator with the kit's SRAM model, by a scratch script that is not
in the repository. Revision A's RTL failed the ``revision_b``,
``workload``, ``overflow`` and ``sram_stress`` cases of revision B, and
the other two variants failed ``revision_b``. Revision A's loop-stage
rule passed the first ``revision_b`` case, which decided no close pair
in consecutive cycles, so the two consecutive frames were added to it.

A second draw (``--seed 2``) was run on both revisions to look for
mutants in the patched lines. It put none there either. Both revisions
passed the bars with the same six survivors, all in revision A's logic:
8 (``hit_choice`` key bit 10), 11 (``snap_req`` inverted), 26
(``size_col[7]`` of lane 2), 27 (one occupancy bit of plane 1), 94 and
97 (the fit unit's chi-square limit registers). The parts of the
revision B case added for them catch 8, 27 and 94. In the same scratch
simulations, a plane 1 occupancy bit held at 0 failed the case on both
overflow counters (384 for 385), and a ninth distance bit held at 0 in
lane 1 and a chi-square cut held open each failed it on track words.

Three survivors are left, each taken to change no port under the
specification's schedule. This was reasoned from the RTL, not proved.
Survivor 26 needs a column residual of 128 or more, which a window of
two bins never gives. Survivor 97 reloads the chi-square limit in the
idle cycles of the fit unit, from the seed's own frame, and the lane
sets change only at edge 4 of a marker, long before or after any seed
of the same parity. Survivor 11 inverts ``snap_req`` in its own
next-state logic, read here as a request that toggles while it waits,
so the ring copies a newer snapshot, which the specification allows.
Only a crossing of an unsettled holding register could show it, and RTL
simulation does not model that. Revision A's
cases were left unchanged, so its bench still lets all six through.

The table gives the three draws, each from its own output folder.

============== ================== ======== ========
Draw           Folder             All      Control
============== ================== ======== ========
Default, B     revb_mutants       29 of 30 18 of 20
Seed 2, B      revb_mutants_seed2 28 of 30 19 of 20
Seed 2, A      reva_mutants_seed2 26 of 30 18 of 20
============== ================== ======== ========

Not checked
===========

Gate simulation, equivalence, crossings and every layout check need
revision B's netlist and layout, which the ECO stage will write. The
``[files]`` and ``[frozen]`` entries of the revision B configuration are
placeholders for it. The lock check found no lock folder from this
working copy and judged nothing. The flag crossings are the existing
handshakes, so they were checked here by simulation only.
