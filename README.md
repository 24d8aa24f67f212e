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

![Placed layout](doc/layout_placed.png)

The picture is the placed design of run r03 (commit ed53fd4): the
twelve macros in three lane bands, the front end in the west strip, the
fit units, arbiter and output buffer in the east strip.

**Status: not signed off.** The design is placed and misses 7.0 ns at
placement by 2.9 ns (run r04). The clock tree is built and hold is met
after it, but global routing overflows on this floorplan, because the
macro rows leave too little room for vertical wires (run r08). The full
sign-off run is not made yet; `signoff/pending` lists every open check. Three lanes
are used, although the plan's sizing rule (the lane count nearest
33,000 cells) would pick two; run record r02 gives the counts and the reason.

## Targets and measured results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner | 7.0 ns | not met: placed WNS -2.900 ns, TNS -171 ns (placement parasitics, ideal clocks) | 49eece4, r04 |
| Frame spacing | 128 cycles at most | 128 | 8c50712, `signoff --only bench`, FIGURE frame_cycles |
| Seed rate | 4 cycles a seed at most | 4 | 8c50712, FIGURE seed_cycles |
| Output latency | 176 cycles exactly | 176 | 8c50712, FIGURE latency_cycles |
| Size | about 33,000 cells, limit 66,000 | 54,243 logic cells, 12,743 flip-flops | ed53fd4, `make synth` |
| Utilization at the floorplan | 52% | 52.4% | ed53fd4, r03, `make check` |
| Outline | 1.5 to 1 | 2650 x 1767 um core | ed53fd4, r03 |
| Line and branch coverage | 90% each | 100%, 100% (778 lines, 214 branches) | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 18 of 20 | f67179e, `signoff --only mutants` |
| Arbiter reserve for revision B | 0.5 ns | compare stage 1.455 ns, decision stage 0.046 ns (short) | 49eece4, r04 |
| Hold at the fast corner | met | +0.072 ns after the clock tree (placement parasitics) | 12df41c, r08 |
| Static IR drop | 3% per rail | not run | |
| Spares | 3% of routed cell area | 3.79% of placed area after repair, 512 clusters; not measured on a routed design | r03, `make check` |
| DRC, LVS, antennas | clean | not run | |
| Revision B | metal-only, equivalent | not started | |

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
| `make groute` | tracks, macro antenna diodes and global routing |
| `make route` | filler cells and detailed routing (`ROUTE_THREADS`, 8) |
| `make final` | final database, netlist, DEF and GDS |
| `make views` | abstract LEF, Liberty and SPEF for each corner, SDC for each mode |
| `make signoff` | clean build, the own checks (`OWN_CHECKS`) and the full sign-off run |
| `make check` | floorplan, pin, macro, layer and scan targets |
| `make own-checks` | the project's checks beside sign-off: scan shift, reset X, spares, utilization, clock skew, TopMetal2 |
| `make ci` | the test command (below) |

Each stage reruns only when the content of its inputs changes.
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
