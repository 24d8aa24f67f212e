# ------------------------------------------------------------------
# longbill_tf.toml    Sign-off configuration of longbill_tf
# ------------------------------------------------------------------

include = "signoff/longbill_tf.limits.toml"
design  = "design.json"

[files]
synth = "build/longbill_tf/synth.v"
odb   = "build/longbill_tf/final.odb"
gds   = "build/longbill_tf/final.gds"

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

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cut_hold*", "u_ring.snap_hold*"]
reason = "holding registers load only while their handshake is idle and hold while the request is up"

# ------------------------------------------------------------------
# Power and area of release 1.1
# ------------------------------------------------------------------

# sustained workload at sign-off, and routed standard cells
[[goal]]
figure = "power_mw"
max    = 130

[[goal]]
figure = "cell_area_um2"
max    = 1850000
