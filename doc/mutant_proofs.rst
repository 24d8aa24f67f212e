=====================================
Longbill-TF survivor mutant proofs
=====================================

1. Survivors
============

The sign-off mutation check leaves mutants that no bench run catches
and that its own proof does not decide within its time limit. Each one
listed here is proved to change no output of ``longbill_tf``, by formal
runs that ``make mutant-proofs`` rebuilds from ``rtl/``. A mutant
carries its number in the sign-off report, but it is identified by its
mutated text, because the numbers move whenever the RTL changes.

The mutations are listed below as the sign-off report gives them on the
RTL with the bank clock gates.

============ ============================ ============================================
Mutant       Place                        Change
============ ============================ ============================================
16           ``longbill_tf.sv``, line 511 bit 1 of the A input of the last
                                          ``count_inc[11]`` adder (lane 2) stuck at 0
103          ``link_rx.sv``, line 141     ``hit_joined`` stuck at 1 as the load
                                          enable of link 1's ``hit_data``
predict_time ``search_lane.sv``, line 217 ``stage_valid[2]`` stuck at 1 as the load
                                          enable of lane 2's ``predict_time``
============ ============================ ============================================

Mutant 16 survives in revision A, while revision B's check proves it
itself. Mutant 103 survives in both revisions. The ``predict_time``
mutant was mutant 110 on the RTL of release 1.0.1 and is no longer
drawn, and its proof is kept for a draw that contains it again. The
enable-at-1 mutants of the redundant bank clock gates are covered in
section 7.

2. Method
=========

``tests/mutants/mutate.py`` writes a copy of the mutated RTL file with
the module renamed ``NAME_mutant``. Each edit is given as text and must
match the original exactly once, so a changed RTL file stops the build
of the mutant instead of proving something else.

A miter of the whole block, twice 13,230 flip-flops with twelve macros,
was not attempted. Each mutant is closed instead by a miter of the
smallest module pair that contains it, together with invariants proved
on the whole original design where the miter needs one. Every run is
made by SBY with ``abc pdr``, except the combinational check of mutant
16, which uses ``smtbmc z3``, and the gate runs of section 7. The following conventions hold in every
run.

* All inputs, resets and scan controls are free. Registers start at
  zero in both copies, as in the sign-off's own proof.
* A macro is cut out with ``expose -evert``. Its input pins become
  outputs that the miter compares, and its output pins become inputs
  that both copies share. Two copies that drive a macro alike therefore
  read the same data.
* The clock gates use a formal model of ``sg13g2_slgcp_1`` written from
  its Liberty function (``latch_posedge_precontrol``), and the gated
  clocks are modelled with SBY's ``multiclock on``.
* The RTL's own assertions are removed. The one that a miter relies on
  is assumed there and proved on the whole design.

3. Proofs
=========

The runs of ``make mutant-proofs`` are listed below.

================= ================================ ================================== =============================
Run               Design                           Assumption                         Property
================= ================================ ================================== =============================
count_16          ``count_inc`` process, original  at most one ``candidate`` bit set  the 16 increments are equal
                  and mutant, cut out of the top
top_invariants    whole original design, with cut  none                               at most one ``candidate`` bit
                  points at the issuer's                                              set; no lane's ``seed_valid``
                  ``pending``, each lane's                                            within three edges of its
                  ``found`` and each fit unit's                                       last one
                  ``chi_pass``
link_103          ``link_rx`` and the plane 1      none                               every output equal, the write
                  ``inner_binner``, original and                                      bus address, data and odd bit
                  mutant                                                              while ``wr_valid`` is set
lane_103          two original ``search_lane``     the mutant copy's plane 1 write    every output and macro pin
                  copies                           bus equals the original's while    equal, the plane 1 chain and
                                                   ``p1_wr_valid`` is set             the macros' ``A_ADDR`` and
                                                                                      ``A_DIN`` while their valid
                                                                                      or ``A_MEN`` is set
lane_predict_time ``search_lane``, original and    no ``seed_valid`` within three     every output and macro pin
                  mutant                           edges of the last one              equal
================= ================================ ================================== =============================

The cut points of ``top_invariants`` replace a signal by a free input,
so the properties are proved for more behaviour than the design has.
The issuer's ``pending`` is cut rather than ``take``, because ``take``
carries the window gating on which the seed spacing depends.

4. Mutant 16
============

The mutated adder differs from the original only when ``candidate[0]``
and ``candidate[1]`` are set in the same cycle, and ``count_16`` shows
that the increments are equal whenever at most one candidate is set.
``top_invariants`` proves that the original design never sets two. The
two designs therefore have equal state in every cycle, and the mutant
changes no output.

5. Mutant 103
=============

