# ==============================================================================
# macros.tcl : SRAM placement of prach by data flow
# ==============================================================================

# Sourced by floorplan.tcl once the rows exist.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set center_x    [expr {($core_left + $core_right) / 2.0}]

# ------------------------------------------------------------------------------
# Macros by master
# ------------------------------------------------------------------------------

# Ingest antenna a lives in u_ram_(a/2).u_macro_(a%2), lane store s of lane l
# in a lane instance numbered l, and the combiner's PDP in u_pdp.
set antenna_macro {}
set store_macro   {}
set pdp_macro     {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeram_256x64" && [regexp {u_ram_(\d)\W+u_macro_(\d)$} $name -> ram half]} {
        dict set antenna_macro [expr {2 * $ram + $half}] $inst
    } elseif {$master eq "fakeregfile_128x64" && [regexp {lane\D*(\d+).*u_store_(\d)\W+u_macro$} $name -> lane store]} {
        dict set store_macro $lane $store $inst
    } elseif {$master eq "fakeregfile_128x64" && [regexp {u_pdp\W+u_macro$} $name]} {
        lappend pdp_macro $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macros: $name ($master) has no place in the floorplan"
    }
}
if {[dict size $antenna_macro] != 4 || [dict size $store_macro] != 2 || [llength $pdp_macro] != 1} {
    error "macros: expected 4 ingest, 2 x 2 lane and 1 combiner macros"
}

set ram_master [[dict get $antenna_macro 0] getMaster]
set rf_master  [[lindex $pdp_macro 0] getMaster]
set ram_width  [expr {[$ram_master getWidth]  / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set rf_width   [expr {[$rf_master getWidth]   / double($dbu)}]

# ------------------------------------------------------------------------------
# Columns of the west half, from the center outwards
# ------------------------------------------------------------------------------

# Every macro has its pins on the west edge in R0, so MY turns them east.
# Each pair faces its pins across a channel that holds the pair's logic:
# accumulators between the two antenna macros, butterflies between the two
# lane stores. The center column keeps sequencer, reference, peak search and
# result FIFO round the combiner store.
set center_half_width [expr {max(20.0, 0.09 * ($core_right - $core_left))}]
set store_channel     18.0
set ingest_channel    18.0
set pair_gap          6.0

set store_inner_x  [expr {$center_x - $center_half_width - $rf_width}]
set store_outer_x  [expr {$store_inner_x - $store_channel - $rf_width}]
set ingest_inner_x [expr {$store_outer_x - $pair_gap - $ram_width}]
set ingest_outer_x [expr {$ingest_inner_x - $ingest_channel - $ram_width}]

if {$ingest_outer_x - $core_left < 15.0} {
    error "macros: the core is too narrow for the macro columns"
}

# Macro pins sit on the M4 track grid only if the origin is a multiple of the
# M4 pitch, so the north row snaps down to stay inside the core.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set ingest_y [expr {floor(($core_top - $ram_height) / $m4_pitch) * $m4_pitch}]
set store_y  [expr {ceil($core_bottom / $m4_pitch) * $m4_pitch}]

# SRAM pins are 24 nm squares on the pin edge, reached along M4. The west
# macro moves by less than one M3 pitch so that its pin centres lie on the M3
# track grid, where the vias of M4 stop. With a track through the far end of
# the pins, the router ran the wire ends into the SRAM's own supply bars. The
# east twin mirrors it and keeps a track just outside its pin edge.
set m3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_step
set pin_half_width 12

proc snap_to_pin_track {x orient width} {
    set edge [expr {round(($orient eq "R0" ? $x : $x + $width) * $::dbu)}]
    set center [expr {$orient eq "R0" ? $edge + $::pin_half_width : $edge - $::pin_half_width}]
    set offset [expr {($center - $::m3_origin) % $::m3_step}]
    set shift [expr {$offset <= $::m3_step / 2 ? -$offset : $::m3_step - $offset}]
    expr {$x + $shift / double($::dbu)}
}

# West half: x, orientation facing the channel. The east half mirrors it.
proc place_mirrored {west_inst east_inst west_x y west_orient width} {
    set west_x [snap_to_pin_track $west_x $west_orient $width]
    set east_x [expr {$::core_left + $::core_right - $west_x - $width}]
    set east_orient [expr {$west_orient eq "R0" ? "MY" : "R0"}]
    place_macro -macro_name [$west_inst getName] -location [list $west_x $y] -orientation $west_orient
    place_macro -macro_name [$east_inst getName] -location [list $east_x $y] -orientation $east_orient
}

# Antennas 0 and 1 in the west, 2 and 3 mirrored in the east
place_mirrored [dict get $antenna_macro 0] [dict get $antenna_macro 2] $ingest_outer_x $ingest_y MY $ram_width
place_mirrored [dict get $antenna_macro 1] [dict get $antenna_macro 3] $ingest_inner_x $ingest_y R0 $ram_width

# Lane 0 stores in the west, lane 1 mirrored in the east
place_mirrored [dict get $store_macro 0 0] [dict get $store_macro 1 0] $store_outer_x $store_y MY $rf_width
place_mirrored [dict get $store_macro 0 1] [dict get $store_macro 1 1] $store_inner_x $store_y R0 $rf_width

# Combiner store on the center line, pins west
place_macro -macro_name [[lindex $pdp_macro 0] getName] \
    -location [list [expr {$center_x - $rf_width / 2.0}] $store_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------------------

# A strip along each pin edge is kept from global placement, so that repair
# can put the hold buffers that every SRAM input needs right at its pins.
set pin_strip 4.32

# The rest of each channel is held to a density that leaves tracks for the
# pins of both macros.
set channel_density 60

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box    [$inst getBBox]
    set left   [expr {[$box xMin] / double($dbu)}]
    set right  [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set strip [list [expr {$left - $macro_halo - $pin_strip}] $bottom [expr {$left - $macro_halo}] $top]
    } else {
        set strip [list [expr {$right + $macro_halo}] $bottom [expr {$right + $macro_halo + $pin_strip}] $top]
    }
    create_blockage -region $strip -soft
}

foreach {left_edge width y height} [list \
    [expr {$ingest_outer_x + $ram_width}] $ingest_channel $ingest_y $ram_height \
    [expr {$store_outer_x + $rf_width}]   $store_channel  $store_y  [expr {[$rf_master getHeight] / double($dbu)}]] {
    set inner [expr {$macro_halo + $pin_strip}]
    foreach x [list $left_edge [expr {$core_left + $core_right - $left_edge - $width}]] {
        if {$width > 2 * $inner} {
            create_blockage -region [list [expr {$x + $inner}] $y [expr {$x + $width - $inner}] [expr {$y + $height}]] \
                -max_density $channel_density
        }
    }
}
