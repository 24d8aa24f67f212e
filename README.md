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

The picture is revision A's routed design from release run r42
(commit 04edc79), with its filler cells: the twelve macros in three
lane bands, the outer rows on the core's north and south edges, the
gaps between the macros free of cells, the front end in the west
strip, and the fit units, arbiter and output buffer in the east strip.
`doc/layout_units.png` shows run r21's placement coloured by unit.

**Status: release 1.2 (commit 04edc79, release run r42) is signed off. In one `make signoff` from an empty build folder, revision A gave SIGNOFF PASS with 29 checks passed and revision B with 31, and every own check and bad-input test of both revisions passed. `signoff/pending` is empty. The commits after 04edc79 change only run records and documents, so the current commit builds the same layout, and the tables below give its figures.**

Hold at the fast corner has the least margin of any sign-off figure,
+0.017 ns in both revisions. The worst path runs from the outer read
bank (`u_outer.read_hits3`) to a seed register of the seed issuer's
lane 0, whose gated clock arrives 0.89 ns later, and one delay cell
holds it (run record r42, section 5).

Revision B makes the close-pair rule and the two sticky overflow flags
from revision A's spare cells by the metal-only ECO `eco/revb_eco.tcl`
on revision A's final database: 38 spares for the function, farthest
31.9 um from its site, and 44 inverting spares as relays on every new
connection and every branch of a rerouted net longer than 150 um,
since the ECO may add no diode (run r38, section 5), and ahead of the
scan successor of each flag register that it moves onto another clock
leaf, for hold (run r39, section 7). The layers below
Metal1 equal revision A's. Three lanes are used, although the plan's
sizing rule (the lane count nearest 33,000 cells) would pick two; the
specification's size table gives the counts and the reason.

## Releases

Each release is one commit and one release run, a `make signoff` from
an empty build folder in a clean checkout of that commit. Every
release stays buildable from its commit.

| Release | Commit | Release run | Revision A | Revision B | Open at release |
|---|---|---|---|---|---|
| 1.0 | 6f83af2, whose flow and ECO scripts are those of fd68247, on which the release run ended | r33 | SIGNOFF FAIL, 28 passed, `parasitics` failed | SIGNOFF FAIL, 30 passed, `parasitics` failed | `parasitics` of both revisions under a pending row starting 'tool:': two spare tie-low nets, joined in metal and LVS clean, were split into two trees by the extraction's wire ordering. Closed in runs r34 and r35, where every spare input got a tie cell of its own, so that every tie net has two pins |
| 1.0.1 | 028f9e6, whose flow, ECO and sign-off scripts are those of 9dec0e8; the record, documents and digest lists landed in later commits, and commit 026ca12 changes synthesis after the release | r38 (run r37 of 9dec0e8 passed revision A, and its machine was shut down during revision B's sign-off run) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 31 passed | a second build of 028f9e6 gave another synthesized netlist (four buffer names swapped by Yosys's `insbuf`), so a rebuild does not give r38's bytes from synthesis on; pending row `repeat_build` ('tool:'), fixed in synthesis after the release (026ca12) and shown by release run r40, whose every output equals a second build's |
| 1.1 | 4b0788e, whose flow is that of trial T10 of run r39 (9bc2d31) | r40 | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 31 passed | `make clock-skew` on both revisions (three lane 1 macros 0.607 to 0.648 ns ahead, one link pin register 0.258 ns from the mean), in `signoff/pending`, after five attempts at the taps (run records r39 and r40); closed in release 1.2. `make scan-shift` on revision B, whose netlist trace did not pass the ECO's relay pairs although every chain shifted, mended in the check by commit 52cbdf9. Run r41 rebuilt the release on another machine with every stage output equal to r40's digests, and signed revision B off again with a `[frozen]` table that excepts only the six reclocked spare flip-flops, by name, where r40's excepted all 641 |
| 1.2 | 04edc79; the record, documents and digest lists landed in later commits | r42 | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 31 passed | none. The release adds a buf_2 ahead of each macro clock buffer still early after the tap rounds on the global routes, chooses the port register taps again on the extracted layout, and keeps release 1.1's function, clock, outline and revision B ECO. Run r43 built commit 74008e5, whose flow is the release's, with every stage output of both revisions equal to r42's, and signed both off again |

## Targets and measured results

Every figure comes from release run r42 (run record r42), one
`make signoff` of commit 04edc79, unless another run is named.
Revision A was signed off in `build/signoff/full`, and revision B,
made by the ECO of the same commit on that database, in
`build/signoff/revb`. The block is flat, so sign-off has no timing
step across levels. Power and routed standard-cell area are the
project's own goals since release 1.1, which the sign-off
configurations of both revisions hold, and every other row is a
target of the specification.

