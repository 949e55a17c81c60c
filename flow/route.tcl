# ==============================================================================
# route.tcl : global and detailed routing of prach
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count 8
load_corner_libraries
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
load_constraints
bound_reset_flag_bypass
time_scan_enable_hold
set_propagated_clock [all_clocks]
source $flow_dir/spares.tcl
keep_spare_cells

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# M1 carries only pins and rails, and nothing is routed above M7, which leaves
# M8 and M9 to the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# An overflow stops the stage: detailed routing of a congested die does not
# converge, and the placement has to change instead.
global_route -congestion_report_file $results_dir/5_1_congestion.rpt

estimate_parasitics -global_routing
set period     [get_property [get_clocks clk] period]
set setup_wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns   [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: global route setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]

# Repair on the global routes, then route the changed nets again
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: after repair setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]

# Detailed routing starts only from timing within 2% of the period
if {$setup_wns < -0.02 * $period || $hold_wns < -0.02 * $period} {
    error "route: timing at global route is too far off to route in detail"
}
save_stage 5_1_grt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

check_antennas -report_file $results_dir/5_1_antenna.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_report $results_dir/5_2_route_drc.rpt

proc route_violations {} {
    set channel [open $::drc_report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 64 \
    -or_seed 1 \
    -verbose 1

# A few SRAM pins share their row with the SRAM's own supply bars, and a
# first route can leave violations at them. Further passes keep the routed
# wires and work on what is left.
for {set pass 0} {$pass < 2 && [route_violations] > 0} {incr pass} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -or_seed 1 -verbose 1
}
puts "route: [route_violations] violations left after detailed routing"
if {[route_violations] > 0} {
    save_stage 5_2_route_failed
    error "route: the detailed route is not clean"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

check_antennas -report_file $results_dir/5_2_antenna.rpt
set report_file $results_dir/5_route_timing.rpt
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/5_route.spef
foreach corner [dict keys $timing_corners] { read_spef -corner $corner $results_dir/5_route.spef }
report_worst_slack -max > $report_file
report_worst_slack -min >> $report_file
report_tns >> $report_file
report_design_area >> $report_file

save_stage 5_route
