# ==============================================================================
# eco.tcl : last timing repairs on the routed prach
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count 8
load_corner_libraries
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
load_constraints
bound_reset_flag_bypass
time_scan_enable_hold
set_propagated_clock [all_clocks]
source $flow_dir/spares.tcl
keep_spare_cells

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# The functional constraints hold scan_en and test_mode constant, which hides
# the slew of their buffer trees, and on routed wires the scan_en tree came
# out 80 ps over the slow corner's limit. Their violations are counted and
# repaired with the case analysis lifted.
set test_ports [get_ports {scan_en test_mode}]

# Setup and hold WNS in ps, and the count of slew, capacitance and fanout
# violations, on extracted wires
proc routed_timing {} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::results_dir/6_eco.spef
    foreach corner [dict keys $::timing_corners] { read_spef -corner $corner $::results_dir/6_eco.spef }
    unset_case_analysis $::test_ports
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 $::test_ports
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $violations
}

lassign [routed_timing] setup_wns hold_wns violations
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps, %d electrical violations" \
    $setup_wns $hold_wns $violations]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only what misses is repaired. Fill leaves the rows first, so that new and
# resized cells find room, and comes back after the touched nets are routed.
if {$setup_wns < 0 || $hold_wns < 0 || $violations > 0} {
    remove_fillers
    global_route -start_incremental
    unset_case_analysis $test_ports
    repair_design
    set_case_analysis 0 $test_ports
    repair_timing -setup -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -output_drc $results_dir/6_eco_drc.rpt \
        -droute_end_iter 64 \
        -or_seed 1 \
        -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement

    lassign [routed_timing] setup_wns hold_wns violations
    puts [format "eco: repaired setup WNS %.1f ps, hold WNS %.1f ps, %d electrical violations" \
        $setup_wns $hold_wns $violations]
} else {
    puts "eco: nothing to repair"
}

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------

# An SLVT cell whose outputs keep this much setup slack becomes its LVT twin,
# which has the same footprint and pins, so no wire changes. Clock cells
# and cells without a timed output stay. A swap on a path that then ends
# below the setup floor (10 ps, or the WNS before the swaps where that is
# lower) or below the hold floor is undone, and a rise in electrical
# violations undoes every swap.
set vt_swap_slack 60.0
set vt_floor      [expr {min(10.0, $setup_wns)}]
set vt_hold_floor [expr {min($hold_margin, $hold_wns)}]
set db    [ord::get_db]
set block [ord::get_db_block]

proc electrical_violations {} {
    unset_case_analysis $::test_ports
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 $::test_ports
    return $count
}
set violations_before [electrical_violations]

proc output_slack {inst} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || [string is alpha $slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set swapped [dict create]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_SL $master] || [string match ICG* $master]} continue
    set name [get_full_name $inst]
    if {[string match clkbuf_* $name] || [string match spare_* $name]} continue
    set slack [output_slack $inst]
    if {$slack eq "" || $slack < $vt_swap_slack} continue
    set twin [$db findMaster [regsub {_SL$} $master _L]]
    if {$twin eq "NULL"} continue
    set odb_inst [$block findInst $name]
    if {[$odb_inst isDoNotTouch]} continue
    $odb_inst swapMaster $twin
    dict set swapped $name $master
}
set first_count [dict size $swapped]

# Paths under a floor give back their swaps, until none is left
for {set round 0} {$round < 6} {incr round} {
    set undone 0
    set path_ends [concat \
        [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $vt_floor] \
        [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $vt_hold_floor]]
    foreach path_end $path_ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $swapped $name]} continue
            [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
            dict unset swapped $name
            incr undone
        }
    }
    if {$undone == 0} break
}
if {[electrical_violations] > $violations_before} {
    dict for {name master} $swapped { [$block findInst $name] swapMaster [$db findMaster $master] }
    puts "eco: the swaps added electrical violations and are all undone"
    set swapped [dict create]
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: %d SLVT cells to LVT, %d of them undone, setup WNS %.1f ps, hold WNS %.1f ps, %d electrical violations" \
    [dict size $swapped] [expr {$first_count - [dict size $swapped]}] $setup_after $hold_after [electrical_violations]]
if {$setup_after < $vt_floor - 0.05 || $hold_after < $vt_hold_floor - 0.05} {
    error "eco: threshold recovery left setup WNS $setup_after ps and hold WNS $hold_after ps"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report_file $results_dir/6_eco_timing.rpt
report_worst_slack -max > $report_file
report_worst_slack -min >> $report_file
report_tns >> $report_file
report_clock_skew >> $report_file
report_checks -path_delay max -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -fields {slew cap fanout} >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
write_spare_table $results_dir/6_eco_spares.txt

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

write_db  $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $final_dir/$design_top.v
