# ==============================================================================
# prach_func.sdc : mode func of the 1105.92 MHz grade
# ==============================================================================

set clk_period   904.2
set hclk_period 4000.0
source [file join [file dirname [info script]] func.tcl]
