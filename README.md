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

The picture is the routed design of run r13 (commit bb6c1ba), with its
filler cells: the twelve macros in three lane bands, the gaps between
them free of cells, the front end in the west strip, the fit units,
arbiter and output buffer in the east strip. The placed design of run
r09 is in `doc/layout_placed.png`.

**Status: not signed off.** Run r13 is the first whole sign-off run,
made by `make signoff` on a clean checkout: every stage from synthesis
to GDS and views, the sign-off command and the project's own checks.
The design routes with no violation, and the global routes met timing
(setup -0.022 ns, hold met at both corners), but the extracted layout
misses setup by 3.635 ns, hold at fast by 0.213 ns, the electrical
limits, the port-register skew and, on two pins, the clock-pin slew.
The worst nets run around a macro row, for which the flow has no remedy
yet (run record r13). The run printed `SIGNOFF FAIL` only because two
pending rows (drc, record) had nothing left under them; they are
removed, and 23 checks pass, DRC and LVS among them. `signoff/pending`
lists every open check with its figure. The parasitics row is held as a
fault of the command: two spare tie nets extract in two parts, while
LVS and the routing check find them joined, and LVS stands in. Since
run r13 the flow places in timing-driven and routability-driven modes
(run r15, routed but not through the whole sign-off: setup -3.057 ns on
153 endpoints, hold -0.166 ns at fast) and extracts the views with the
sign-off's rules; neither change has been through a whole run yet. Three lanes are used, although the plan's sizing rule (the lane
count nearest 33,000 cells) would pick two; the specification's size
table and run record r02 give the counts and the reason.

## Targets and measured results

