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

The picture is the routed design of run r10 (placement of commit
7cd3d7d, flow of commit 3c2ea77), with its filler cells: the twelve
macros in three lane bands, the gaps between them free of cells, the
front end in the west strip, the fit units, arbiter and output buffer in
the east strip. The placed design of run r09 is in
`doc/layout_placed.png`.

**Status: not signed off.** Placement meets the timing target at
7.0 ns (WNS -0.147 ns, with the arbiter's 0.5 ns reserve, run r11), the clock tree is built with hold met,
and the design routes with no violation to a GDS (run r10). Sign-off on
that layout misses timing and the electrical limits, because the flow
does not yet repair after routing (setup -4.821 ns, hold -0.595 ns),
its clock check misses port-register skew and clock-pin slew, and its
DRC run had not ended when the session's runs stopped. The whole sign-off run on a clean rebuild (`make signoff`)
has not been made.
`signoff/pending` lists every open check with its figure. Three lanes
are used, although the plan's sizing rule (the lane count nearest
33,000 cells) would pick two; the specification's size table and run
record r02 give the counts and the reason.

## Targets and measured results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner, placed | WNS -0.35 ns or better at placement | WNS -0.147 ns, TNS -0.25 ns (placement parasitics, ideal clocks) | r11 |
| Core clock, slow corner, after the tree | 7.0 ns | WNS -0.225 ns, TNS -1.76 ns (placement parasitics, propagated clocks) | 3c2ea77, r10 |
| Core clock, sign-off | 7.0 ns, 5% OCV, extracted | not met: setup WNS -4.821 ns, 1,153 endpoints | 3c2ea77, r10, `signoff --only slack` |
| Hold, fast corner | met | +0.072 ns after the tree (placement parasitics); extracted: -0.595 ns at fast, -0.677 ns at slow | 3c2ea77, r10 |
| Frame spacing | 128 cycles at most | 128 | 810b49d, `signoff --only bench`, FIGURE frame_cycles |
| Seed rate | 4 cycles a seed at most | 4 | 810b49d, FIGURE seed_cycles |
| Output latency | 176 cycles exactly | 176 | 810b49d, FIGURE latency_cycles |
| Size | about 33,000 cells planned, limit 1.5 x 66,000 | 73,534 logic cells, 13,230 flip-flops, 1.193 mm2 | 7cd3d7d, `make synth` |
| Utilization at the floorplan | 52% | 51.9% at the floorplan, 62.8% routed | 7cd3d7d, r09, `make utilization` |
| Outline | 1.5 to 1 | 2710 x 1807 um core | 7cd3d7d, r09 |
| Line and branch coverage | 90% each | 100%, 100% (778 lines, 214 branches) | f50b82e, `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20; the three survivors change no port (run r10) | a38af78, `signoff --only mutants` |
| Arbiter reserve for revision B | 0.5 ns after routing | decision stage 0.605 ns, compare stage 3.237 ns at placement (r11); 0.702 and 3.211 ns after the tree (r10); not measured after routing | r11, r10 |
| Spares | 3% of the routed cell area, two gates and a flop within 40 um | 3.68% of placed cells, 46 of 46 sites (placement); 3.30% of routed cells, 46 of 46 sites | r09, r10, `make spares` |
| Scan shift, nine chains | every chain shifts | 9 of 9 chains, 13,770 flops, on the final netlist | r10, `make scan-shift` |
| Four-state reset | no control output unknown | none unknown on the synthesized and final netlists | r10, `make reset-x` |
| Static IR drop | 3% per rail | 0.23% (2.8 mV) with the TopMetal1 pins as ideal sources; power 174.8 mW on the sustained workload | r10, `signoff --only power,ir` |
| Routing, antennas | clean | router 0 violations; `routing` and `antenna` pass | 3c2ea77, r10 |
| LVS | clean | passes (the kit's SRAM as a black box) | r10, `signoff --only lvs` |
| DRC | clean | not measured: the deck run had not ended | r10 |
| Equivalence, gate simulation | final netlist equal to synthesis and RTL, bench passes on it | `equiv`, `rtl` and `gatesim` pass | r10 |
| Electrical limits | Liberty slew, capacitance, fanout | not met: 366 slew and 177 capacitance misses | r10, `signoff --only electrical` |
| Clock tree | port registers within 0.5 ns of the mean, clock-pin slew 150 ps | not met: 0.847 ns, 590 ps | r10, `signoff --only clocks` |
| Macro clock advance | 0.3 to 0.6 ns ahead of the registers | 0.679 to 0.691 ns on six pins at slow | r10, `make clock-skew` |
| TopMetal2 | no block shape, TM2.bR | no shape on TopMetal2 | r10, `make tm2` |
| Revision B | metal-only, equivalent | not started; resources listed in `doc/revision_b.rst` | |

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
| `make final` | final database, netlist, DEF and GDS |
| `make views` | abstract LEF, Liberty and SPEF for each corner (one session a corner), netlist, SDC for each mode; the GDS is `build/longbill_tf/final.gds` |
| `make signoff` | clean build, the whole sign-off run (its figures go to `runs/signoff.csv`), then every own check and its bad-input test |
| `make check` | floorplan, pin, macro, layer and scan targets |
| `make own-checks` | the project's checks beside sign-off: scan shift, reset X, spares, utilization, clock skew and macro advance, TopMetal2, arbiter reserve |
| `make ci` | the test command (below) |

Each stage reruns only when the content of its inputs changes. The
block is flat, so sign-off has no timing step across levels.
`build/` may be a link to a cache folder.

## Test command

    make ci

This runs `signoff run signoff/longbill_tf.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the placed-design
gate (`flow/check_place.tcl`: SDC names, unconstrained endpoints,
macros, supplies) and its bad-input test, the floorplan check and its
bad-input test, the placed timing report and `signoff run --early` on
the placed database. `.ci/run` calls the same targets one by one.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated bench inputs and expected outputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
