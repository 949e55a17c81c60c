# ==============================================================================
# pdn.tcl : power grid of prach
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_db $results_dir/2_1_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Bumps feed M9. The M7 to M9 mesh spreads each bump over the straps under
# it, because M9 alone is too thin for the specification's 2% drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513

# Mesh. M9 is vertical and only as long as the core is tall, so current
# spreads sideways from each bump on M8 alone. M8 and M9 carry no signals and
# take a strap pair every 10.8 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the V6 and V8 spacing rules of the DRC deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# Supply pins of every SRAM are horizontal M4 bars. A lane store draws about
# 5 mW in its 8.4 um wide column, more than the one core M5 strap of each
# rail that crosses it can carry, so every SRAM gets straps of its own from
# M5 to M7, joined to the core's M8.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells $macro_masters \
    -orient {R0 MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.256 -pitch 5.40 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# Every supply pin, the SRAMs' included, must reach the M9 pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
