# ==============================================================================
# prach_layout.toml : memories and power of the 4:1 block
# ==============================================================================

# Shared by the configurations of both speed grades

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
# Power
# ------------------------------------------------------------------------------

# Bump sites of the parent on M9, in two rows 36 um apart (y = 18 and 54 um).
# Each rail has a bump on every fourth M9 strap of its own (10.8 um pitch),
# staggered between the rows, so that bumps of one rail stand 42 to 43.2 um
# apart. A bump feeds the one strap of its rail under its 16 um pad at four
# points.
[power]
sources.VDD = [
    ["M9", 7.68, 12.00], ["M9", 7.68, 16.00], ["M9", 7.68, 20.00], ["M9", 7.68, 24.00],
    ["M9", 50.88, 12.00], ["M9", 50.88, 16.00], ["M9", 50.88, 20.00], ["M9", 50.88, 24.00],
    ["M9", 94.08, 12.00], ["M9", 94.08, 16.00], ["M9", 94.08, 20.00], ["M9", 94.08, 24.00],
    ["M9", 137.28, 12.00], ["M9", 137.28, 16.00], ["M9", 137.28, 20.00], ["M9", 137.28, 24.00],
    ["M9", 180.48, 12.00], ["M9", 180.48, 16.00], ["M9", 180.48, 20.00], ["M9", 180.48, 24.00],
    ["M9", 223.68, 12.00], ["M9", 223.68, 16.00], ["M9", 223.68, 20.00], ["M9", 223.68, 24.00],
    ["M9", 266.88, 12.00], ["M9", 266.88, 16.00], ["M9", 266.88, 20.00], ["M9", 266.88, 24.00],
    ["M9", 29.28, 48.00], ["M9", 29.28, 52.00], ["M9", 29.28, 56.00], ["M9", 29.28, 60.00],
    ["M9", 72.48, 48.00], ["M9", 72.48, 52.00], ["M9", 72.48, 56.00], ["M9", 72.48, 60.00],
    ["M9", 115.68, 48.00], ["M9", 115.68, 52.00], ["M9", 115.68, 56.00], ["M9", 115.68, 60.00],
    ["M9", 158.88, 48.00], ["M9", 158.88, 52.00], ["M9", 158.88, 56.00], ["M9", 158.88, 60.00],
    ["M9", 202.08, 48.00], ["M9", 202.08, 52.00], ["M9", 202.08, 56.00], ["M9", 202.08, 60.00],
    ["M9", 245.28, 48.00], ["M9", 245.28, 52.00], ["M9", 245.28, 56.00], ["M9", 245.28, 60.00],
]
sources.VSS = [
    ["M9", 26.68, 12.00], ["M9", 26.68, 16.00], ["M9", 26.68, 20.00], ["M9", 26.68, 24.00],
    ["M9", 69.88, 12.00], ["M9", 69.88, 16.00], ["M9", 69.88, 20.00], ["M9", 69.88, 24.00],
    ["M9", 113.08, 12.00], ["M9", 113.08, 16.00], ["M9", 113.08, 20.00], ["M9", 113.08, 24.00],
    ["M9", 156.28, 12.00], ["M9", 156.28, 16.00], ["M9", 156.28, 20.00], ["M9", 156.28, 24.00],
    ["M9", 199.48, 12.00], ["M9", 199.48, 16.00], ["M9", 199.48, 20.00], ["M9", 199.48, 24.00],
    ["M9", 242.68, 12.00], ["M9", 242.68, 16.00], ["M9", 242.68, 20.00], ["M9", 242.68, 24.00],
    ["M9", 285.88, 12.00], ["M9", 285.88, 16.00], ["M9", 285.88, 20.00], ["M9", 285.88, 24.00],
    ["M9", 5.08, 48.00], ["M9", 5.08, 52.00], ["M9", 5.08, 56.00], ["M9", 5.08, 60.00],
    ["M9", 48.28, 48.00], ["M9", 48.28, 52.00], ["M9", 48.28, 56.00], ["M9", 48.28, 60.00],
    ["M9", 91.48, 48.00], ["M9", 91.48, 52.00], ["M9", 91.48, 56.00], ["M9", 91.48, 60.00],
    ["M9", 134.68, 48.00], ["M9", 134.68, 52.00], ["M9", 134.68, 56.00], ["M9", 134.68, 60.00],
    ["M9", 177.88, 48.00], ["M9", 177.88, 52.00], ["M9", 177.88, 56.00], ["M9", 177.88, 60.00],
    ["M9", 221.08, 48.00], ["M9", 221.08, 52.00], ["M9", 221.08, 56.00], ["M9", 221.08, 60.00],
    ["M9", 264.28, 48.00], ["M9", 264.28, 52.00], ["M9", 264.28, 56.00], ["M9", 264.28, 60.00],
]
