# ==============================================================================
# prach_b.limits.toml : specification limits of derivative B at 1105.92 MHz
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the static drop, added to what the Liberty views give.
# Power is taken from the whole sustained run at this grade's period.
[power]
mode                         = "func"
workload                     = "test=workload +period_ns=0.9042"
macro_mw.fakeram_256x128     = 3.0
macro_mw.fakeregfile_128x64  = 1.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["spec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan pins carry no functional traffic; timed only if the functional SDC gives them a delay
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional   = true

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Throughput of the sustained 16-root sweep, no slower than release 1.2
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_sweep_cycles"
max    = 29087

[[goal]]
figure = "bench_correlation_cycles"
max    = 773

# ------------------------------------------------------------------------------
# Power at TT on the sustained run and standard-cell area, with the clock
# gates shared, below release 1.7's 44.43 mW and 6,982 um2
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 43.7

[[goal]]
figure = "cell_area_um2"
max    = 6915

# The run ends at 26,762 ns in release 1.2, so a longer run can't dilute the power
[[goal]]
figure = "workload_ns"
max    = 26770

# ------------------------------------------------------------------------------
# Outline fixed with the frozen RTL: 207.36 x 103.68 um, 2:1, for 54% utilization
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 21499.0
max    = 21499.1
