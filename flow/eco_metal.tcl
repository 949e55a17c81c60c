# ==============================================================================
# eco_metal.tcl : metal-only change on the spare cells of the routed prach
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count 4
load_corner_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
set db    [ord::get_db]
set block [ord::get_db_block]

# The start capture lies under the clk trunk, which runs on M6, so new wires
# are kept to M2 to M4 as in release 1.2's change
set eco_signal_layers M2-M4
set_routing_layers -signal $eco_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $eco_signal_layers $routing_adjustment

# ------------------------------------------------------------------------------
# Timing before the change
# ------------------------------------------------------------------------------

set test_ports [get_ports {scan_en test_mode}]

# Setup and hold WNS and TNS in ps, and the count of slew, capacitance and
# fanout violations, on extracted wires
proc routed_timing {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::results_dir/$name.spef
    foreach corner [dict keys $::timing_corners] { read_spef -corner $corner $::results_dir/$name.spef }
    unset_case_analysis $::test_ports
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 $::test_ports
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] $violations
}

set timing_before [routed_timing eco_before]
puts [format "eco: before setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d electrical violations" \
    {*}$timing_before]

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

# Master, place, orientation, status and dont_touch of every cell, fillers
# included, to be compared after routing
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]
}

set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [cell_state $inst]
    $inst setPlacementStatus LOCKED
}
set_dont_touch [get_cells *]

# ------------------------------------------------------------------------------
# Reconnections
# ------------------------------------------------------------------------------

set touched_nets {}
set used_spares {}

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

# A net that lost a pin is routed anew. One that only gained pins keeps its
# wire, and the router adds the branches.
proc touch {net lost} {
    set name [$net getName]
    if {[dict exists $::touched_nets $name]} { set lost [expr {$lost || [dict get $::touched_nets $name]}] }
    dict set ::touched_nets $name $lost
}

# dont_touch is lifted for the reconnection alone, on the cell and its nets
proc with_touch {objects script} {
    set locked {}
    foreach object $objects {
        lappend locked [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects state $locked { $object setDoNotTouch $state }
}

# A net that a reconnection joins must already have a driver, a cell output
# or an input port, so that no pin is left open
proc driven_net {name} {
    set net [find_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $net }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $net }
    }
    error "eco: net $name has no driver"
}

proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# A spare is taken only while every input sits on its tie net and its
# output is open
proc use_spare {name inputs output_pin output_name} {
    set inst [find_instance $name]
    if {![string match spare_* $name]} { error "eco: $name is no spare cell" }

    # A used flop belongs in a scan chain of its own clock, which this stage
    # does not make, so a change that needs one is refused here
    if {[[$inst getMaster] isSequential]} { error "eco: $name is a spare flop, and this stage joins no chain" }
    set output [find_pin $inst $output_pin]
    if {[$output getNet] ne "NULL"} { error "eco: $name/$output_pin is connected already" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} { error "eco: $name/[[$iterm getMTerm] getName] is not tied" }
    }
    if {[$::block findNet $output_name] ne "NULL"} { error "eco: net $output_name exists already" }
    set output_net [odb::dbNet_create $::block $output_name]
    foreach {pin net_name} $inputs {
        set iterm [find_pin $inst $pin]
        set tie [$iterm getNet]
        set net [driven_net $net_name]
        with_touch [list $inst $tie $net] {
            $iterm disconnect
            $iterm connect $net
        }
        touch $tie 1
        touch $net 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [tie_net [$iterm getNet]]} { error "eco: $name/[[$iterm getMTerm] getName] is left tied" }
    }
    with_touch [list $inst] { $output connect $output_net }
    touch $output_net 0
    lappend ::used_spares $name
}

proc move_load {inst_name pin old_name new_name} {
    set inst [find_instance $inst_name]
    set iterm [find_pin $inst $pin]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne $old_name} { error "eco: $inst_name/$pin is not on $old_name" }
    set new_net [driven_net $new_name]
    with_touch [list $inst $old_net $new_net] {
        $iterm disconnect
        $iterm connect $new_net
    }
    touch $old_net 1
    touch $new_net 0
}

# Routes of the touched nets are updated when the session of edits closes
global_route -start_incremental

source $::env(ECO_LIST)

# A driver left without loads stays in place with its inputs connected
set unloaded {}
dict for {name lost} $touched_nets {
    set net [find_net $name]
    if {[$net getITermCount] + [$net getBTermCount] == 1} { lappend unloaded $name }
}
puts "eco: [llength $used_spares] spares used: [lsort $used_spares]"
puts "eco: [llength $unloaded] nets left without loads: [lsort $unloaded]"

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

# Every untouched net is held, and its wire checksum is kept, to count the
# nets that the router shifts to make room
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set sum 0
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        set sum [expr {($sum * 31 + [$wire getData $index]) & 0xffffffff}]
    }
    list $count $sum
}

set all_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set all_shapes [$net getName] [wire_shape $net]
}

dict for {name lost} $touched_nets {
    set wire [[find_net $name] getWire]
    if {$lost && $wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched_nets] nets to route"
global_route -end_incremental

set drc_report $results_dir/eco_route_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 64 \
    -or_seed 1 \
    -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: $violations violations left after detailed routing"

set timing_after [routed_timing eco_after]
puts [format "eco: after setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d electrical violations" \
    {*}$timing_after]

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    dict set state_after [$inst getName] [cell_state $inst]
}
set added   0
set removed 0
set moved   0
set resized 0
foreach name [dict keys $state_after] {
    if {![dict exists $base_cells $name]} { incr added }
}
dict for {name before} $base_cells {
    if {![dict exists $state_after $name]} {
        incr removed
        continue
    }
    set after [dict get $state_after $name]
    if {[lindex $before 0] ne [lindex $after 0]} { incr resized }
    if {[lrange $before 1 2] ne [lrange [dict get $state_after $name] 1 2]} { incr moved }
}

set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $all_shapes $name] || [dict get $all_shapes $name] ne [wire_shape $net]} { lappend rerouted $name }
}
set shifted {}
foreach name $rerouted {
    if {![dict exists $touched_nets $name]} { lappend shifted $name }
}
puts "eco: cells added $added, removed $removed, moved $moved, resized $resized"
puts "eco: [llength $rerouted] nets rerouted, [dict size $touched_nets] touched and [llength $shifted] shifted by the router"
puts "eco: shifted [lsort $shifted]"
puts "eco: touched [lsort [dict keys $touched_nets]]"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report_file $results_dir/eco_metal_timing.rpt
report_worst_slack -max > $report_file
report_worst_slack -min >> $report_file
report_tns >> $report_file
report_checks -path_delay max -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -fields {slew cap fanout} >> $report_file
foreach name $used_spares {
    report_checks -path_delay max -through [get_pins $name/Y] -fields {slew cap fanout} >> $report_file
    report_checks -path_delay min -through [get_pins $name/Y] -fields {slew cap fanout} >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Placement status and dont_touch as release 1.3 had them
dict for {name before} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus [lindex $before 3]
    $inst setDoNotTouch [lindex $before 4]
}
foreach net $held_nets { $net setDoNotTouch 0 }

lassign $timing_after setup_wns setup_tns hold_wns hold_tns electrical
if {$violations > 0 || $electrical > 0 || $setup_wns < 0 || $hold_wns < 0 || $added + $removed + $moved + $resized > 0} {
    write_db $results_dir/eco_failed.odb
    error "eco: the changed layout is not clean or not metal-only"
}

write_db  $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $final_dir/$design_top.v
