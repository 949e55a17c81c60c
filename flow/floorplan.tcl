# ==============================================================================
# floorplan.tcl : outline, rows, macros and taps of prach
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_libraries
foreach file $lef_files { read_lef $file }
read_verilog $::env(NETLIST)
link_design $design_top
load_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Each DFFHQN becomes the SDFH of the same drive and flavour
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regsub {^DFFHQN(x[123]_)} [$master getName] {SDFH\1} twin_name]} {
        set twin [$db findMaster $twin_name]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}
set placed_area [expr {($cell_area + $scan_area) * $placement_growth * $tree_growth}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_width  [expr {[[$db findMaster $tap_master] getWidth] / double($dbu)}]

lassign $core_area core_left core_bottom core_right core_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set rows  [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "floorplan: the core of $core_width x $core_height um is not a whole number of rows and sites"
}

set tap_area [expr {$rows * (ceil($core_width / $tap_distance) + 1) * $tap_width * $row_height}]
set expected_utilization [expr {($placed_area + $macro_area + $tap_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, after repair and tree %.1f um2, macros %.1f um2" \
    $cell_area $scan_area $placed_area $macro_area]
puts [format "floorplan: %d rows of %d sites, core %.3f x %.3f um, expected utilization %.1f%%" \
    $rows $sites $core_width $core_height [expr {100.0 * $expected_utilization}]]

# The band sized the outline at RTL freeze. Since then a netlist that needs
# less area leaves room in the fixed outline, and only one that needs more
# than the band stops the stage.
if {$expected_utilization > $target_utilization + $utilization_band} {
    error [format "floorplan: expected utilization %.2f%% lies above %.2f%% of the fixed outline" \
        [expr {100.0 * $expected_utilization}] [expr {100.0 * ($target_utilization + $utilization_band)}]]
}
if {$expected_utilization < $target_utilization - $utilization_band} {
    puts [format "floorplan: expected utilization below the band, %.0f um2 free for later changes" \
        [expr {($target_utilization - $utilization_band - $expected_utilization) * $core_width * $core_height}]]
}

initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source $flow_dir/scan.tcl
swap_scan_flops

# ------------------------------------------------------------------------------
# Macros and taps
# ------------------------------------------------------------------------------

source $flow_dir/macros.tcl

tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage 2_1_floorplan
