# Longbill-TF

Longbill-TF is a four-plane track finder with shared-hit ambiguity
resolution, the core of the trigger ASIC for an electron-ion collider's
low-Q2 tagger. Hits from four pixel planes arrive on four valid/ready
links; outer-plane hits are paired into seeds, three search lanes follow
each seed through the two inner planes held in twelve two-port SRAMs, a
fit unit per lane computes a straight-line least-squares fit in both
views, and an arbiter keeps up to 16 tracks per frame that share no hit.
Each frame's tracks leave exactly 176 cycles after its end marker. The
block is one flat hard macro, `longbill_tf`, in IHP SG13G2 at 7.0 ns.

![Routed layout](doc/layout_routed.png)

The picture is revision A's routed design from the release run r38
(commit 028f9e6), with its filler cells: the twelve macros in three
lane bands, the outer rows on the core's north and south edges, the
gaps between the macros free of cells, the front end in the west
strip, and the fit units, arbiter and output buffer in the east strip.
`doc/layout_units.png` shows run r21's placement coloured by unit.

**Status: release 1.0.1 (commit 028f9e6) is signed off in both revisions (run r38, SIGNOFF PASS). The commits after it carry the work for release 1.1, which is not signed off:** clock gates on the register banks of the binners, seed issuer, arbiter and output buffer, a clock tree of buf_16 trunks and buf_4 leaves without dummy loads, shared tie cells, and fanout trees of buf_2 at placement. Trial T10 of run r39 built this flow (commit 9bc2d31) to a routed layout and signed off revision A: 27 checks passed, 87.1 mW on the sustained workload against 169.1 mW, 1.813 mm2 of routed cells against 2.021 mm2, setup +0.165 ns and hold +0.049 ns, and only `record` failed, since `runs/signoff.csv` still holds release 1.0.1's figures. A run of its own passed DRC and LVS on T10's GDS. Revision B was not built. `make clock-skew` failed: three of lane 1's macros run 0.607 to 0.648 ns ahead against 0.30 to 0.60 ns, and one link pin register 0.258 ns before the register mean against 0.21 ns. These items stand in `signoff/pending`.

Release 1.0.1 is described below.
Its release run r38 is one clean `make signoff` of commit 028f9e6 on a
machine with no other build or check running (run record r38). It
ended with `signoff: every step passed` after 4 h 36 min. Revision A
gave SIGNOFF PASS with all 29 of its checks passing: setup +0.295 ns at
slow and hold +0.050 ns at fast, extracted, in both modes; every loaded
net extracted; DRC and LVS clean. Revision B, made by the ECO of the
same commit on that database (38 spares, 301 nets changed, 0 router and
0 antenna violations), gave SIGNOFF PASS with all 31 of its checks
passing, `frozen` and the four revision B faults among them: setup
+0.295 ns and hold +0.011 ns. Every own check and bad-input test of
both revisions passed, `make spares` with 49 of 49 places and the
base-layer XOR with no difference. Release 1.0.1 changes no function
and no target. The clock tree stage takes the macros and port
registers in name order, since sorting them by their handles, which
are addresses, made two builds of one commit part there. Run r38, on a
new machine, gave every figure of the earlier run r37 of the same
scripts at every stage, and `runs/r38_digests/` holds the digest of
every stage's outputs for the next rebuild's byte comparison. A second
build of the same commit on r38's machine gave another synthesized
netlist, in which Yosys's `insbuf` had given four buffers of lane 0
each other's names, so its later stages differ from r38's in their
bytes. That item stays open in `signoff/pending` with a reason starting
'tool:' (run record r38, section 8), and synthesis now names those
buffers after the nets that they drive (commit 026ca12). A moved
spare cluster's flop keeps a clock leaf within the tree's longest, and
the two sign-off runs take turns inside `make signoff`.

Revision B makes the close-pair rule and the two sticky overflow flags
from revision A's spare cells by the metal-only ECO `eco/revb_eco.tcl`
on revision A's final database: 38 spares for the function, farthest
33.5 um from its site, and 42 inverting spares as relays on every new
connection and every branch of a rerouted net longer than 150 um,
since the ECO may add no diode (run r38, section 5). The layers below
Metal1 equal revision A's. Three lanes are used, although the plan's
sizing rule (the lane count nearest 33,000 cells) would pick two; the
specification's size table gives the counts and the reason.

## Releases

Each release is one commit and one release run, a `make signoff` from
an empty build folder in a clean checkout of that commit.

| Release | Commit | Release run | Revision A | Revision B | Open at release |
|---|---|---|---|---|---|
| 1.0 | 6f83af2, whose flow and ECO scripts are those of fd68247, on which the release run ended | r33 | SIGNOFF FAIL, 28 passed, `parasitics` failed | SIGNOFF FAIL, 30 passed, `parasitics` failed | `parasitics` of both revisions under a pending row starting 'tool:': two spare tie-low nets, joined in metal and LVS clean, were split into two trees by the extraction's wire ordering. Closed in runs r34 and r35, where every spare input got a tie cell of its own, so that every tie net has two pins |
| 1.0.1 | 028f9e6, whose flow, ECO and sign-off scripts are those of 9dec0e8; the record, documents and digest lists landed in later commits, and commit 026ca12 changes synthesis after the release | r38 (run r37 of 9dec0e8 passed revision A, and its machine was shut down during revision B's sign-off run) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 31 passed | a second build of 028f9e6 gave another synthesized netlist (four buffer names swapped by Yosys's `insbuf`), so a rebuild does not give r38's bytes from synthesis on; pending row `repeat_build` ('tool:'), fixed in synthesis after the release (026ca12) and to be shown by the next release run |

## Release 1.1 goals and trials

Release 1.1 keeps every target below and adds two goals, which the
sign-off configurations of both revisions hold. The figures come from
trials T3 (commit b2d8c89) and T10 (commit 9bc2d31, the flow of main)
of run r39, built beside other work and not release runs, with
revision A alone signed off.

