# ==============================================================================
# prach_eco.toml : sign-off of release 1.2's change at 1105.92 MHz
# ==============================================================================

include  = ["signoff/prach_eco.limits.toml", "signoff/prach_layout.toml"]
design   = "eco/design.json"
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
sdc  = ["constraints/prach_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_shift.sdc"]
