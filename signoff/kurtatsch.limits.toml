# ------------------------------------------------------------------------------
# kurtatsch.limits.toml  Top-level limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000

# Static drop at the workload's power. The specification allows 3% at 1.25
# times that power for both levels together, which is 2.4% here, and gives
# the top level 2.0% of it.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "capture", "bist"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift", "capture", "bist"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "tap_tck"
modes          = ["func", "shift", "capture", "bist"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["func", "capture", "bist"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------------------
# Descriptor, decision and occupancy interfaces
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "desc_valid*"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 0.375]

[[timing.port]]
name     = "desc_data*"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 0.375]

[[timing.port]]
name     = "occ_*"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 0.415]

[[timing.port]]
name      = "dec_*"
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 0.335]

# ------------------------------------------------------------------------------
# Configuration ring and TAP
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name      = "ring_rst_n"
modes     = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = "ring_out_*"
modes      = ["func", "bist"]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "tap_tms"
modes     = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name      = "tap_tdi"
modes     = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name      = "tap_trst_n"
modes     = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = "tap_tdo"
modes      = ["func", "bist"]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_decisions_per_cycle"
min    = 8.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Eight partitions at their 62% outline, channels of at most 12 um, the spine,
# the south strip and the west end: 114,066 um2 at the freeze, and 1% for
# rounding
[[goal]]
figure = "die_area_um2"
max    = 115200
