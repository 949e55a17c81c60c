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
# Macros by role
# ------------------------------------------------------------------------------

# The level's settings give each role its master, count and instance pattern.
# Instances of a role are taken in the order of their names, so the first
# half of each role lies in the west.
set macros_by_role {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set role [macro_role $inst]
    if {$role eq ""} {
        error "macros: [$inst getName] ([[$inst getMaster] getName]) has no role in the floorplan"
    }
    dict lappend macros_by_role $role $inst
}
dict for {role spec} $macro_roles {
    set found [expr {[dict exists $macros_by_role $role] ? [llength [dict get $macros_by_role $role]] : 0}]
    if {$found != [dict get $spec count]} {
        error "macros: expected [dict get $spec count] $role macros, found $found"
    }
    dict set macros_by_role $role [sort_by_name [dict get $macros_by_role $role]]
}

set ingest_macros   [dict get $macros_by_role ingest]
set store_macros    [dict get $macros_by_role lane]
set pdp_macro       [dict get $macros_by_role combiner]
set ingest_per_half [expr {[llength $ingest_macros] / 2}]

set ram_master [[lindex $ingest_macros 0] getMaster]
set rf_master  [[lindex $pdp_macro 0] getMaster]
set ram_width  [expr {[$ram_master getWidth]  / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set rf_width   [expr {[$rf_master getWidth]   / double($dbu)}]

# ------------------------------------------------------------------------------
# Columns of the west half, from the center outwards
# ------------------------------------------------------------------------------

# Every macro has its pins on the west edge in R0, so MY turns them east.
# Each pair faces its pins across a channel that holds the pair's logic:
# butterflies between the two lane stores, and accumulators between two
# antenna macros, or between the one ingest macro of a half and the stores.
# The center column keeps sequencer, reference, peak search and result FIFO
# round the combiner store.
set center_half_width [expr {max(20.0, 0.09 * ($core_right - $core_left))}]
set store_channel     18.0

set store_inner_x  [expr {$center_x - $center_half_width - $rf_width}]
set store_outer_x  [expr {$store_inner_x - $store_channel - $rf_width}]
if {$ingest_per_half ni {1 2}} {
    error "macros: no column plan for $ingest_per_half ingest macros a half"
}
if {$ingest_per_half == 2} {
    set ingest_inner_x [expr {$store_outer_x - $ingest_gap - $ram_width}]
    set channel_edge $ingest_inner_x
} else {
    set channel_edge $store_outer_x
}

# An outer ingest macro in the corner leaves no cells behind it, and its
# pair's logic then fills the wider channel in front of its pins.
if {$ingest_outer_in_corner} {
    set ingest_outer_x [expr {$core_left + $macro_halo}]
} else {
    set ingest_outer_x [expr {$channel_edge - $ingest_channel - $ram_width}]
    if {$ingest_outer_x - $core_left < 12.0} {
        error "macros: the core is too narrow for the macro columns"
    }
}

set ingest_columns [list $ingest_outer_x MY]
if {$ingest_per_half == 2} {
    lappend ingest_columns $ingest_inner_x R0
}

# Macro pins sit on the M4 track grid only if the origin is a multiple of the
# M4 pitch, so the north row snaps down to stay inside the core.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set ingest_y [expr {floor(($core_top - $ram_height) / $m4_pitch) * $m4_pitch}]

# The south row stands one halo above the core edge, which leaves a channel
# free of rows under it. Some nets reach a store's pins from behind it, round
# its south end, and with the stores flush with the edge the single row of
# gcells there overflowed.
set store_y  [expr {ceil(($core_bottom + $macro_halo) / $m4_pitch) * $m4_pitch}]

# SRAM pins are 24 nm squares on the pin edge, reached along M4, where the
# vias of M4 stop on M3 tracks. With a track through the far end of the pins,
# the router ran the wire ends into the SRAM's own supply bars, and with the
# pin centres on tracks every such macro kept violations there. Each macro
# moves by less than one M3 pitch so that its pin centres lie halfway between
# tracks, with a track just outside the pin edge. Mirroring alone does not
# keep that, since it moves the centres by half a pitch in this core.
set m3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_step
set pin_half_width 12

proc snap_to_pin_track {x orient width} {
    set edge [expr {round(($orient eq "R0" ? $x : $x + $width) * $::dbu)}]
    set center [expr {$orient eq "R0" ? $edge + $::pin_half_width : $edge - $::pin_half_width}]
    set offset [expr {($center - $::m3_origin - $::m3_step / 2) % $::m3_step}]
    set shift [expr {$offset <= $::m3_step / 2 ? -$offset : $::m3_step - $offset}]
    expr {$x + $shift / double($::dbu)}
}

# An M5 track that crosses a pin within 20 nm of its outer end gives the
# router a via whose M4 pad comes too close to the supply bar behind the pin.
# R0 stores with such a track 3, 9 and 15 nm into their pins kept 300 to 700
# violations there, while 21 and 39 nm routed clean. Each macro moves by whole
# M3 pitches, which keep its pin centres where they lie between the M3
# tracks, until no M5 track lies there.
set pin_track_clearance 20
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step

proc clear_pin_of_m5_track {x orient width} {
    for {set step 0} {$step < 4} {incr step} {
        set moved [expr {$x + $step * $::m3_step / double($::dbu)}]
        set edge [expr {round(($orient eq "R0" ? $moved : $moved + $width) * $::dbu)}]
        set depth [expr {$orient eq "R0" ? ($::m5_origin - $edge) % $::m5_step : ($edge - $::m5_origin) % $::m5_step}]
        if {$depth > $::pin_track_clearance} { return $moved }
    }
    error "macros: no place near $x keeps M5 tracks off the pins"
}

# West half: x, orientation facing the channel. The east half mirrors it,
# within a pitch.
proc place_mirrored {west_inst east_inst west_x y west_orient width} {
    set west_x [clear_pin_of_m5_track [snap_to_pin_track $west_x $west_orient $width] $west_orient $width]
    set east_orient [expr {$west_orient eq "R0" ? "MY" : "R0"}]
    set east_x [expr {$::core_left + $::core_right - $west_x - $width}]
    set east_x [clear_pin_of_m5_track [snap_to_pin_track $east_x $east_orient $width] $east_orient $width]
    place_macro -macro_name [$west_inst getName] -location [list $west_x $y] -orientation $west_orient
    place_macro -macro_name [$east_inst getName] -location [list $east_x $y] -orientation $east_orient
}

# Ingest macros of the west half from the outside in, mirrored in the east.
# The east half takes its macros in reverse, so that the antennas run in
# ascending order from west to east, under the spectrum bits.
foreach {x orient} $ingest_columns west [lrange $ingest_macros 0 [expr {$ingest_per_half - 1}]] \
    east [lreverse [lrange $ingest_macros $ingest_per_half end]] {
    place_mirrored $west $east $x $ingest_y $orient $ram_width
}

# Lane 0 stores in the west, lane 1 mirrored in the east
place_mirrored [lindex $store_macros 0] [lindex $store_macros 2] $store_outer_x $store_y MY $rf_width
place_mirrored [lindex $store_macros 1] [lindex $store_macros 3] $store_inner_x $store_y R0 $rf_width

# Combiner store on the center line, pins west
place_macro -macro_name [[lindex $pdp_macro 0] getName] \
    -location [list [clear_pin_of_m5_track [snap_to_pin_track [expr {$center_x - $rf_width / 2.0}] R0 $rf_width] R0 $rf_width] $store_y] \
    -orientation R0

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

# A channel widened by the corner move holds the pair's logic at full density
set channels {}
if {$ingest_per_half == 2 && !$ingest_outer_in_corner} {
    lappend channels [expr {$ingest_outer_x + $ram_width}] $ingest_channel $ingest_y $ram_height
}
lappend channels [expr {$store_outer_x + $rf_width}] $store_channel $store_y [expr {[$rf_master getHeight] / double($dbu)}]
foreach {left_edge width y height} $channels {
    set inner [expr {$macro_halo + $pin_strip}]
    foreach x [list $left_edge [expr {$core_left + $core_right - $left_edge - $width}]] {
        if {$width > 2 * $inner} {
            create_blockage -region [list [expr {$x + $inner}] $y [expr {$x + $width - $inner}] [expr {$y + $height}]] \
                -max_density $channel_density
        }
    }
}
