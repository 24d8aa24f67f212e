# ------------------------------------------------------------------
# longbill_tf.limits.toml    Longbill-TF sign-off targets
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000                      # twice the estimated 33,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# hit links, receivers adjacent
[[timing.port]]
name      = "link*"
modes     = ["func"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]

# timing block across the die
[[timing.port]]
name     = "frame_mark"
modes    = ["func"]
input_ns = [0.0, 3.8]

# serializer
[[timing.port]]
name      = "track*"
modes     = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 22.5]
output_ns = [0.0, 22.5]

# ------------------------------------------------------------------
# Throughput and latency, from the sustained workload
# ------------------------------------------------------------------

[[goal]]
figure = "bench_frame_cycles"
max    = 128

[[goal]]
figure = "bench_seed_cycles"
max    = 4

[[goal]]
figure = "bench_latency_cycles"
min    = 176
max    = 176

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# core 2710.08 x 1806.84 um for 52% utilization at the floorplan;
# die 2744.64 x 1829.52 um, 1.5 to 1 west to east
[[goal]]
figure = "core_area_um2"
min    = 4896680
max    = 4896682

[[goal]]
figure = "die_area_um2"
min    = 5021373
max    = 5021375
