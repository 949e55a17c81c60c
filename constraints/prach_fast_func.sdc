# ==============================================================================
# prach_fast_func.sdc : mode func of the 1351.68 MHz grade
# ==============================================================================

set clk_period   739.8
set hclk_period 4000.0
source [file join [file dirname [info script]] func.tcl]