Figures of run r13 come from `make signoff` on commit bb6c1ba
(`build/signoff/full`). The block is flat, so sign-off has no timing
step across levels.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner, placed | WNS -0.35 ns or better at placement | WNS -0.147 ns, TNS -0.25 ns (placement parasitics, ideal clocks) | 33c0d99, r11 |
| Core clock, global routes | 7.0 ns | WNS -0.022 ns, TNS -0.034 ns (global-route parasitics) | bb6c1ba, r13 |
| Core clock, sign-off | 7.0 ns, 5% OCV, extracted | not met: setup WNS -3.635 ns, 1,082 of 27,610 endpoints | bb6c1ba, r13, `slack` |
| Hold, sign-off | met at every corner | not met: -0.213 ns at fast (201 endpoints), -0.135 ns at slow (18, scan data pins) | bb6c1ba, r13, `slack` |
| Frame spacing | 128 cycles at most | 128 | bb6c1ba, r13, FIGURE frame_cycles |
| Seed rate | 4 cycles a seed at most | 4 | bb6c1ba, r13, FIGURE seed_cycles |
| Output latency | 176 cycles exactly | 176 | bb6c1ba, r13, FIGURE latency_cycles |
| Size | about 33,000 cells planned, limit 1.5 x 66,000 | 73,534 logic cells, 13,230 flip-flops, 1.193 mm2; `size` passes | bb6c1ba, r13 |
| Utilization at the floorplan | 52% | 51.87% at the floorplan, 63.01% routed | bb6c1ba, r13, `make utilization` |
| Outline | 1.5 to 1 | core 2710.08 x 1806.84 um, die 2730.24 x 1829.52 um | 7cd3d7d |
| Line and branch coverage | 90% each | 100%, 100%; `coverage` passes | bb6c1ba, r13 |
| Mutants | 26 of 30 and 14 of 20 | `mutants` passes; survivors 15, 101 and 110 change no port (run r10) | bb6c1ba, r13 |
| Arbiter reserve for revision B | 0.5 ns after routing | decision stage 0.693 ns, compare stage 3.000 ns, extracted at slow | bb6c1ba, r13, `make arbiter-reserve` |
| Spares | 3% of the routed cell area, two gates and a flop within 40 um | 3.28% of routed cells, 46 of 46 sites, 546 spare flops on clock leaves and chains | bb6c1ba, r13, `make spares` |
| Scan shift, nine chains | every chain shifts | 9 of 9 chains, 13,770 flops, on the final netlist | bb6c1ba, r13, `make scan-shift` |
| Four-state reset | no control output unknown | none unknown on the synthesized and final netlists | bb6c1ba, r13, `make reset-x` |
| Static IR drop | 3% per rail | 0.21% on VDD, 0.16% on VSS, with the TopMetal1 pins as ideal sources; power 170.3 mW on the sustained workload | bb6c1ba, r13, `ir`, `power` |
| Routing, antennas | clean | router 0 violations; `routing` and `antenna` pass | bb6c1ba, r13 |
| LVS | clean | passes (the kit's SRAM as a black box) | bb6c1ba, r13, `lvs` |
| DRC | clean | no marker from 862 rules (the kit's SRAM as a black box; density not checked) | bb6c1ba, r13, `drc` |
| Equivalence, gate simulation | final netlist equal to synthesis and RTL, bench passes on it | `equiv`, `rtl` and `gatesim` pass | bb6c1ba, r13 |
| Electrical limits | Liberty slew, capacitance, fanout | not met: 168 slew and 96 capacitance misses at slow, worst 4.507 ns and 817.5 fF | bb6c1ba, r13, `electrical` |
| Clock tree | port registers within 0.5 ns of the mean, clock-pin slew 150 ps at typical | not met: 1.029 ns at slow (13 of 213 registers, output buffer), 277 ps on 2 of 13,770 pins | bb6c1ba, r13, `clocks` |
| Macro clock advance | 0.3 to 0.6 ns ahead of the registers | not met: 0.47 to 0.59 ns on eight macros, -0.13 to 0.06 ns on four, at slow | bb6c1ba, r13, `make clock-skew` |
| TopMetal2 | no block shape, TM2.bR | no shape on TopMetal2 | bb6c1ba, r13, `make tm2` |
| Revision B function | close pairs kept, bin overflow flags, revision 0xB | RTL patch passes the bench (12 of 12 runs, 128, 4 and 176 cycles on the sustained workload), mutants (survivors 15, 101, 110 as in revision A) and 4 of 4 faults of the patch | 1edff11, r16 |
| Revision B layout | metal-only, equivalent | not started; resources in `doc/revision_b.rst` | |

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
| `make groute` | tracks, macro antenna diodes, global routing, then slew, capacitance, setup and hold repair on the global routes |
| `make route` | filler cells and detailed routing (`ROUTE_THREADS`, 8) |
| `make postroute` | extraction of both corners as the sign-off makes it, slew, capacitance, setup and hold repair on those parasitics, legalisation of the new and resized cells, rerouting of the changed nets and antenna rounds |
| `make final` | final database, netlist, DEF and GDS |
| `make views` | abstract LEF, Liberty and SPEF for each corner (one session a corner), netlist, SDC for each mode; the GDS is `build/longbill_tf/final.gds` |
| `make signoff` | clean build, the whole sign-off run (its figures go to `runs/signoff.csv`), then every own check and its bad-input test |
| `make check` | floorplan, pin, macro, layer and scan targets |
| `make own-checks` | the project's checks beside sign-off: scan shift, reset X, spares, utilization, clock skew and macro advance, TopMetal2, arbiter reserve |
| `make mutant-proofs` | formal proofs that survivor mutants 15, 101 and 110 change no output (`doc/mutant_proofs.rst`); `make mutant-proofs-bad` is its bad-input test |
| `make base-layer-xor REVB_GDS=FILE` | XOR of `build/longbill_tf/final.gds` (or `REVA_GDS`) against revision B on every layer outside the Metal1 to TopMetal2 stack |
| `make net-parts` | signal nets that the wire ordering before extraction splits into several trees, described shape by shape |
| `make -j2 ci` | the test command (below) |
| `make revb-sources` | revision B: `eco/rtl_revb.patch` applied to a copy of `rtl/` and its design description, in `build/longbill_tf/revb/` |
| `make revb-bench`, `make revb-mutants` | sign-off's bench, or mutants, on revision B (`signoff/longbill_tf_revb.toml`) |
| `make revb-cases` | revision B's bench cases, `tests/cases/revb/`, from the model with `--revision B` |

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
