# ==============================================================================
# prach_b.tcl : outline, macros and bumps of derivative B
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed with the frozen RTL, in um: 376 rows of 3,800 sites inside the 4:1
# block's 1.08 um margin
set die_area     {0 0 207.36 103.68}
set core_area    {1.08 1.08 206.28 102.60}
set core_rows    376
set aspect_ratio 2.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Role, master, count, instance pattern and the edge that the row stands on.
# Each ingest macro holds both antennas of its pair.
set macro_roles {
    ingest   {master fakeram_256x128    count 2 pattern *u_ram_?*u_macro   edge north antennas 2}
    lane     {master fakeregfile_128x64 count 4 pattern *u_store_?*u_macro edge south}
    combiner {master fakeregfile_128x64 count 1 pattern *u_pdp*u_macro     edge south}
}

# The one ingest macro of each half stands in its corner and faces the lane
# stores across a channel that holds the pair's accumulators
set ingest_outer_in_corner 1

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each pair's 64 spectrum bits start this far from its ingest macro's pin
# edge and run towards the center, over the pair's input registers and
# accumulators
set spectrum_span {off_pin_edge 3.0}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Bumps of one rail stand every fourth M9 strap of that rail, in three rows
set bump_pitch   43.2
set bump_rows    {17.28 51.84 86.40}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set spare_columns 11
set spare_rows    6

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Buffers between each clock pin and the root of its tree, first to last,
# which delay every arrival of that clock alike. With the shared gates the
# tree alone came 19 ps early at SS and 11 ps at FF on clk (run 040). The
# hclk tree moves by up to 20 ps between builds whose placement differs,
# more than the smallest entry buffer's 14.4 ps at SS (BUFx6f), so its
# buffers are chosen on each new build. Run 042's hclk tree needs none.
set clock_entry_buffers {clk {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} hclk {}}

# Mean register arrival on the clock-tree stage's estimated wires less the
# same on the routed and extracted layout, in ps (run 039)
set clock_arrival_offsets {clk {SS 27.3 FF 20.1} hclk {SS 16.1 FF 13.6}}
