# ==============================================================================
# pins.tcl : port placement of prach in a fixed order
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_db $results_dir/2_2_pdn.odb
load_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set center_x   [expr {($die_left + $die_right) / 2.0}]
set center_y   [expr {($die_bottom + $die_top) / 2.0}]

# Each pin is a minimum-width stub of its layer, one via landing long, on
# the die edge. Its centre moves to the nearest track of its layer.
set pin_width  0.024
set pin_length 0.084

proc place_port {name edge position} {
    switch -- $edge {
        north { set layer $::pin_layer_vertical;   set location [list $position $::die_top];    set size [list $::pin_width $::pin_length] }
        south { set layer $::pin_layer_vertical;   set location [list $position $::die_bottom]; set size [list $::pin_width $::pin_length] }
        west  { set layer $::pin_layer_horizontal; set location [list $::die_left $position];   set size [list $::pin_length $::pin_width] }
    }
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "pins: no port $name"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Ports of one group from the first position on, a pitch apart, in the
# direction of the edge's order
proc place_group {group edge first step} {
    set position $first
    foreach name [dict get $::pin_groups $group] {
        place_port $name $edge $position
        set position [expr {$position + $step}]
    }
}

proc group_length {groups} {
    set pins 0
    foreach group $groups { incr pins [llength [dict get $::pin_groups $group]] }
    expr {($pins - [llength $groups]) * $::pin_pitch + ([llength $groups] - 1) * $::group_gap}
}

# Groups one after the other, the whole run centred on a point
proc place_run {groups edge middle direction} {
    set position [expr {$middle - $direction * [group_length $groups] / 2.0}]
    foreach group $groups {
        place_group $group $edge $position [expr {$direction * $::pin_pitch}]
        set pins [llength [dict get $::pin_groups $group]]
        set position [expr {$position + $direction * (($pins - 1) * $::pin_pitch + $::group_gap)}]
    }
}

proc macro_box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box xMax]] { expr {$value / double($::dbu)} }
}

# ------------------------------------------------------------------------------
# Spectrum stream (north)
# ------------------------------------------------------------------------------

# Bits 0 to 63 (antennas 0 and 1) lie in the west half and bits 64 to 127 in
# the east half, ascending from west to east. Each ingest macro takes the
# bits of the antennas that it holds, either centred over it or starting off
# its pin edge and running towards the center, as the level's settings say.
set ingest_macros [lsort -real -index 0 [lmap inst [role_macros ingest] { list [lindex [macro_box $inst] 0] $inst }]]
set bits_per_macro [expr {32 * [dict get $macro_roles ingest antennas]}]
set spectrum_bits  [concat [dict get $pin_groups spectrum_west] [dict get $pin_groups spectrum_east]]

foreach entry $ingest_macros {
    set inst [lindex $entry 1]
    lassign [macro_box $inst] left right
    set index [lsearch -exact [lmap item $ingest_macros { lindex $item 1 }] $inst]
    set bits  [lrange $spectrum_bits [expr {$index * $bits_per_macro}] [expr {($index + 1) * $bits_per_macro - 1}]]
    set length [expr {([llength $bits] - 1) * $pin_pitch}]
    switch -- [lindex $spectrum_span 0] {
        over_macro {
            set first [expr {($left + $right - $length) / 2.0}]
        }
        off_pin_edge {
            set offset [lindex $spectrum_span 1]
            if {[$inst getOrient] eq "MY"} {
                set first [expr {$right + $offset}]
            } else {
                set first [expr {$left - $offset - $length}]
            }
        }
        default { error "pins: unknown spectrum span $spectrum_span" }
    }
    set position $first
    foreach name $bits {
        place_port $name north $position
        set position [expr {$position + $pin_pitch}]
    }
}

# Handshake on the center line, between the two halves
place_run spectrum_handshake north $center_x 1

# ------------------------------------------------------------------------------
# Result stream (south, center)
# ------------------------------------------------------------------------------

place_run result south $center_x 1

# ------------------------------------------------------------------------------
# AHB-Lite (south, west part)
# ------------------------------------------------------------------------------

# Centred between the west edge and the westmost lane store
set store_left $die_right
foreach inst [role_macros lane] {
    set store_left [expr {min($store_left, [lindex [macro_box $inst] 0])}]
}
place_run {ahb_control ahb_address ahb_write_data ahb_read_data ahb_response} south \
    [expr {($die_left + $store_left) / 2.0}] 1

# ------------------------------------------------------------------------------
# Clocks, resets and test (west)
# ------------------------------------------------------------------------------

# North to south, centred on the longest stretch of the edge with no macro
# behind it, so that the clock and scan nets need not cross a corner macro
set covered {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] / double($dbu) - $die_left > 4.0 * $macro_halo} continue
    lappend covered [list [expr {[$box yMin] / double($dbu) - $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
set free_from $die_bottom
set stretches {}
foreach span [lsort -real -index 0 $covered] {
    lappend stretches [list $free_from [lindex $span 0]]
    set free_from [expr {max($free_from, [lindex $span 1])}]
}
lappend stretches [list $free_from $die_top]
set longest [lindex [lsort -real -decreasing -index 0 [lmap span $stretches { list [expr {[lindex $span 1] - [lindex $span 0]}] {*}$span }]] 0]
place_run [dict get $edge_groups west] west [expr {([lindex $longest 1] + [lindex $longest 2]) / 2.0}] -1

save_stage 2_3_pins
