# ------------------------------------------------------------------------------
# kurtatsch_pipe.limits.toml  Partition limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 74000

# Static drop at the workload's power. The specification allows 3% at 1.25
# times that power for both levels together, which is 2.4% here, and gives
# the partition 0.4% of it.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Macro power budgets per instance
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_32x46 = 1.5 }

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
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_decisions_per_cycle"
min    = 1.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Core at 62% utilization of the frozen netlist's cells and macros, with its
# margin: 8,487 um2 at the freeze, and 1% for placement rounding
[[goal]]
figure = "die_area_um2"
max    = 8570
