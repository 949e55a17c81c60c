# ==============================================================================
# prach.toml : sign-off configuration of level prach
# ==============================================================================

include  = "signoff/prach.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/synth/prach.v"
def   = "build/final/prach.def"
gds   = "build/final/prach.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prach_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan, added after placement
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after the first global placement"
