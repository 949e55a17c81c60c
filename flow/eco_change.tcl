# ==============================================================================
# eco_change.tcl : functional change on the routed prach
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir scan.tcl]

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

# The register block lies under the clk trunk, which runs on M6. New wires
# are kept to M2 to M4, because crossings on M5 and M7 load the trunk and
# make the port paths of clk late.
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
# Lock
# ------------------------------------------------------------------------------

# Every cell of release 1.1 keeps its place and size. The status is put back
# before the database is written, so that only the change differs.
set old_status {}
set old_instances [$block getInsts]
foreach inst $old_instances {
    dict set old_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch] [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
}
set_dont_touch [get_cells *]

# Cells that had no load in release 1.1, left out of the check after the edits
set unloaded_before {}
foreach inst $old_instances {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} { dict set unloaded_before [$inst getName] 1 }
    }
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set added_instances {}
set removed_instances {}
set touched_nets {}
set clock_references {}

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

proc find_pin {inst_name pin} {
    set iterm [[find_instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    return $iterm
}

# A touched net that lost a pin, or whose pins moved, is routed anew. One
# that only gained pins keeps its wire, and the router adds the branches.
proc touch {net {lost 1}} {
    if {$net eq "NULL"} return
    set name [$net getName]
    if {[dict exists $::touched_nets $name]} { set lost [expr {$lost || [dict get $::touched_nets $name]}] }
    dict set ::touched_nets $name $lost
}

# Edits of a locked cell lift its dont_touch for the edit alone
proc with_touch {inst script} {
    set locked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    uplevel 1 $script
    $inst setDoNotTouch $locked
}

proc eco_add_instance {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} { error "eco: instance $name exists already" }
    lappend ::added_instances $inst
}

proc eco_add_net {name} {
    if {[odb::dbNet_create $::block $name] eq "NULL"} { error "eco: net $name exists already" }
}

proc eco_connect {inst_name pin net_name} {
    set iterm [find_pin $inst_name $pin]
    set net [find_net $net_name]
    with_touch [$iterm getInst] { $iterm connect $net }
    touch $net 0
}

proc eco_reconnect {inst_name pin old_name new_name} {
    set iterm [find_pin $inst_name $pin]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne $old_name} {
        error "eco: $inst_name/$pin is not on $old_name"
    }
    set new_net [find_net $new_name]
    with_touch [$iterm getInst] {
        $iterm disconnect
        $iterm connect $new_net
    }
    touch $old_net
    touch $new_net 0
}

proc eco_clock_from {inst_name pin reference} {
    dict set ::clock_references $inst_name [list $pin $reference]
}

proc eco_remove_instance {name} {
    set inst [find_instance $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
            error "eco: $name still drives [$net getName]"
        }
        touch $net
    }
    lappend ::removed_instances "$name [[$inst getMaster] getName]"
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}

# Routes of the touched nets are updated when the session of edits closes
global_route -start_incremental

source $::env(ECO_EDITS)

# Nets left without any connection go with their wires
set removed_nets 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
        incr removed_nets
    }
}

# No cell may be left without a load by the edits
foreach inst [$block getInsts] {
    if {[dict exists $unloaded_before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
            error "eco: [$inst getName] is left without a load"
        }
    }
}
puts "eco: [llength $added_instances] cells added, [llength $removed_instances] removed, $removed_nets nets removed"

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Each added register becomes the scan flop of the same drive under its own
# name, on the clock leaf and scan enable net of its reference register
set added_flops {}
dict for {name clock} $clock_references {
    lassign $clock pin reference
    set flop [find_instance $name]
    set reference_flop [find_instance $reference]
    if {![regsub {^DFFHQN(x[123]_)} [[$flop getMaster] getName] {SDFH\1} twin_name]} {
        error "eco: $name is no DFFHQN flop"
    }
    set nets {}
    foreach flop_pin {D QN} { dict set nets $flop_pin [[$flop findITerm $flop_pin] getNet] }
    set position [lsearch -exact $added_instances $flop]
    odb::dbInst_destroy $flop
    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    set added_instances [lreplace $added_instances $position $position $flop]
    dict for {flop_pin net} $nets { [$flop findITerm $flop_pin] connect $net }
    foreach flop_pin [list $pin SE] {
        set net [[$reference_flop findITerm $flop_pin] getNet]
        [$flop findITerm $flop_pin] connect $net
        touch $net 0
    }
    lappend added_flops $flop
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# New cells go to free sites beside their loads. Old cells stay where they
# are, and fillers are taken out only where a new cell lands on them.
set rows {}
foreach row [$block getRows] { dict lappend rows [lindex [$row getOrigin] 1] $row }
set row_ys      [lsort -integer [dict keys $rows]]
set site_width  [[[lindex [dict get $rows [lindex $row_ys 0]] 0] getSite] getWidth]
set row_height  [[[lindex [dict get $rows [lindex $row_ys 0]] 0] getSite] getHeight]

proc is_filler {inst} {
    set master_name [[$inst getMaster] getName]
    foreach pattern $::fill_cells { if {[string match $pattern $master_name]} { return 1 } }
    return 0
}

proc is_placed {inst} {
    expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}
}

