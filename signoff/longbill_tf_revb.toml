# ------------------------------------------------------------------
# longbill_tf_revb.toml    Sign-off configuration of revision B
# ------------------------------------------------------------------

include = "signoff/longbill_tf.limits.toml"

# written by make revb-sources: the patched RTL copy and the revision B cases
design  = "build/longbill_tf/revb/design.json"

# ------------------------------------------------------------------
# Layout, made by the metal-only ECO on revision A
# ------------------------------------------------------------------

# make revb builds all three. synth is the patched RTL through
# flow/synth.tcl, the reference for equivalence, and is never placed.
[files]
synth = "build/longbill_tf_revb/synth.v"
odb   = "build/longbill_tf_revb/final.odb"
gds   = "build/longbill_tf_revb/final.gds"

# Logic and netlist are left out because the ECO wires spare gates and
# spare flops into the design. The clock tree is kept. Every spare flop
# is a sink on a clock leaf in revision A, and the ECO moves the clock
# pin of the six that become flag registers behind a clock gate, in
# metal, onto the gated core and ring clocks. Those six are excepted by
# name, and make frozen-except holds the list to the spare flops whose
# clock net differs between the two revisions' netlists.
[frozen]
start  = "build/longbill_tf/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_64_sdfrbpq_1", "spare_65_sdfrbpq_1", "spare_66_sdfrbpq_1",
          "spare_67_sdfrbpq_1", "spare_68_sdfrbpq_1", "spare_584_sdfrbpq_1"]
reason = "metal-only change: every cell, clock sink and pin stays as placed in revision A; the six spare flip-flops named here become the flag registers cut_hold[65:64], snap_hold[258:257] and flag_image[1:0], and the ECO moves their clock pins, in metal, onto the gated ring and core clocks that these registers take in revision B's RTL"

# a metal-only change adds, removes, moves and resizes no instance
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# power and area of release 1.1, as revision A
[[goal]]
figure = "power_mw"
max    = 130

[[goal]]
figure = "cell_area_um2"
max    = 1850000

# ------------------------------------------------------------------
# Modes and views
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan muxes and chains are stitched at placement; the RTL ties scan_out low"

# ------------------------------------------------------------------
# Port budgets beyond the specification
# ------------------------------------------------------------------

# chain pins in function mode, chains 0 to 7 as the links and the
# ring's chain 8 as the ring pins
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name     = "scan_in[8]"
modes    = ["func"]
input_ns = [0.0, 22.5]

[[timing.port]]
name      = "scan_out[8]"
modes     = ["func"]
output_ns = [0.0, 22.5]

# shift mode keeps at least the function mode budgets at 40 ns
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

# neighbour's port buffer, 35 um of wire and a pin register
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# shift mode: test_mode takes both resets past their synchronizers
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses reset_sync; the tester holds both resets high through a shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted asynchronously and released through u_core_reset and u_ring_reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cut_req*", "u_ring.cut_ack*", "u_ring.snap_req*",
          "u_ring.snap_ack*", "u_ring.core_active*"]
reason = "four-phase handshake and core status, each through sync_2ff"

# the flag clear bits ride in cut_hold and the flags in snap_hold
[[crossing]]
scheme = "qualified"
from   = ["u_ring.cut_hold*", "u_ring.snap_hold*"]
reason = "holding registers load only while their handshake is idle and hold while the request is up"

# ------------------------------------------------------------------
# Faults of the revision B patch
# ------------------------------------------------------------------

# Each changes one line of the RTL patch, and the bench must fail on
# the patched copy that make revb-sources rebuilds from it.
[[fault]]
patch = "tests/faults/revb_set_loses.patch"
build = "make revb-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/revb_entry_rule.patch"
build = "make revb-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/revb_prior_rule.patch"
build = "make revb-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/revb_clear_swap.patch"
build = "make revb-sources"
fails = "bench"
