# ==============================================================================
# prach_fast.toml : sign-off of the 1351.68 MHz grade of prach
# ==============================================================================

include  = ["signoff/prach_fast.limits.toml", "signoff/prach_layout.toml", "signoff/prach_common.toml"]
design   = "design_fast.json"
patience = 3

# The layout under judgement; a trial run may point at a placed design
[vars]
layout = "build/final/prach"

[files]
synth = "build/synth/prach.v"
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