# Centre of the placed cells on a cell's nets, loads first
proc target_of {inst} {
    set loads {}
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![is_placed $other_inst]} continue
            if {[$iterm isOutputSignal]} { lappend loads [$other_inst getLocation] } else { lappend drivers [$other_inst getLocation] }
        }
    }
    set points [expr {[llength $loads] ? $loads : $drivers}]
    if {![llength $points]} { return "" }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc loads_placed {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {![is_placed [$other getInst]]} { return 0 }
        }
    }
    return 1
}

proc spans_of {row_y left right} {
    set spans {}
    foreach span [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}] {
        if {[lindex $span 1] > $left && [lindex $span 0] < $right} { lappend spans $span }
    }
    lsort -integer -index 0 $spans
}

# Nearest free site-aligned span of a row to target_x, or ""
proc free_spot {row width target_x} {
    lassign [$row getOrigin] origin_x row_y
    set row_end [expr {$origin_x + [$row getSiteCount] * $::site_width}]
    set best ""
    set start $origin_x
    foreach span [concat [spans_of $row_y $origin_x $row_end] [list [list $row_end $row_end]]] {
        lassign $span span_start span_end
        set x [expr {max($start, min($target_x, $span_start - $width))}]
        set x [expr {$origin_x + (($x - $origin_x + $::site_width - 1) / $::site_width) * $::site_width}]
        if {$x + $width <= $span_start && ($best eq "" || abs($x - $target_x) < abs($best - $target_x))} {
            set best $x
        }
        set start [expr {max($start, $span_end)}]
    }
    return $best
}

# The row that holds a cell at x, y, when the cell is on its sites
proc row_at {x y width} {
    if {![dict exists $::rows $y]} { return "" }
    foreach row [dict get $::rows $y] {
        set origin_x [lindex [$row getOrigin] 0]
        set row_end [expr {$origin_x + [$row getSiteCount] * $::site_width}]
        if {$x >= $origin_x && $x + $width <= $row_end && ($x - $origin_x) % $::site_width == 0} { return $row }
    }
    return ""
}

