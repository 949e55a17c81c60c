# ==============================================================================
# derates.tcl : on-chip variation of prach
# ==============================================================================

# ------------------------------------------------------------------------------
# Standard cells and wires
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

# The macro views exist at the typical corner only, so the delays of every
# SRAM master that a level holds carry twice the cell derate at every corner.
set sram_masters [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters
