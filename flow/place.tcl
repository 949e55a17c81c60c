# ==============================================================================
# place.tcl : scan stitching, placement and timing repair of prach
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count 4
load_libraries
read_db $results_dir/2_3_pins.odb
load_constraints
source $flow_dir/scan.tcl

# Settings of the layout program itself, from the tools folder
if {[info exists ::env(PLACE_HOOK)]} { source $::env(PLACE_HOOK) }

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Logic fills the free core at this density, which leaves room for the clock
# tree and hold buffers in every bin.
set place_density 0.60

# Each SRAM and its halo, which has no rows, are closed to global placement,
# so that setup repair times cells at positions that legalization keeps.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set halo_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [list [expr {max([$box xMin] / double($dbu) - $macro_halo, [$core xMin] / double($dbu))}] \
                     [expr {max([$box yMin] / double($dbu) - $macro_halo, [$core yMin] / double($dbu))}] \
                     [expr {min([$box xMax] / double($dbu) + $macro_halo, [$core xMax] / double($dbu))}] \
                     [expr {min([$box yMax] / double($dbu) + $macro_halo, [$core yMax] / double($dbu))}]]
    create_blockage -region $region
    lappend halo_boxes [lmap value $region {expr {round($value * $dbu)}}]
}

# Standard cells that overlap an SRAM or its halo
proc cells_in_halos {boxes} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set box [$inst getBBox]
        foreach halo $boxes {
            lassign $halo left bottom right top
            if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                incr count
                break
            }
        }
    }
    return $count
}

# Chains follow a first placement, then placement runs again with them
global_placement -density $place_density
stitch_scan_chains
global_placement -incremental -timing_driven -routability_driven -density $place_density
puts "place: [cells_in_halos $halo_boxes] cells in SRAM halos after global placement"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source $flow_dir/spares.tcl
add_spare_cells
keep_spare_cells 0

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The placer stops at 10% density overflow, which leaves a few hundred cells
# over the edges of the closed halos. They are legalized before repair, so
# that repair times the positions that the rows give them.
detailed_placement
puts "place: [cells_in_halos $halo_boxes] cells in SRAM halos after legalization"

estimate_parasitics -placement

# The functional constraints hold scan_en and test_mode constant, and repair
# leaves the nets of constant ports unbuffered. Both nets reach every scan flop
# or reset, so the case analysis is lifted while they get their buffer trees.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_timing -setup
puts "place: repair ended at WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
puts "place: legal rows at WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, [cells_in_halos $halo_boxes] cells in SRAM halos"
set report_file $results_dir/3_place_timing.rpt

set macros       [get_cells -filter {ref_name =~ fake*} *]
set macro_inputs [get_pins -of_objects $macros -filter {direction == input && is_clock == false}]
set macro_clocks [get_pins -of_objects $macros -filter {is_clock == true}]
set gate_enables [get_pins -of_objects [get_cells -filter {ref_name =~ ICGx*} *] -filter {name == ENA}]
set register_data   [all_registers -data_pins]
set register_clocks [all_registers -clock_pins]

proc report_heading {file text} {
    set channel [open $file a]
    puts $channel "\n==== $text"
    close $channel
}

report_worst_slack -max > $report_file
report_tns             >> $report_file
foreach {class options} [list \
    "input to register"      [list -from [all_inputs] -to $register_data] \
    "register to output"     [list -from $register_clocks -to [all_outputs]] \
    "register to register"   [list -from $register_clocks -to $register_data] \
    "into SRAM"              [list -to $macro_inputs] \
    "out of SRAM"            [list -from $macro_clocks] \
    "clock gate enable"      [list -to $gate_enables] \
    "clk to hclk"            [list -from [get_clocks clk] -to [get_clocks hclk]] \
    "hclk to clk"            [list -from [get_clocks hclk] -to [get_clocks clk]]] {
    report_heading $report_file $class
    report_checks -path_delay max -fields {slew cap fanout} {*}$options >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
write_spare_table $results_dir/3_place_spares.txt

save_stage 3_place
write_verilog -remove_cells $tap_master $results_dir/3_place.v
