# ==============================================================================
# cts.tcl : laypnr settings of the clock-tree stage
# ==============================================================================

# Shared clock gates drive up to 256 registers over the width of the die, and
# the trees below them made the registers of clk 73 ps later at SS than the
# published arrivals. laypnr copies a gate beside each group of its registers
# where the equivalence check can prove the copies, which takes the deepest
# tree from 12 to 7 levels.
lappend cts_tool_options -clone_clock_gates