| Target | Specification | Revision A | Revision B | Check |
|---|---|---|---|---|
| Core clock, global routes | 7.0 ns | WNS -0.110 ns, repaired after routing | as revision A | flow, `groute_timing.rpt` |
| Core clock, sign-off | 7.0 ns, 5% OCV, extracted | met: setup WNS +0.173 ns at slow, recovery +0.644 ns | met: setup WNS +0.173 ns at slow, recovery +0.650 ns | `slack` |
| Hold, sign-off | met at every corner | met: +0.017 ns at fast, +0.087 ns at slow, +0.126 ns at typical | met: +0.017 ns at fast, +0.087 ns at slow, +0.123 ns at typical | `slack` |
| Power, sustained workload | goal: 130 mW at most | met: 87.1 mW (clock network 30.6, sequential 34.2, combinational 12.2, macros 10.1) | met: 87.0 mW | `power`, `goals` |
| Routed standard-cell area | goal: 1.85 mm2 at most | met: 1.812 mm2 | met: 1.812 mm2 | `goals`, `make accounting` |
| Frame spacing | 128 cycles at most | 128 | 128 | FIGURE frame_cycles |
| Seed rate | 4 cycles a seed at most | 4 | 4 | FIGURE seed_cycles |
| Output latency | 176 cycles exactly | 176 | 176 | FIGURE latency_cycles |
| Size | about 33,000 cells planned, limit 1.5 x 66,000 | 71,467 logic cells, 13,224 flip-flops; `size` passes | 71,050 logic cells, 13,232 flip-flops in its synthesis; `size` passes | `size` |
| Utilization at the floorplan | 52% | 51.16% at the floorplan, 60.60% routed | 60.60% routed, no cell added | `make utilization` |
| Outline | 1.5 to 1 | core 2710.08 x 1806.84 um, die 2744.64 x 1829.52 um (1.5002 to 1) | unchanged (`frozen`) | `make check` |
| Line and branch coverage | 90% each | 100% (858 of 858) and 100% (238 of 238) | 100% (865 of 865) and 100% (240 of 240) | `coverage` |
| Mutants | 85% and 70% | met: 96.7% (29 of 30) and 95% (19 of 20, one more proved equivalent by the check); survivor 16 changes no output by proof `count_16` of `make mutant-proofs`, run on commit 74008e5, whose RTL is that of 04edc79 (run record r42, section 5) | 100% (30 of 30, one more proved equivalent by the check) and 95% (19 of 20, one more proved equivalent) | `mutants` |
| Arbiter reserve for revision B | 0.5 ns after routing | met: decision stage 0.811 ns, compare stage 2.528 ns | met: decision stage 0.833 ns, compare stage 1.706 ns | `make arbiter-reserve` |
| Spares | 3% of the routed cell area, two gates and a flop within 40 um | met: 3.59% of routed cells, 49 of 49 places, 641 spare flops on clock leaves and chains | 49 of 49 places on its layout, 38 spares used for the function and 44 as relays | `make spares` |
| Scan shift, nine chains | every chain shifts | 9 of 9 chains, 13,865 flops | 9 of 9 chains, 13,865 flops | `make scan-shift` |
| Four-state reset | no control output unknown | none unknown on the synthesized and final netlists | none unknown on the synthesized and final netlists | `make reset-x` |
| Static IR drop | 3% per rail, of which the block takes 1% | 0.17% (1.99 mV) on VDD and 0.12% (1.42 mV) on VSS, with the TopMetal1 pins as ideal sources | 0.17% (1.99 mV) on VDD and 0.12% (1.42 mV) on VSS | `ir` |
| Routing, antennas | clean | router 0 violations; `routing` and `antenna` pass | ECO 0 router and 0 antenna violations; `routing` and `antenna` pass | `routing`, `antenna` |
| LVS | clean | met; the kit's SRAM as a black box | met; the kit's SRAM as a black box | `lvs` |
| DRC | clean | met: 862 KLayout rules, no marker | met: 862 KLayout rules, no marker | `drc` |
| Parasitics | every loaded net extracted | met: 104,929 loaded nets at every corner | met: 104,854 loaded nets at every corner | `parasitics` |
| Equivalence, gate simulation | final netlist equal to synthesis and RTL, bench passes on it | `equiv`, `rtl` and `gatesim` pass | `equiv`, `rtl` and `gatesim` pass; the four revision B faults are caught (`faults`) | `equiv`, `rtl`, `gatesim`, `faults` |
| Electrical limits | Liberty slew, capacitance, fanout | met: no miss at any corner | met: no miss at any corner | `electrical` |
| Clock tree | port registers within 0.5 ns of the mean, clock-pin slew 150 ps at typical | met: port registers within 0.191 ns, clock slew 105.7 ps | met: port registers within 0.191 ns, clock slew 105.7 ps | `clocks` |
| Port registers, own check | within 0.21 ns of the register mean | met: 0.192 ns at slow, 0.108 ns at fast | met: 0.192 ns at slow, 0.108 ns at fast | `make clock-skew` |
| Macro clock advance | 0.3 to 0.6 ns ahead of the registers at slow, ahead at fast | met: 0.353 to 0.554 ns at slow, 0.156 to 0.287 ns at fast | met: as revision A | `make clock-skew` |
| Metal-only change | no instance added, moved or resized; base layers equal | not applicable | met: `frozen` 0 changes, with only the six spare flip-flops that the ECO reclocks excepted by name; base-layer XOR no difference | `frozen`, `make frozen-except`, `make base-layer-xor` |
| Repeatable build | the same outputs from the same commit | met: all 35 stage outputs of run r43, a second build of the same flow from commit 74008e5, equal run r42's digests (`runs/r42_digests/`) byte for byte (run record r43) | met: all 17 outputs of run r43's revision B equal run r42's | `make compare-builds` |
| Global route against extraction | within about 20% on the worst nets | 18 of the 20 heaviest nets of the worst setup paths within 20%, extracted to global-route capacitance 0.87 to 1.22 (run record r42, section 5) | not measured | `make net-compare` |
| TopMetal2 | no block shape, TM2.bR | no shape on TopMetal2 | no shape on TopMetal2 | `make tm2` |
| CI time | about 20 minutes | 723 s locally on 5a0f094 with an empty HOME, beside a `make signoff` of four threads (14 passed, 0 failed); 802 s on the landing CI run of 74008e5 | | `.ci/run` |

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
| `make groute` | tracks, macro antenna diodes, global routing, the clock taps again on the routes (the macro taps measured and retapped up to three times, and a buf_2 ahead of a macro's clock buffer still more than 0.06 ns early), then slew, capacitance, setup and hold repair on the global routes, repeated behind the antenna diodes (a clock net that diodes take over the fanout limit is split by a copy of its buffer); `groute_clocks.rpt` gives every macro's clock advance |
| `make route` | filler cells and detailed routing with Via1 to Via4 cuts 0.23 um apart (`ROUTE_THREADS`, 12); the next stage starts only once `scripts/net_parts.py` finds no net that the wire ordering splits (`logs/route_parts.log`) |
| `make postroute` | extraction of both corners as the sign-off makes it, the port register taps chosen again on those parasitics in the first round (no macro buffer moves, and no tap moves onto or off a net that clocks a macro), slew, capacitance, setup and hold repair on those parasitics, legalisation of the new and resized cells, rerouting of the changed nets and antenna rounds; a second round only while misses are left (runs r17 and r28); the wire-order check again before `make final` (`logs/postroute_parts.log`) |
| `make final` | final database, netlist, DEF and GDS, from the repaired routed database |
| `make views` | abstract LEF, Liberty and SPEF for the slow, typical and fast corners (one session a corner), netlist, SDC for each mode; the GDS is `build/longbill_tf/final.gds` |
| `make signoff` | clean build, then two branches side by side: revision A's whole sign-off run on 7 cores (its figures go to `runs/signoff.csv`), every own check and its bad-input test; and revision B by the ECO, its sign-off run (`build/signoff/revb`) once revision A's has ended, since the two together outgrew 47 GB, and its checks. Each stage's time and peak memory go to `build/longbill_tf/logs/*.time`, the machine's memory in use to `build/signoff/memory.log` and each step's start and end to `build/signoff/steps.log`. The whole of it took 3 h 33 min in run r43, with a CI run beside it for its first 12 minutes: the flow 1 h 7 min, revision A's sign-off run 74 min and revision B's 67 min after it |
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
| `make revb-checks` | the own checks on revision B's files, with the base-layer XOR against revision A, the share cones and `make frozen-except` (the `except` list of revision B's `[frozen]` table against the spare flops whose clock net differs between the two netlists); `make revb-checks-bad` runs the bad-input tests of the XOR, the share cones, the except list and the revision field of the reset-X check |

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
