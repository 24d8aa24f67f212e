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

The picture is the routed design of run r28 (commit 4f8d809), with its
filler cells: the twelve macros in three lane bands, the outer rows on
the core's north and south edges, the gaps between the macros free of
cells, the front end in the west strip, and the fit units, arbiter and
output buffer in the east strip. `doc/layout_units.png` shows run r21's
placement coloured by unit.

**Status: not signed off.** Run r28 is one clean `make signoff` of
commit 4f8d809 (run record r28). It ended SIGNOFF FAIL on one real
miss, hold at the fast corner by 0.020 ns on seven scan inputs of lane
0's fit unit. Setup is met at slow (+0.159 ns), DRC and LVS are clean,
every net is extracted, and there is no slew, capacitance or fanout
miss. Two own checks miss: the clock advance of two of the twelve
macros (0.620 and 0.625 ns against the ceiling of 0.60 ns) and the
arbiter's decision-stage reserve for revision B (0.159 ns against 0.5
ns, behind hold delay cells). The repair stage on the routed layout,
run on a copy of r28's layout afterwards (run r31), met hold (+0.048
ns), setup (+0.212 ns) and the reserve (0.709 ns) under sign-off's
timing checks, and it is now in the chain to `make final`, but no whole
run has gone through it yet. `signoff/pending` lists each open item
with its figure. The macro advance has missed in three different
attempts and stays listed with its cause.

Revision B's function passes the bench as an RTL patch (run r16). Its
metal-only ECO makes both changes from revision A's spare cells on
r28's final database (run r29): the committed script was refused for
one antenna violation on a spare flop's clock pin, and the committed
script with the fix then routed with no violation and no antenna (run
r29c), with a zero-difference base-layer comparison against revision A
and sign-off's equivalence of its netlist with revision B's RTL. Part of
revision B's sign-off ran on it. Its `rtl` check failed on 88
registers in untouched units because the flag registers' spare flops
kept their own names, and it passes on the same database once their
output nets carry the RTL names, which the script now gives them (run
r32). Two fanout misses from the ECO's extra loads and the frozen
clock tree (six spare flops moved onto gated clocks, now excepted with
a reason) are open. The fanout misses are
mended in the script since, and its next run on r28's layout (r29d) was
refused for one antenna violation on the 800 um data wire of a spare
flop that stands far from its site, because revision A places only one
ring-clock spare at the clear bits. `make signoff` now builds and signs
off both revisions but has not yet run so. Three lanes are used, although
the plan's sizing rule (the lane count nearest 33,000 cells) would pick
two; the specification's size table gives the counts and the reason.

## Targets and measured results