In the top, link 1's ``hit_data`` drives only the plane 1 binner, whose
write bus passes through the three lanes' chain registers (lane 0 from
the binner, lanes 1 and 2 from the lane before, lane 2's chain output
unused). This connection was read in ``longbill_tf.sv`` and is not
proved. ``link_103`` shows that the mutant changes the binner's write
address, data and odd bit only while ``wr_valid`` is low. ``lane_103``
shows that a lane keeps that property from its bus input to its chain
output and to its macros, where ``A_ADDR`` and ``A_DIN`` may differ only
while ``A_MEN`` is low, and that nothing else in the lane changes. The
kit's behavioural model of the macro
(``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal``) writes only when
``A_MEN`` and ``A_WEN`` are both high, with BIST off, so the stored words
are the same in both designs.

6. Mutant predict_time
======================

The mutant reloads ``predict_time`` from ``head_time`` at every gated
clock edge. A seed's ``head_time`` stands from its capture until the
next seed's, and ``predict_time`` is read only in the two cycles after
the slot reads, so the extra loads copy the same value while the seed
uses it. ``lane_predict_time`` proves this under the lane's seed-spacing rule,
and ``top_invariants`` proves that rule on the whole design. Without the
assumption the same miter gives a counterexample (``lane_predict_time_free``),
so the rule is needed.

7. Bank clock gates held open
=============================

The gates of the 16 arbiter entries, the six occupancy banks and the
pass matrix write bank only save power. Each of their registers keeps
its value through its own next-state logic when the gate would be shut
(the ``table_load`` selection, the occupancy OR masked by the clear and
``write_next``), so a mutant that holds one of these enables at 1 changes
no output. ``make mutant-proofs`` holds every enable of a group at 1 and
compares the unit, register by register, with the same unit of release
1.0.1 (commit 028f9e6), which has no bank gates.

The three runs are listed below.

================= ================= =====================================
Run               Unit              Enables held at 1
================= ================= =====================================
arbiter_open      ``track_arbiter`` ``entry_enable`` of all 16 entries
occupancy_open    ``inner_binner``  the three ``u_bank_gate`` enables
write_open        ``seed_issuer``   the ``u_write_gate`` enable
================= ================= =====================================

Each gate clocks only its own bank, and every register of both copies
is compared, so a run also covers any one enable of its group held at 1
alone. The runs use ``tests/equiv/gating_equiv.py``, which is the
harness of ``make gating-equiv`` (section 8).

8. Gated units against the release
==================================

``make gating-equiv`` compares each unit that took bank gates
(``outer_binner``, ``inner_binner``, ``seed_issuer``, ``track_arbiter``,
``track_output``) with the same file of commit 028f9e6, renamed. Both
copies share every input and start from zero, ``scan_en`` is held low on
the gated copy, and every output and every register of the same name
must be equal in every cycle. The clock toggles at every step of the
formal model, so that the latch of the gate model sees each low phase.
Yosys builds the model as SBY does with ``multiclock on``, and ABC's
``dprove`` decides it, since it pairs the registers of the two copies by
induction before its own proof. ``abc pdr`` alone and ``smtbmc z3``
induction of depth 4 gave no verdict on ``track_output`` and
``inner_binner`` within several minutes. A verdict other than
equivalent, or a time-out, fails the run.

``make gating-equiv-bad`` changes one enable in each unit, and each
run must end with a counterexample.

============ ================= ==========================================
Run          Unit              Wrong enable
============ ================= ==========================================
outer_entry  ``outer_binner``  entry k's gate opens at count 15 - k
bank_clear   ``inner_binner``  bank gates without the clear
first_pair   ``seed_issuer``   write gate without ``first_pair_pass``
close_entry  ``track_arbiter`` entry gates without ``ev_close``
send_close   ``track_output``  send gate without ``closed_valid``
============ ================= ==========================================

9. Bad-input tests
==================

``make mutant-proofs-bad`` must see five failures:

* ``count_16_free``, the increments without the one-candidate
  assumption, gives a counterexample.
* ``lane_predict_time_free``, the ``predict_time`` mutant without the
  seed-spacing assumption, gives a counterexample.
* ``lane_late_time``, a non-survivor that loads ``predict_time`` at
  ``stage_valid[5]``, gives a counterexample on a chosen inner-plane hit
  (``fit_hit1`` or ``fit_hit2``).
* ``read_open``, the outer binner's read gate held open, gives a
  counterexample, because both read banks then load in every cycle.
* A mutant whose RTL file is missing is not built.

10. Limits
==========

* The runs start from zero in both copies, not from any equal state, as
  the sign-off's proof does.
* The runs of sections 7 and 8 compare units, not the whole block, and
  hold ``scan_en`` low.
* The top-level connections of section 5 and the macro's behaviour are
  taken from the RTL and the kit's model, not proved.
* The clock gate model follows the Liberty function, not the kit's
  Verilog cell.
* Each lane is proved once as a module. The three lanes differ only in
  their ``LANE`` parameter, which the RTL uses in comments alone.
