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

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# Derived in the specification, section 6.4, from the worst clock-tree pin
# of release 1.5 (115 ps at SS) and the range of 5 to 320 ps (SRAMs 9 to
# 227 ps) over which the kit characterises the clock pins. make signoff
# measures every clock-tree pin against it.
set clock_slew_limit 150
set_max_transition $clock_slew_limit -clock_path [all_clocks]
