# ==============================================================================
# crossings.tcl : bounds between the two clock domains
# ==============================================================================

# Every clk to hclk path is a synchronizer input or held data qualified by a
# synchronized flag, so it needs a bounded skew and no phase relation. Bound
# each one to the shorter period of the mode, measured from the clock pins
# without tree latency.
set crossing_bound [expr {min($clk_period, $hclk_period)}]

# Core to AHB: done, status and in-reset flags, synchronized on hclk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Same crossings: the receiving synchronizer absorbs any hold violation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# AHB to core: held configuration, start request, pause and in-reset flags
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Same crossings: held data is stable when its synchronized request is seen
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
