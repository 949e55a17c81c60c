# ==============================================================================
# prach_b_power.toml : bump sites of the parent
# ==============================================================================

# Written by scripts/bump_sites.py from the level's power grid and settings.
# Rows at y = 17.28, 51.84, 86.4 um. Each rail has a bump on every
# 4th M9 strap of its own, staggered between the rows, so that bumps of
# one rail stand 43.2 um apart in a row. A bump feeds the one strap of its
# rail under its 16 um pad at four points.
[power]
sources.VDD = [
    ["M9", 7.68, 11.28], ["M9", 7.68, 15.28], ["M9", 7.68, 19.28], ["M9", 7.68, 23.28],
    ["M9", 50.88, 11.28], ["M9", 50.88, 15.28], ["M9", 50.88, 19.28], ["M9", 50.88, 23.28],
    ["M9", 94.08, 11.28], ["M9", 94.08, 15.28], ["M9", 94.08, 19.28], ["M9", 94.08, 23.28],
    ["M9", 137.28, 11.28], ["M9", 137.28, 15.28], ["M9", 137.28, 19.28], ["M9", 137.28, 23.28],
    ["M9", 180.48, 11.28], ["M9", 180.48, 15.28], ["M9", 180.48, 19.28], ["M9", 180.48, 23.28],
    ["M9", 29.28, 45.84], ["M9", 29.28, 49.84], ["M9", 29.28, 53.84], ["M9", 29.28, 57.84],
    ["M9", 72.48, 45.84], ["M9", 72.48, 49.84], ["M9", 72.48, 53.84], ["M9", 72.48, 57.84],
    ["M9", 115.68, 45.84], ["M9", 115.68, 49.84], ["M9", 115.68, 53.84], ["M9", 115.68, 57.84],
    ["M9", 158.88, 45.84], ["M9", 158.88, 49.84], ["M9", 158.88, 53.84], ["M9", 158.88, 57.84],
    ["M9", 202.08, 45.84], ["M9", 202.08, 49.84], ["M9", 202.08, 53.84], ["M9", 202.08, 57.84],
    ["M9", 7.68, 80.40], ["M9", 7.68, 84.40], ["M9", 7.68, 88.40], ["M9", 7.68, 92.40],
    ["M9", 50.88, 80.40], ["M9", 50.88, 84.40], ["M9", 50.88, 88.40], ["M9", 50.88, 92.40],
    ["M9", 94.08, 80.40], ["M9", 94.08, 84.40], ["M9", 94.08, 88.40], ["M9", 94.08, 92.40],
    ["M9", 137.28, 80.40], ["M9", 137.28, 84.40], ["M9", 137.28, 88.40], ["M9", 137.28, 92.40],
    ["M9", 180.48, 80.40], ["M9", 180.48, 84.40], ["M9", 180.48, 88.40], ["M9", 180.48, 92.40],
]
sources.VSS = [
    ["M9", 26.68, 11.28], ["M9", 26.68, 15.28], ["M9", 26.68, 19.28], ["M9", 26.68, 23.28],
    ["M9", 69.88, 11.28], ["M9", 69.88, 15.28], ["M9", 69.88, 19.28], ["M9", 69.88, 23.28],
    ["M9", 113.08, 11.28], ["M9", 113.08, 15.28], ["M9", 113.08, 19.28], ["M9", 113.08, 23.28],
    ["M9", 156.28, 11.28], ["M9", 156.28, 15.28], ["M9", 156.28, 19.28], ["M9", 156.28, 23.28],
    ["M9", 199.48, 11.28], ["M9", 199.48, 15.28], ["M9", 199.48, 19.28], ["M9", 199.48, 23.28],
    ["M9", 5.08, 45.84], ["M9", 5.08, 49.84], ["M9", 5.08, 53.84], ["M9", 5.08, 57.84],
    ["M9", 48.28, 45.84], ["M9", 48.28, 49.84], ["M9", 48.28, 53.84], ["M9", 48.28, 57.84],
    ["M9", 91.48, 45.84], ["M9", 91.48, 49.84], ["M9", 91.48, 53.84], ["M9", 91.48, 57.84],
    ["M9", 134.68, 45.84], ["M9", 134.68, 49.84], ["M9", 134.68, 53.84], ["M9", 134.68, 57.84],
    ["M9", 177.88, 45.84], ["M9", 177.88, 49.84], ["M9", 177.88, 53.84], ["M9", 177.88, 57.84],
    ["M9", 26.68, 80.40], ["M9", 26.68, 84.40], ["M9", 26.68, 88.40], ["M9", 26.68, 92.40],
    ["M9", 69.88, 80.40], ["M9", 69.88, 84.40], ["M9", 69.88, 88.40], ["M9", 69.88, 92.40],
    ["M9", 113.08, 80.40], ["M9", 113.08, 84.40], ["M9", 113.08, 88.40], ["M9", 113.08, 92.40],
    ["M9", 156.28, 80.40], ["M9", 156.28, 84.40], ["M9", 156.28, 88.40], ["M9", 156.28, 92.40],
    ["M9", 199.48, 80.40], ["M9", 199.48, 84.40], ["M9", 199.48, 88.40], ["M9", 199.48, 92.40],
]
