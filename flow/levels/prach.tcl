# ==============================================================================
# prach.tcl : outline, macros and bumps of the 4:1 block
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze, in um: 264 rows of 5,400 sites inside a 1.08 um margin
set die_area     {0 0 293.76 73.44}
set core_area    {1.08 1.08 292.68 72.36}
set core_rows    264
set aspect_ratio 4.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Role, master, count, instance pattern and the edge that the row stands on.
# Each ingest macro holds the antennas named, in the order of its name.
set macro_roles {
    ingest   {master fakeram_256x64     count 4 pattern *u_ram_?*u_macro_? edge north antennas 1}
    lane     {master fakeregfile_128x64 count 4 pattern *u_store_?*u_macro edge south}
    combiner {master fakeregfile_128x64 count 1 pattern *u_pdp*u_macro     edge south}
}

# Channel between the two antenna macros of a pair, which faces both pin
# edges, and the gap from the pair to the lane stores
set ingest_channel 18.0
set ingest_gap     6.0

# The outer ingest macros stand in the corners, or at the channel width from
# the inner ones
set ingest_outer_in_corner 0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each antenna's 32 spectrum bits stand centred over its own ingest macro
set spectrum_span over_macro

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Bumps of one rail stand every fourth M9 strap of that rail, in two rows
set bump_pitch   43.2
set bump_rows    {18.0 54.0}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set spare_columns 16
set spare_rows    4

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Buffers between each clock pin and the root of its tree, first to last,
# which delay every arrival of that clock alike. With the shared gates the
# tree alone came 32 ps early at SS and 19 ps at FF on clk (run 040). The
# hclk tree moves by up to 20 ps between builds whose placement differs,
# more than the smallest entry buffer's 14.4 ps at SS (BUFx6f), so its
# buffers are chosen on each new build. Run 042's hclk tree needs none.
set clock_entry_buffers {clk {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} hclk {}}

# Mean register arrival on the clock-tree stage's estimated wires less the
# same on the routed and extracted layout, in ps (run 039)
set clock_arrival_offsets {clk {SS 34.3 FF 27.5} hclk {SS 13.3 FF 11.1}}
