# ==============================================================================
# cts.tcl : clock trees and timing repair of prach
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count 8
load_corner_libraries
read_db $results_dir/3_place.odb
load_constraints
source $flow_dir/spares.tcl
keep_spare_cells 0

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# Every SRAM clock pin hangs on a clock gate of its own. The tree builder
# would balance the SRAMs as a macro tree of their own, clocked well before
# the registers that read them, so the pins leave their gates while the tree
# is built and return to them after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        lappend sram_clock_pins $iterm $net
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off their gates"

# ------------------------------------------------------------------------------
# Trunk of clk
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set center_x    [expr {($core_left + $core_right) / 2.0}]

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins behind a clock pin, through clock gates at any depth
proc registers_behind {iterm} {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} { return [list $iterm] }
    set registers {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} { lappend registers {*}[registers_behind $load] }
    }
    return $registers
}

# A point inside a macro or its halo moves to the edge of the halo that faces
# the middle of the core, where the rows are.
proc clear_of_macros {x y} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left   [expr {[$box xMin] / double($::dbu) - $::macro_halo}]
        set right  [expr {[$box xMax] / double($::dbu) + $::macro_halo}]
        set bottom [expr {[$box yMin] / double($::dbu) - $::macro_halo}]
        set top    [expr {[$box yMax] / double($::dbu) + $::macro_halo}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set y [expr {$bottom + $top > 2 * $::core_middle ? $bottom - 0.5 : $top + 0.5}]
        }
    }
    list $x $y
}

# One trunk buffer at a point, after the driver of a net or before given
# loads; returns the net that it drives
set trunk_cells {}
proc trunk_buffer {name location args} {
    set inst [insert_buffer -buffer_cell $::trunk_buffer -location $location \
        -buffer_name $name -net_name $name {*}$args]
    lappend ::trunk_cells $inst
    [[$::block findInst [get_full_name $inst]] getFirstOutput] getNet
}