Figures of run r28 come from commit 4f8d809 (`build/signoff/full` of
that run), those of run r31 from the repair stage of the same commit
on a copy of r28's routed layout. The block is flat, so sign-off has no
timing step across levels.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, global routes | 7.0 ns | WNS +0.003 ns (global-route parasitics with the fitted Metal5 capacitance) | 4f8d809, r28 |
| Core clock, sign-off | 7.0 ns, 5% OCV, extracted | met: setup WNS +0.159 ns at slow, recovery +2.062 ns; +0.212 ns after the repair stage | 4f8d809, r28 and r31, `slack` |
| Hold, sign-off | met at every corner | not met in r28: -0.020 ns at fast on 7 endpoints, +0.021 ns at slow, +0.017 ns at typical; met after the repair stage, +0.048 ns at fast | 4f8d809, r28 and r31, `slack` |
| Frame spacing | 128 cycles at most | 128 | 4f8d809, r28, FIGURE frame_cycles |
| Seed rate | 4 cycles a seed at most | 4 | 4f8d809, r28, FIGURE seed_cycles |
| Output latency | 176 cycles exactly | 176 | 4f8d809, r28, FIGURE latency_cycles |
| Size | about 33,000 cells planned, limit 1.5 x 66,000 | 73,528 logic cells, 13,224 flip-flops; `size` passes | 4f8d809, r28 |
| Utilization at the floorplan | 52% | 51.87% at the floorplan, 63.59% routed | 4f8d809, r28, `make utilization` |
| Outline | 1.5 to 1 | core 2710.08 x 1806.84 um, die 2744.64 x 1829.52 um (1.5002 to 1); `make check` | 4f8d809, r28 |
| Line and branch coverage | 90% each | 100% and 100%; `coverage` passes | 4f8d809, r28 |
| Mutants | 26 of 30 and 14 of 20 | 96.7% and 90%; `mutants` passes; survivors 15, 101 and 110 proved equivalent (`make mutant-proofs`) | 4f8d809, r28 |
| Arbiter reserve for revision B | 0.5 ns after routing | not met in r28: decision stage 0.159 ns, compare stage 2.600 ns; decision stage 0.709 ns after the repair stage | 4f8d809, r28 and r31, `make arbiter-reserve` |
| Spares | 3% of the routed cell area, two gates and a flop within 40 um | 3.63% of routed cells, 49 of 49 places, 612 spare flops on clock leaves and chains | 4f8d809, r28, `make spares` |
| Scan shift, nine chains | every chain shifts | 9 of 9 chains, 13,836 flops, on the final netlist | 4f8d809, r28, `make scan-shift` |
| Four-state reset | no control output unknown | none unknown on the synthesized and final netlists | 4f8d809, r28, `make reset-x` |
| Static IR drop | 3% per rail, of which the block takes 1% | 0.29% (3.5 mV) with the TopMetal1 pins as ideal sources; power 169 mW on the sustained workload | 4f8d809, r28, `ir`, `power` |
| Routing, antennas | clean | router 0 violations; `routing` and `antenna` pass | 4f8d809, r28 and r31 |
| LVS | clean | met; the kit's SRAM as a black box | 4f8d809, r28, `lvs` |
| DRC | clean | met: 862 KLayout rules, no marker; the GDS holds every database shape | 4f8d809, r28, `drc` |
| Parasitics | every loaded net extracted | met: no net in two parts | 4f8d809, r28 and r31, `parasitics` |
| Equivalence, gate simulation | final netlist equal to synthesis and RTL, bench passes on it | `equiv`, `rtl` and `gatesim` pass | 4f8d809, r28 |
| Electrical limits | Liberty slew, capacitance, fanout | met: no miss at any corner | 4f8d809, r28 and r31, `electrical` |
| Clock tree | port registers within 0.5 ns of the mean, clock-pin slew 150 ps at typical | met: `clocks` passes, clock slew 104 ps | 4f8d809, r28 and r31, `clocks` |
| Port registers, own check | within 0.21 ns of the register mean | met: within 0.110 ns at slow, 0.059 ns at fast | 4f8d809, r28, `make clock-skew` |
| Macro clock advance | 0.3 to 0.6 ns ahead of the registers at slow, ahead at fast | not met: 0.620 to 0.625 ns on lane 2's two odd macros, 0.320 to 0.597 ns on ten, at slow; met at fast | 4f8d809, r28, `make clock-skew` |
| Global route against extraction | within about 20% on the worst nets | 18 of the 20 heaviest nets of the worst setup paths, 0.73 to 1.23 | 0321d56, r21, `make net-compare` |
| TopMetal2 | no block shape, TM2.bR | no shape on TopMetal2 | 4f8d809, r28, `make tm2` |
| Revision B function | close pairs kept, bin overflow flags, revision 0xB | RTL patch passes the bench (12 of 12 runs, 128, 4 and 176 cycles on the sustained workload), mutants (survivors 15, 101, 110 as in revision A) and 4 of 4 faults of the patch | 1edff11, r16 |
| Revision B layout | metal-only, equivalent, signed off | both changes from 38 spares within 31.3 um of their sites on r28's final database, one spare flop's clock from a leaf 684 um away; routed with 0 violations and 0 antennas, base layers equal to revision A's, `equiv` and `gatesim` pass; `frozen` and `electrical` (2 fanout misses) fail; `rtl` fails as written and passes with the flag registers' RTL net names (13,322 of 13,325 registers), the rest of sign-off not run | 983a4c7, r29c and r32 |
| CI time | about 20 minutes | 1193 s on the last landing's CI run (00ddb2b), with the benches beside the flow | 00ddb2b |

## Building

The flow needs the machine's tools: Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in
`$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
Sign-off is the installed `signoff` command, which the project requires
and does not copy.

| Command | Result |
|---|---|
| `make synth` | `build/longbill_tf/synth.v` and the cell report by unit |
| `make place` | floorplan, power grid, scan, spares, placement and repair |
| `make timing` | placed timing of both modes at both corners |
| `make cts` | clock trees, early macro clocks, repair after the tree |
| `make groute` | tracks, macro antenna diodes, global routing, the clock taps again on the routes (the macro taps measured and retapped up to three times), then slew, capacitance, setup and hold repair on the global routes; `groute_clocks.rpt` gives every macro's clock advance |
| `make route` | filler cells and detailed routing with Via1 to Via4 cuts 0.23 um apart (`ROUTE_THREADS`, 12) |
| `make postroute` | extraction of both corners as the sign-off makes it, slew, capacitance, setup and hold repair on those parasitics, legalisation of the new and resized cells, rerouting of the changed nets and antenna rounds; a second round only while misses are left (runs r17 and r28) |
| `make final` | final database, netlist, DEF and GDS, from the repaired routed database |
| `make views` | abstract LEF, Liberty and SPEF for the slow, typical and fast corners (one session a corner), netlist, SDC for each mode; the GDS is `build/longbill_tf/final.gds` |
| `make signoff` | clean build, then two branches side by side on 7 cores each: revision A's whole sign-off run (its figures go to `runs/signoff.csv`), every own check and its bad-input test; and revision B by the ECO, its sign-off run (`build/signoff/revb`) and its checks |
| `make check` | floorplan, pin, macro, layer and scan targets |
| `make own-checks` | the project's checks beside sign-off: scan shift, reset X, spares, utilization, clock skew and macro advance, TopMetal2, arbiter reserve |
| `make mutant-proofs` | formal proofs that survivor mutants 15, 101 and 110 change no output (`doc/mutant_proofs.rst`); `make mutant-proofs-bad` is its bad-input test |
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
patch and of the revision B case checks. Both benches need no layout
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
