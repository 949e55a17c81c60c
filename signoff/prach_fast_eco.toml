# ==============================================================================
# prach_fast_eco.toml : sign-off of release 1.2's change at 1351.68 MHz
# ==============================================================================

include  = ["signoff/prach_fast_eco.limits.toml", "signoff/prach_layout.toml"]
design   = "eco/design_fast.json"
patience = 3

# The layout under judgement
[vars]
layout = "build/eco/final/prach"

[files]
synth = "build/eco/synth/prach.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prach_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_shift.sdc"]

# ------------------------------------------------------------------------------
# Change against release 1.1
# ------------------------------------------------------------------------------

# Release 1.1's routed layout, which make rebuilds unchanged, is the start.
# The 22 gates left without loads by the change are removed, and the two
# added flops are new sinks of the hclk tree. Every other cell keeps its
# place, and the grid above M7 keeps its wires.
[frozen]
start  = "build/final/prach.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    "rebuffer1636",
    "rebuffer1637",
    "u_ctrl.u_ahb_regs._0388_",
    "u_ctrl.u_ahb_regs._0415_",
    "u_ctrl.u_ahb_regs._0420_",
    "u_ctrl.u_ahb_regs._0446_",
    "u_ctrl.u_ahb_regs._0671_",
    "u_ctrl.u_ahb_regs._0676_",
    "u_ctrl.u_ahb_regs._0683_",
    "u_ctrl.u_ahb_regs._0684_",
    "u_ctrl.u_ahb_regs._0685_",
    "u_ctrl.u_ahb_regs._0686_",
    "u_ctrl.u_ahb_regs._0692_",
    "u_ctrl.u_ahb_regs._0693_",
    "u_ctrl.u_ahb_regs._0697_",
    "u_ctrl.u_ahb_regs._0698_",
    "u_ctrl.u_ahb_regs._0702_",
    "u_ctrl.u_ahb_regs._0730_",
    "u_ctrl.u_ahb_regs._0732_",
    "u_ctrl.u_ahb_regs._0736_",
    "u_ctrl.u_ahb_regs._0737_",
    "u_ctrl.u_ahb_regs._0752_",
    "u_ctrl.u_ahb_regs.done_seen$_DFF_P_",
    "u_ctrl.u_ahb_regs.busy_awaited$_DFF_P_",
]
reason = "the gates lose every load to the change and are removed, and done_seen and busy_awaited are the registers that the change adds, clocked from the hclk leaves of their neighbours"

# Bounds from the plan of the change, written before the layout run from the
# fan-in cones: 35 cells added, 22 removed, none moved, and 110 nets
# rerouted as the sign-off counts them (35 new, 47 changed, 6 of scan and
# clock, 22 removed). The router may also shift untouched neighbours of the
# new cells, for which 12 nets are allowed.
[[goal]]
figure = "cells_added"
max    = 35

[[goal]]
figure = "cells_removed"
max    = 22

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 122
