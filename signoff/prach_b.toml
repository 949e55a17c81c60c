# ==============================================================================
# prach_b.toml : sign-off of derivative B at 1105.92 MHz
# ==============================================================================

include  = ["signoff/prach_b.limits.toml", "signoff/prach_b_layout.toml", "signoff/prach_b_power.toml", "signoff/prach_common.toml"]
design   = "design_b.json"
patience = 3

# B is judged under the top name prach, in a build folder of its own. A
# trial run may point at a placed design.
[vars]
layout = "build/b/final/prach"

[files]
synth = "build/b/synth/prach.v"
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
