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

# x extent of the first macro whose name matches, in um
proc macro_span {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]]
    }
    error "pins: no macro matches $pattern"
}

# ------------------------------------------------------------------------------
# Spectrum stream (north)
# ------------------------------------------------------------------------------

# Each antenna's 32 bits sit right above the macro that accumulates them
for {set antenna 0} {$antenna < 4} {incr antenna} {
    set ram  [expr {$antenna / 2}]
    set half [expr {$antenna % 2}]
    lassign [macro_span "*u_ram_${ram}?u_macro_${half}"] left right
    set bits {}
    for {set bit [expr {32 * $antenna}]} {$bit < 32 * ($antenna + 1)} {incr bit} { lappend bits "spec_tdata\[$bit\]" }
    set_io_pin_constraint -pin_names $bits -region [span top $left $right]
}

# Handshake between the two inner antenna macros
lassign [macro_span "*u_ram_0?u_macro_1"] west_left west_right
lassign [macro_span "*u_ram_1?u_macro_1"] east_left east_right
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

# West of the westmost lane store, below the antenna macros
lassign [macro_span "*u_store_*"] store_left store_right
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_store_* [$inst getName]]} {
        set store_left [expr {min($store_left, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set_io_pin_constraint -pin_names [ports ahb_*] -region [span bottom [expr {$die_left + 2.0}] [expr {$store_left - 2.0}]]

# ------------------------------------------------------------------------------
# Clocks, resets and test (west)
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names [concat clk hclk rst_n hresetn test_mode scan_en [ports scan_in*] [ports scan_out*]] \
    -region left:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0

save_stage 2_3_pins
