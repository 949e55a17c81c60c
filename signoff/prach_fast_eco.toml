# ==============================================================================
# prach_fast_eco.toml : sign-off of the metal-only change at 1351.68 MHz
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
# Change against release 1.3
# ------------------------------------------------------------------------------

# Release 1.3's routed layout, which make rebuilds unchanged, is the start.
# The change only reconnects spare cells and reroutes signal nets, so every
# cell keeps its master and place, and the grid above M7 keeps its wires.
[frozen]
start  = "build/final/prach.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The reconnection list touches 24 nets: 11 new outputs of spare cells, 10
# functional nets that gain or lose a pin, and the tie nets of clusters 26,
# 27 and 37. The trial run counted the same 24, since the router shifted no
# untouched wire.
[[goal]]
figure = "nets_rerouted"
max    = 24
