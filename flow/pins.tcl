# ==============================================================================
# pins.tcl : port placement of prach by interface
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_db $results_dir/2_2_pdn.odb
load_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set center_x  [expr {($die_left + $die_right) / 2.0}]

# An edge interval in um, as place_pins reads it
proc span {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}

proc ports {pattern} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }
}

# x extent of a macro, in um
proc macro_span {inst} {
    set box [$inst getBBox]
    list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Spectrum stream (north)
# ------------------------------------------------------------------------------

# The 32 bits of each antenna sit right above the ingest macro that holds it
set ingest_macros [role_macros ingest]
set antennas_per_macro [dict get $macro_roles ingest antennas]
for {set antenna 0} {$antenna < 4} {incr antenna} {
    lassign [macro_span [lindex $ingest_macros [expr {$antenna / $antennas_per_macro}]]] left right
    set bits {}
    for {set bit [expr {32 * $antenna}]} {$bit < 32 * ($antenna + 1)} {incr bit} { lappend bits "spec_tdata\[$bit\]" }
    set_io_pin_constraint -pin_names $bits -region [span top $left $right]
}

# Handshake between the innermost ingest macros of the two halves
set half [expr {[llength $ingest_macros] / 2}]
lassign [macro_span [lindex $ingest_macros [expr {$half - 1}]]] west_left west_right
lassign [macro_span [lindex $ingest_macros end]] east_left east_right
set_io_pin_constraint -pin_names {spec_tvalid spec_tlast spec_tuser spec_tready} -region [span top $west_right $east_left]

# ------------------------------------------------------------------------------
# Result stream (south, center)
# ------------------------------------------------------------------------------

set result_reach 25.0
set_io_pin_constraint -pin_names [ports res_*] \
    -region [span bottom [expr {$center_x - $result_reach}] [expr {$center_x + $result_reach}]]

# ------------------------------------------------------------------------------
# AHB-Lite (south, west part)
# ------------------------------------------------------------------------------

# West of the westmost lane store
set store_left $die_right
foreach inst [role_macros lane] {
    set store_left [expr {min($store_left, [lindex [macro_span $inst] 0])}]
}
set_io_pin_constraint -pin_names [ports ahb_*] -region [span bottom [expr {$die_left + 2.0}] [expr {$store_left - 2.0}]]

# ------------------------------------------------------------------------------
# Clocks, resets and test (west)
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names [concat clk hclk rst_n hresetn test_mode scan_en [ports scan_in*] [ports scan_out*]] \
    -region left:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0

save_stage 2_3_pins
