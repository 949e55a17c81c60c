# ==============================================================================
# clocks.tcl : core and AHB clocks of prach
# ==============================================================================

# Periods come from the mode file (clk_period, hclk_period, in ps)

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ------------------------------------------------------------------------------
# AHB clock
# ------------------------------------------------------------------------------

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold    8 [get_clocks hclk]