proc claim_spot {inst row x} {
    set row_y [lindex [$row getOrigin] 1]
    set before [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set kept {}
    foreach filler [expr {[dict exists $::fillers $row_y] ? [dict get $::fillers $row_y] : {}}] {
        lassign $filler filler_left filler_right filler_inst
        if {$filler_right <= $x || $filler_left >= $right} {
            lappend kept $filler
            continue
        }
        $filler_inst setDoNotTouch 0
        odb::dbInst_destroy $filler_inst
        incr ::fillers_removed
    }
    dict set ::fillers $row_y $kept
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    dict lappend ::occupied $row_y [list $x $right]
    # A cell placed for the first time adds pins to its nets, a moved cell
    # takes its pins away from the wires
    if {[lindex $before 2] in {NONE UNPLACED}} {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] 0 }
    } elseif {[list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $before} {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}

# Cells that are legal where they stand keep their place, and the rest are
# placed loads first. Each cell that is moved has its nets routed anew.
proc place_cells {instances} {
    set ::occupied {}
    set ::fillers {}
    foreach inst [$::block getInsts] {
        if {![is_placed $inst] || $inst in $instances} continue
        set box [$inst getBBox]
        if {[is_filler $inst]} {
            dict lappend ::fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
            continue
        }
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
            dict lappend ::occupied $y [list [$box xMin] [$box xMax]]
        }
    }

    set unplaced {}
    foreach inst $instances {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set row [expr {[is_placed $inst] ? [row_at $x $y $width] : ""}]
        if {$row ne "" && $y == [lindex [$row getOrigin] 1] && ![llength [spans_of $y $x [expr {$x + $width}]]]} {
            claim_spot $inst $row $x
        } else {
            $inst setPlacementStatus NONE
            lappend unplaced $inst
        }
    }

    set moved [llength $unplaced]
    while {[llength $unplaced]} {
        set ready [lmap inst $unplaced { expr {[loads_placed $inst] ? $inst : [continue]} }]
        if {![llength $ready]} {
            set ready [lmap inst $unplaced { expr {[target_of $inst] ne "" ? $inst : [continue]} }]
        }
        if {![llength $ready]} { error "eco: [llength $unplaced] new cells have no placed neighbour" }
        foreach inst $ready {
            lassign [target_of $inst] target_x target_y
            set width [[$inst getMaster] getWidth]
            set best ""
            foreach row_y $::row_ys {
                set distance_y [expr {abs($row_y - $target_y)}]
                if {$best ne "" && $distance_y >= [lindex $best 0]} continue
                foreach row [dict get $::rows $row_y] {
                    set x [free_spot $row $width $target_x]
                    if {$x eq ""} continue
                    set cost [expr {$distance_y + abs($x - $target_x)}]
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x] }
                }
            }
            if {$best eq ""} { error "eco: no free site for [$inst getName]" }
            claim_spot $inst [lindex $best 1] [lindex $best 2]
        }
        set unplaced [lmap inst $unplaced { expr {$inst in $ready ? [continue] : $inst} }]
    }
    return $moved
}

set fillers_removed 0
place_cells $added_instances
puts "eco: [llength $added_instances] cells placed, $fillers_removed fillers taken out"

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------

# The scan input behind a net, through the buffers, hold buffers and
# inverters that repair placed on the links
proc next_scan_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set found [next_scan_flop [$output getNet]]
        if {$found ne "NULL"} { return $found }
    }
    return "NULL"
}

proc chain_flops {chain} {
    set flop [next_scan_flop [[$::block findBTerm "scan_in\[$chain\]"] getNet]]
    set flops {}
    while {$flop ne "NULL"} {
        lappend flops $flop
        set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    return $flops
}

# An added flop goes into the hclk chain ahead of its nearest flop on the
# same clock leaf, never ahead of the first, whose link the port's budget sets
foreach flop $added_flops {
    set chain_members [lrange [chain_flops $ahb_scan_chain] 1 end]
    set leaf [[$flop findITerm CLK] getNet]
    lassign [$flop getLocation] flop_x flop_y
    set next ""
    foreach member $chain_members {
        if {[[$member findITerm CLK] getNet] ne $leaf} continue
        lassign [$member getLocation] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$next eq "" || $distance < [lindex $next 0]} { set next [list $distance $member] }
    }
    if {$next eq ""} { error "eco: no flop of chain $ahb_scan_chain on the leaf of [$flop getName]" }
    set next [lindex $next 1]
    set link [[$next findITerm SI] getNet]
    with_touch $next {
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    }
    [$flop findITerm SI] connect $link
    touch $link
    touch [[$flop findITerm QN] getNet] 0
    puts "eco: [$flop getName] joins chain $ahb_scan_chain ahead of [$next getName]"
}
set chain_length [llength [chain_flops $ahb_scan_chain]]
puts "eco: chain $ahb_scan_chain holds $chain_length flops"

check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

# Every untouched net is held, so that repair leaves it alone
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

# Checksum of each held wire, to count those that the router shifts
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
set held_shapes {}
foreach net $held_nets { dict set held_shapes [$net getName] [wire_shape $net] }

set drc_report $results_dir/eco_route_drc.rpt
set rerouted_nets {}