# Trunk from the west pin to the center column, then one tap in each half
set tap_clocks {}
if {$clock_trunk} {
    set clock_port [$block findBTerm clk]
    set clock_net  [$clock_port getNet]

    # Each load of clk goes to the half that holds its registers, a clock
    # gate by the mean place of the registers behind it.
    set side_loads {west {} east {}}
    set side_x     {west {} east {}}
    set register_y {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set xs {}
        foreach register [registers_behind $iterm] {
            lassign [$register getAvgXY] found x y
            lappend xs [expr {$x / double($dbu)}]
            lappend register_y [expr {$y / double($dbu)}]
        }
        set side [expr {[mean $xs] < $center_x ? "west" : "east"}]
        dict lappend side_loads $side [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        dict set side_x $side [concat [dict get $side_x $side] $xs]
    }
    if {![llength [dict get $side_loads west]] || ![llength [dict get $side_loads east]]} {
        error "cts: the registers of clk lie in one half only"
    }

    # Both taps stand at the mean distance of the registers from the center
    # line, so that the two branches are equal.
    set tap_offset [expr {($center_x - [mean [dict get $side_x west]] + [mean [dict get $side_x east]] - $center_x) / 2.0}]
    set tap_y      [mean $register_y]
    set center     [clear_of_macros $center_x $tap_y]

    # From the pin to the center, one buffer at most every trunk_spacing; the
    # port's own driver takes the first stretch.
    set start    [list $core_left [expr {[[$clock_port getBBox] yCenter] / double($dbu)}]]
    set distance [expr {abs([lindex $center 0] - [lindex $start 0]) + abs([lindex $center 1] - [lindex $start 1])}]
    set segments [expr {int(ceil($distance / $trunk_spacing))}]
    set net $clock_net
    for {set stage 1} {$stage < $segments} {incr stage} {
        set share [expr {double($stage) / $segments}]
        set location [clear_of_macros \
            [expr {[lindex $start 0] + $share * ([lindex $center 0] - [lindex $start 0])}] \
            [expr {[lindex $start 1] + $share * ([lindex $center 1] - [lindex $start 1])}]]
        set net [trunk_buffer clk_trunk $location -net [get_nets [$net getName]]]
    }
    trunk_buffer clk_center $center -net [get_nets [$net getName]]

    # Split at the center into two equal branches
    foreach side {west east} sign {-1 1} {
        set tap [clear_of_macros [expr {$center_x + $sign * $tap_offset}] $tap_y]
        set tap_net [trunk_buffer clk_${side}_tap $tap -load_pins [dict get $side_loads $side]]
        puts [format "cts: clk %s tap at (%.1f, %.1f) with %d loads" $side {*}$tap [llength [dict get $side_loads $side]]]
        lappend tap_clocks clk_$side [$tap_net getFirstOutput]
    }
    puts [format "cts: clk trunk of %d buffers to the center at (%.1f, %.1f)" [llength $trunk_cells] {*}$center]

    # Repair would size or remove the trunk buffers
    set_dont_touch $trunk_cells
    detailed_placement
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The limits hold at SS, so the typical corner's 60 ps at the clock pins
# holds with margin.
set tree_max_slew 60
set tree_max_skew 30

# From the clk pin the builder moves sinks between the trunk buffers, and on
# nets given with -clk_nets it leaves the gated branches unbalanced (650 ps of
# skew in run 012). Each tap output is therefore the source of a clock of its
# own while the trees are built, which keeps the split as placed and has the
# gated branches of each half balanced below their tap.
set clk_period [get_property [get_clocks clk] period]
foreach {name iterm} $tap_clocks {
    create_clock -name $name -period $clk_period \
        [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Settings of the layout program itself, from the tools folder
set cts_tool_options {}
if {[info exists ::env(CTS_HOOK)]} { source $::env(CTS_HOOK) }

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_slew $tree_max_slew \
    -max_skew $tree_max_skew \
    {*}$cts_tool_options

foreach {name iterm} $tap_clocks { delete_clock [get_clocks $name] }
keep_spare_cells

# ------------------------------------------------------------------------------
# Entry delay
# ------------------------------------------------------------------------------

# The tree builder takes no latency target, so each clock's arrivals are set
# to the published table by buffers between its pin and the root of its
# tree, which delay every register, gate and SRAM of the clock alike.
foreach {clock masters} $clock_entry_buffers {
    set net [[$block findBTerm $clock] getNet]
    lassign [[$block findBTerm $clock] getFirstPinLocation] found x y
    set entry_cells {}
    foreach master $masters {
        lappend entry_cells [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
            -location [list [expr {$x / double($dbu) + 2.0}] [expr {$y / double($dbu)}]] \
            -buffer_name ${clock}_entry -net_name ${clock}_entry]
    }
    if {[llength $entry_cells]} { set_dont_touch $entry_cells }
    puts "cts: [llength $entry_cells] entry buffers on $clock ([join $masters {, }])"
}
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins back on the tree
# ------------------------------------------------------------------------------

# Every SRAM gate drives its pins through a buffer beside each pin, and moves
# up the register tree by four buffer levels. The SRAM clock then comes a
# little ahead of the registers that feed it, which takes part of the SRAMs'
# 50 ps of hold off the data paths, and setup into the SRAMs can spare it.
# A gate stops below the root buffer of a gated branch: hung on the clock
# gate's own output with the 4:1 block's four ingest gates, that output
# drove 50 fF at a slew of 280 ps and made the ingest registers 120 ps late.
set sram_gates {}
foreach {iterm net} $sram_clock_pins {
    $iterm connect $net
    set gate [[$net getFirstOutput] getInst]
    if {$gate ni $sram_gates} { lappend sram_gates $gate }
}

set db [ord::get_db]
set sram_gate_levels 4
foreach gate $sram_gates {
    $gate swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    for {set level 0} {$level < $sram_gate_levels} {incr level} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set upper [[$driver getFirstInput] getNet]
        set upper_driver [$upper getFirstOutput]
        if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} break
        set net $upper
    }
    $clock_pin disconnect
    $clock_pin connect $net
}

foreach {iterm net} $sram_clock_pins {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set outward [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
    set location [list [expr {$x / double($dbu) + $outward * ($macro_halo + 1.0)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
        -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location $location -buffer_name sram_clock_buffer -net_name sram_clock
}
detailed_placement

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

source $flow_dir/scan.tcl
order_scan_chains_by_leaf

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
load_constraints
bound_reset_flag_bypass
time_scan_enable_hold
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Hold repair may use the LVT delay cells that the fractional-drive rule bars:
# each gives about three buffers' delay in less area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# In shift mode the tester releases a reset pin with the clock, and the
# synchronizer, clocked late in the tree, needs up to 70 ps more removal time
# than the wire gives. Func mode holds no hold check on these pins (they are
# asynchronous there), so repair never pads them: each pin reaches its
# synchronizer's clear pins through a fixed delay chain instead. Recovery in
# func mode has some 800 ps to spare. The hresetn chain is one cell shorter,
# because the pin must also reach the core's in-reset flag synchronizer
# through the clear arc within the bound of the constraints, which this
# stage's timer cannot see. With two cells that synchronizer keeps 66 to
# 90 ps of removal in shift at FF on the layouts of run 042.
set reset_delay_cells {rst_n 3 hresetn 2}
set delay_chain {}
# Placement repair may have put a slew buffer between a pin and its clear
# pins, so the chain goes on the net that holds them.
foreach port {rst_n hresetn} {
    set clear_pins {}
    set clear_nets {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] in {RESETN SETN}} {
                lappend clear_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                if {$net ni $clear_nets} { lappend clear_nets $net }
            } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    if {![llength $clear_pins]} { error "cts: $port reaches no clear pin" }
    # Setup repair may also have split them over buffers; they then all move
    # to the net nearest the pin, ahead of the chain.
    if {[llength $clear_nets] > 1} {
        set first_net [lindex $clear_nets 0]
        foreach pin $clear_pins {
            set iterm [$block findITerm [get_full_name $pin]]
            if {[$iterm getNet] eq $first_net} continue
            $iterm disconnect
            $iterm connect $first_net
        }
        puts "cts: the clear pins of $port came from [llength $clear_nets] nets and now hang on [$first_net getName]"
    }
    for {set stage 0} {$stage < [dict get $reset_delay_cells $port]} {incr stage} {
        set delay_cell [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $clear_pins \
            -buffer_name ${port}_delay -net_name ${port}_delayed]
        lappend delay_chain $delay_cell
        set clear_pins [get_pins -of_objects $delay_cell -filter "direction == input"]
    }
}

# Sign-off wants a buffer or pad at each port that switches, and the AHB read
# mux drove its pins directly. Every output gets a buffer of its own.
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L

# So does every input that meets logic, the reset pins ahead of their delay
# chains too. Repair takes the buffers off ports that have a delay and a
# driver, so these and the chains are kept from it.
set input_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk}} continue
    set net [$bterm getNet]
    set logic_loads [lmap iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {![llength $logic_loads]} continue
    lappend input_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -buffer_name input_buffer -net_name input_net]
}
set_dont_touch [concat $input_buffers $delay_chain]

# The tree as built, before any repair, for the hold budget
save_stage 4_1_tree

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------

set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

# Hold from the data ports counts from the mean clock arrival, which moves
# once the tree is routed. With the clock wires estimated here the ingest
# registers came 65 ps after the reference at FF, and 30 ps after it when
# routed (run 018), so repair here padded the spectrum inputs with hold
# cells that setup at SS could not spare. Those paths are repaired from
# global routing on, where the clock wires are nearer their final form.
set data_ports [get_ports {spec_* res_tready ahb_* scan_in*}]
set_false_path -hold -from $data_ports
repair_timing -setup -hold -hold_margin $hold_margin
unset_path_exceptions -hold -from $data_ports
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report_file $results_dir/4_cts_timing.rpt
report_worst_slack -max > $report_file
report_worst_slack -min >> $report_file
report_tns >> $report_file
report_clock_skew >> $report_file
report_clock_latency >> $report_file
report_checks -path_delay max -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -fields {slew cap fanout} >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

# ------------------------------------------------------------------------------
# Clock arrivals against the published table
# ------------------------------------------------------------------------------

# A parent has integrated the block on the published arrivals, so the mean
# register arrival of each clock at both corners is held to the table before
# routing. The table gives its reference register's early and late arrival,
# and the middle of the two stands for the mean, since the views pick the
# register nearest it. The wires estimated here give later arrivals than the
# routed and extracted tree, by the level's measured offset, which is taken
# off first.
set arrival_bound 10.0
set arrival_table $project_dir/doc/clock_arrivals.csv
set channel [open $arrival_table]
set arrival_rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel

set arrival_misses {}
set arrival_count 0
foreach row $arrival_rows {
    lassign [split $row ,] row_level clock corner pin early late
    if {$row_level ne $level_name} continue
    set estimated [mean_clock_arrival $clock [dict get {SS slow FF fast} $corner]]
    set measured  [expr {$estimated - [dict get $clock_arrival_offsets $clock $corner]}]
    set published [expr {($early + $late) / 2.0}]
    set moved     [expr {$measured - $published}]
    puts [format "cts: %s at %s mean arrival %.1f ps estimated, %.1f ps expected routed, published %.1f ps, moved %+.1f ps" \
        $clock $corner $estimated $measured $published $moved]
    if {abs($moved) > $arrival_bound} { lappend arrival_misses "$clock at $corner" }
    incr arrival_count
}
if {$arrival_count != 4} {
    error "cts: $arrival_table holds $arrival_count rows of $level_name, not 4"
}
if {[llength $arrival_misses]} {
    error "cts: clock arrivals moved more than $arrival_bound ps from the published table: [join $arrival_misses {, }]"
}

save_stage 4_cts
