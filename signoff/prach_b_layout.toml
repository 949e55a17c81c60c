# ==============================================================================
# prach_b_layout.toml : memories of derivative B
# ==============================================================================

# Shared by the configurations of both speed grades. The bump sites are in
# prach_b_power.toml, which is generated.

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros_b/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]