proc route_touched {} {
    dict for {name lost} $::touched_nets {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set ::rerouted_nets $name 1
        set wire [$net getWire]
        if {$lost && $wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $::touched_nets] nets to route"
    set ::touched_nets {}
    global_route -end_incremental
    detailed_route \
        -output_drc $::drc_report \
        -droute_end_iter 64 \
        -or_seed 1 \
        -verbose 1
    set channel [open $::drc_report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "eco: $count violations left after detailed routing"
    filler_placement $::fill_cells
    global_connect
    check_placement
    return $count
}

set violations [route_touched]
set timing_after [routed_timing eco_after]
puts [format "eco: routed setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d electrical violations" \
    {*}$timing_after]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only the touched nets are open to repair, since every other net and every
# old cell is held. Its new cells and sizes are placed as the cone's were.
lassign $timing_after setup_wns setup_tns hold_wns hold_tns electrical
if {$setup_wns < 0 || $hold_wns < 0 || $electrical > 0} {
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $old_status [$inst getName]]} { dict set new_cells [$inst getName] [[$inst getMaster] getName] }
    }
    global_route -start_incremental
    unset_case_analysis $test_ports
    repair_design
    set_case_analysis 0 $test_ports
    repair_timing -setup -hold -hold_margin $hold_margin
    set repair_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_status $name] || [is_filler $inst]} continue
        lappend repair_cells $inst
        if {![dict exists $new_cells $name] || [dict get $new_cells $name] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        }
    }
    set moved [place_cells $repair_cells]
    puts "eco: repair placed $moved cells"
    check_placement -verbose
    set violations [route_touched]
    set timing_after [routed_timing eco_repaired]
    puts [format "eco: repaired setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d electrical violations" \
        {*}$timing_after]
}

# ------------------------------------------------------------------------------
# Counts against the plan
# ------------------------------------------------------------------------------

set added_count 0
foreach inst [$block getInsts] {
    if {![dict exists $old_status [$inst getName]] && ![is_filler $inst]} { incr added_count }
}
set moved_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_status $name] || [is_filler $inst]} continue
    if {[lrange [dict get $old_status $name] 2 3] ne [list [$inst getLocation] [$inst getOrient]]} { incr moved_count }
}
set shifted_nets {}
foreach net $held_nets {
    if {[wire_shape $net] ne [dict get $held_shapes [$net getName]]} { lappend shifted_nets [$net getName] }
}
set channel [open $::env(ECO_PLAN)]
set plan [read $channel]
close $channel
foreach {label figure} [list "cells added" $added_count "cells removed" [llength $removed_instances] \
        "cells moved" $moved_count "nets rerouted" [expr {[dict size $rerouted_nets] + [llength $shifted_nets]}]] {
    regexp -line "^$label +(\\d+)" $plan -> expected
    puts [format "eco: %-14s %6d planned %6d" $label $figure $expected]
}
puts "eco: fillers taken out $fillers_removed, router violations $violations"
puts "eco: [llength $shifted_nets] held nets shifted by the router: [lsort $shifted_nets]"
foreach entry $removed_instances { puts "eco: removed $entry" }
foreach flop $added_flops { puts "eco: added flop [$flop getName] ([[$flop getMaster] getName])" }

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report_file $results_dir/eco_change_timing.rpt
report_worst_slack -max > $report_file
report_worst_slack -min >> $report_file
report_tns >> $report_file
report_clock_skew >> $report_file
report_checks -path_delay max -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -fields {slew cap fanout} >> $report_file
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_*]] -fields {slew cap fanout} >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

lassign $timing_after setup_wns setup_tns hold_wns hold_tns electrical
if {$violations > 0 || $electrical > 0 || $setup_wns < 0 || $hold_wns < 0} {
    write_db $results_dir/eco_failed.odb
    error "eco: the changed layout is not clean"
}

# Placement status and dont_touch as release 1.1 had them
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_status $name]} {
        lassign [dict get $old_status $name] status locked
        $inst setPlacementStatus $status
        $inst setDoNotTouch $locked
    } else {
        $inst setDoNotTouch 0
    }
}
foreach net $held_nets { $net setDoNotTouch 0 }

write_db  $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $final_dir/$design_top.v
