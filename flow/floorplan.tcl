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

# The die is exactly four times as wide as tall: with margin m on every side,
# sites = (aspect * rows * row height + (2 * aspect - 2) * m) / site width.
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_width  [expr {[[$db findMaster $tap_master] getWidth] / double($dbu)}]

set rows 1
while 1 {
    set sites [expr {round(($outline_aspect * $rows * $row_height + (2 * $outline_aspect - 2) * $core_margin) / $site_width)}]
    set core_width [expr {$sites * $site_width}]
    set core_area  [expr {$core_width * $rows * $row_height}]
    set tap_area   [expr {$rows * (ceil($core_width / $tap_distance) + 1) * $tap_width * $row_height}]
    if {($placed_area + $macro_area + $tap_area) / $core_area <= $target_utilization} break
    incr rows
}

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, after repair and tree %.1f um2, macros %.1f um2" \
    $cell_area $scan_area $placed_area $macro_area]
puts [format "floorplan: %d rows of %d sites, core %.3f x %.3f um, expected utilization %.1f%%" \
    $rows $sites $core_width [expr {$rows * $row_height}] \
    [expr {100.0 * ($placed_area + $macro_area + $tap_area) / $core_area}]]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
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