| Goal or target | Limit | Release 1.0.1 (r38) | Trial T3 | Trial T10 | Check |
|---|---|---|---|---|---|
| Power, sustained workload | 130 mW at most | 169.1 mW | 89.2 mW | met: 87.1 mW (clock tree 30.5, flip-flops 30.3, macros 10.1) | `power`, `goals` |
| Routed standard-cell area | 1.85 mm2 at most | 2.021 mm2 | 1.863 mm2, not met | met: 1.813 mm2 | `goals`, `make accounting` |
| Setup and hold, sign-off | met at every corner | +0.295 / +0.050 ns | +0.016 / +0.007 ns | met: +0.165 ns at slow, +0.049 ns at fast | `slack` |
| Port registers | within 0.5 ns of the mean | 0.235 ns | 0.898 ns, not met (a scan chain's first register) | met: 0.268 ns | `clocks` |
| Port registers, own check | within 0.21 ns | 0.076 ns | 0.189 ns | not met: 0.258 ns | `make clock-skew` |
| Clock-pin slew | 150 ps at typical | 111 ps | 141 ps | met: 113 ps | `clocks` |
| Macro clock advance | 0.30 to 0.60 ns at slow | 0.395 to 0.573 ns | 0.308 to 0.605 ns, not met | not met: 0.346 to 0.648 ns | `make clock-skew` |
| Spares | 3%, two gates and a flop within 40 um | 3.52%, 49 of 49 | 3.58%, 47 of 47 | met: 3.59%, 49 of 49 | `make spares` |
| Utilization | 52% at the floorplan | 51.87% | 51.11%, 61.64% routed | 51.16%, 60.61% routed | `make utilization` |
| Mutants | 85% and 70% | 100% and 90% | 100% and 95% | met: 96.7% and 95% | `mutants` |
| DRC and LVS | clean | met | met, run apart once the GDS was streamed | met, in a run of their own | `drc`, `lvs` |
| Revision B | both revisions signed off | SIGNOFF PASS | not built | not built | `make signoff` |

## Targets and measured results

Every figure comes from the release run r38 (run record r38), one
`make signoff` of commit 028f9e6. Revision A was signed off in
`build/signoff/full`, and revision B, made by the ECO of the same
commit on that database, in `build/signoff/revb`. The block is flat,
so sign-off has no timing step across levels.

| Target | Specification | Revision A | Revision B | Check |
|---|---|---|---|---|
| Core clock, global routes | 7.0 ns | WNS +0.079 ns | as revision A | flow, `groute_timing.rpt` |
| Core clock, sign-off | 7.0 ns, 5% OCV, extracted | met: setup WNS +0.295 ns at slow, recovery +2.768 ns | met: setup WNS +0.295 ns at slow, recovery +2.768 ns | `slack` |
| Hold, sign-off | met at every corner | met: +0.050 ns at fast, +0.154 ns at slow, +0.113 ns at typical | met: +0.011 ns at fast, +0.154 ns at slow, +0.095 ns at typical | `slack` |
| Frame spacing | 128 cycles at most | 128 | 128 | FIGURE frame_cycles |
| Seed rate | 4 cycles a seed at most | 4 | 4 | FIGURE seed_cycles |
| Output latency | 176 cycles exactly | 176 | 176 | FIGURE latency_cycles |
| Size | about 33,000 cells planned, limit 1.5 x 66,000 | 73,528 logic cells, 13,224 flip-flops; `size` passes | 73,943 logic cells, 13,232 flip-flops in its synthesis; `size` passes | `size` |
| Utilization at the floorplan | 52% | 51.87% at the floorplan, 64.87% routed | 64.87% routed, no cell added | `make utilization` |
| Outline | 1.5 to 1 | core 2710.08 x 1806.84 um, die 2744.64 x 1829.52 um (1.5002 to 1) | unchanged (`frozen`) | `make check` |
| Line and branch coverage | 90% each | 100% and 100% | 100% and 100% | `coverage` |
| Mutants | 85% and 70% | 100% (30 of 30, mutant 15 proved equivalent by the check) and 90% (18 of 20); survivors 101 and 110 proved equivalent by `make mutant-proofs` | 96.7% (29 of 30) and 90% (18 of 20); survivors 15, 101 and 110 proved equivalent by `make mutant-proofs` | `mutants` |
| Arbiter reserve for revision B | 0.5 ns after routing | met: decision stage 1.559 ns, compare stage 2.649 ns | met: decision stage 1.558 ns, compare stage 2.379 ns | `make arbiter-reserve` |
| Spares | 3% of the routed cell area, two gates and a flop within 40 um | met: 3.52% of routed cells, 49 of 49 places, 700 spare flops on clock leaves and chains | 49 of 49 places on its layout, 38 spares used | `make spares` |
| Scan shift, nine chains | every chain shifts | 9 of 9 chains, 13,924 flops | 9 of 9 chains, 13,924 flops | `make scan-shift` |
| Four-state reset | no control output unknown | none unknown on the synthesized and final netlists | none unknown on the synthesized and final netlists | `make reset-x` |
| Static IR drop | 3% per rail, of which the block takes 1% | 0.17% (2.09 mV) on VDD and 0.16% (1.87 mV) on VSS, with the TopMetal1 pins as ideal sources; power 169.1 mW on the sustained workload | 0.18% (2.10 mV) on VDD and 0.16% (1.87 mV) on VSS; power 168.9 mW | `ir`, `power` |
| Routing, antennas | clean | router 0 violations; `routing` and `antenna` pass | ECO 0 router and 0 antenna violations; `routing` and `antenna` pass | `routing`, `antenna` |
| LVS | clean | met; the kit's SRAM as a black box | met; the kit's SRAM as a black box | `lvs` |
| DRC | clean | met: 862 KLayout rules, no marker | met: 862 KLayout rules, no marker | `drc` |
| Parasitics | every loaded net extracted | met: 111,934 loaded nets at every corner | met: 111,859 loaded nets at every corner | `parasitics` |
| Equivalence, gate simulation | final netlist equal to synthesis and RTL, bench passes on it | `equiv`, `rtl` and `gatesim` pass | `equiv`, `rtl` and `gatesim` pass; the four revision B faults are caught (`faults`) | `equiv`, `rtl`, `gatesim`, `faults` |
| Electrical limits | Liberty slew, capacitance, fanout | met: no miss at any corner | met: no miss at any corner | `electrical` |
| Clock tree | port registers within 0.5 ns of the mean, clock-pin slew 150 ps at typical | met: port registers within 0.235 ns, clock slew 111 ps | met: port registers within 0.235 ns, clock slew 111 ps | `clocks` |
| Port registers, own check | within 0.21 ns of the register mean | met: within 0.074 ns at fast, 0.076 ns at slow | met: within 0.074 ns at fast, 0.076 ns at slow | `make clock-skew` |
| Macro clock advance | 0.3 to 0.6 ns ahead of the registers at slow, ahead at fast | met: 0.395 to 0.573 ns at slow, 0.129 to 0.264 ns at fast | met: 0.395 to 0.573 ns at slow, 0.129 to 0.264 ns at fast | `make clock-skew` |
| Metal-only change | no instance added, moved or resized; base layers equal | not applicable | met: `frozen` 0 changes, base-layer XOR no difference | `frozen`, `make base-layer-xor` |
| Repeatable build | the same outputs from the same commit | not met: every stage gave the figures of run r37 (9dec0e8's scripts, another machine), but a second build of 028f9e6 gave another synthesized netlist, four buffer names of lane 0 swapped by Yosys's `insbuf`, and so other bytes at every later stage (pending row `repeat_build`, 'tool:'); synthesis names those buffers after their nets from commit 026ca12 on; digests in `runs/r38_digests/` | the ECO gave run r37's figures; digests in `runs/r38_digests/` | `make compare-builds` |
| Global route against extraction | within about 20% on the worst nets | 18 of the 20 heaviest nets of the worst setup paths, 0.73 to 1.23 (run r21, commit 0321d56) | not measured | `make net-compare` |
| TopMetal2 | no block shape, TM2.bR | no shape on TopMetal2 | no shape on TopMetal2 | `make tm2` |
| CI time | about 20 minutes | 1246 s locally on 026ca12 with an empty HOME, beside a build of the flow (14 passed, 0 failed); 1328 s on the landing CI run of e1b624b; 981 s locally on 5b61b78 (release 1.1's work) with an empty HOME, beside a detailed routing run (14 passed, 0 failed) | | `.ci/run` |

## Building

The flow needs the machine's tools: Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in
`$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
Sign-off is the installed `signoff` command, which the project requires
and does not copy.

| Command | Result |
|---|---|
| `make synth` | `build/longbill_tf/synth.v` and the cell report by unit |
| `make place` | floorplan, power grid, scan, spares, placement and repair, with the logic's and the macros' tie cells shared along the rows (`ties.rpt` lists every shared net) |
| `make timing` | placed timing of both modes at both corners |
| `make cts` | clock trees, early macro clocks, repair after the tree |
| `make groute` | tracks, macro antenna diodes, global routing, the clock taps again on the routes (the macro taps measured and retapped up to three times), then slew, capacitance, setup and hold repair on the global routes, repeated behind the antenna diodes (a clock net that diodes take over the fanout limit is split by a copy of its buffer); `groute_clocks.rpt` gives every macro's clock advance |
| `make route` | filler cells and detailed routing with Via1 to Via4 cuts 0.23 um apart (`ROUTE_THREADS`, 12); the next stage starts only once `scripts/net_parts.py` finds no net that the wire ordering splits (`logs/route_parts.log`) |
| `make postroute` | extraction of both corners as the sign-off makes it, slew, capacitance, setup and hold repair on those parasitics, legalisation of the new and resized cells, rerouting of the changed nets and antenna rounds; a second round only while misses are left (runs r17 and r28); the wire-order check again before `make final` (`logs/postroute_parts.log`) |
| `make final` | final database, netlist, DEF and GDS, from the repaired routed database |
| `make views` | abstract LEF, Liberty and SPEF for the slow, typical and fast corners (one session a corner), netlist, SDC for each mode; the GDS is `build/longbill_tf/final.gds` |
| `make signoff` | clean build, then two branches side by side: revision A's whole sign-off run on 7 cores (its figures go to `runs/signoff.csv`), every own check and its bad-input test; and revision B by the ECO, its sign-off run (`build/signoff/revb`) once revision A's has ended, since the two together outgrew 47 GB, and its checks. Each stage's time and peak memory go to `build/longbill_tf/logs/*.time`, the machine's memory in use to `build/signoff/memory.log` and each step's start and end to `build/signoff/steps.log`. The whole of it took 4 h 36 min in run r38: the flow 1 h 36 min, revision A's sign-off run 1 h 21 min and revision B's 1 h 29 min after it |
| `make compare-builds COMPARE_WITH=DIR` | every stage's outputs of `build/` against another build folder of the same commit, or against the digest lists that `make build-digests` wrote of one, byte for byte but for the SPEF's date line, revision B's too; fails on any difference, missing file or unread digest line (`make compare-builds-bad` is its bad-input test) |
| `make build-digests DIGESTS_DIR=DIR` | SHA-256 digest lists of every stage's outputs of both revisions, which stand in for a build folder that is gone |
| `make spare-references` | each spare place's reference cell at global routing against the final layout |
| `make accounting` | cell count and area by class at each stage, and sign-off's power table by clock tree level, flip-flops by unit (gated or free-running), macros, logic and spares (`make accounting-bad` is its bad-input test) |
| `make check` | floorplan, pin, macro, layer and scan targets |
| `make own-checks` | the project's checks beside sign-off: scan shift, reset X, spares, utilization, clock skew and macro advance, TopMetal2, arbiter reserve, wire order (`make net-parts`) |
| `make mutant-proofs` | formal proofs that survivor mutants 16 and 103 and the predict_time mutant (110 on release 1.0.1's RTL) change no output (`doc/mutant_proofs.rst`); `make mutant-proofs-bad` is its bad-input test |
| `make gating-equiv` | each unit with bank clock gates (outer and inner binners, seed issuer, arbiter, output buffer) against its file in release 1.0.1, every output and register equal with `scan_en` low (survivor mutant proofs, section 8); `make gating-equiv-bad` is its bad-input test |
| `make base-layer-xor REVB_GDS=FILE` | XOR of `build/longbill_tf/final.gds` (or `REVA_GDS`) against revision B on every layer outside the Metal1 to TopMetal2 stack |
| `make net-parts` | signal nets that the wire ordering before extraction splits into several trees, described shape by shape |
| `make net-compare` | global routes against detailed routes and the sign-off's extraction on the nets of the worst setup paths (run record r18) |
| `make place FENCES=1` | placement with a fence for each unit (run r19); off by default |
| `make revb-eco`, `make revb-cones` | the trial metal-only ECO of the close-pair rule on a routed database, and the check that every changed share cone has revision B's function (run r22) |
| `make -j2 ci` | the test command (below) |
| `make revb-sources` | revision B: `eco/rtl_revb.patch` applied to a copy of `rtl/` and its design description, in `build/longbill_tf/revb/` |
| `make revb-bench`, `make revb-mutants` | sign-off's bench, or mutants, on revision B (`signoff/longbill_tf_revb.toml`) |
| `make revb-cases` | revision B's bench cases, `tests/cases/revb/`, from the model with `--revision B` |
| `make revb` | revision B's layout in `build/longbill_tf_revb/`: its synthesis (the reference for equivalence), the ECO on `build/longbill_tf/final.odb`, the netlist, GDS and the same views as `make views` |
| `make revb-checks` | the own checks on revision B's files, with the base-layer XOR against revision A and the share cones; `make revb-checks-bad` runs the bad-input tests of the XOR, the share cones and the revision field of the reset-X check |

Each stage reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder.

## Test command

    make -j2 ci

This runs `signoff run signoff/longbill_tf.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the placed-design
gate (`flow/check_place.tcl`: SDC names, unconstrained endpoints,
macros, supplies) and its bad-input test, the floorplan check and its
bad-input test, the placed timing report and `signoff run --early` on
the placed database. It also applies the revision B patch and runs
revision B's bench (`make revb-bench`), with the bad-input tests of the
patch and of the revision B case checks, and the bad-input tests of
the build comparison and of the accounting. Both benches need no layout
and run beside the flow. `.ci/run` calls the same targets one by one,
with the two benches in the background.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated bench inputs and expected outputs, revision B's in `revb/` |
| `eco/` | revision B's RTL patch and the scripts that apply it |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
