# ==============================================================================
# unit.sdc : trial synthesis constraints of one prach unit
# ==============================================================================

# A unit alone has no outside budgets: its ports get a fifth of the period of
# the clock that the unit has, clk before hclk.

set unit_clocks {}
foreach {port period uncertainty} {clk 739.8 27 hclk 4000.0 120} {
    if {[llength [get_ports -quiet $port]] == 0} continue
    create_clock -name $port -period $period [get_ports $port]
    set_clock_uncertainty -setup $uncertainty [get_clocks $port]
    lappend unit_clocks $port
}

set unit_clock  [lindex $unit_clocks 0]
set unit_budget [expr {0.2 * [get_property [get_clocks $unit_clock] period]}]
set unit_inputs [delete_from_list [all_inputs] [get_ports -quiet {clk hclk}]]
set_input_delay  $unit_budget -clock $unit_clock $unit_inputs
set_output_delay $unit_budget -clock $unit_clock [all_outputs]
set_load 4.0 [all_outputs]

# Crossings in a unit that holds both clocks are bounded as at the top
if {[llength $unit_clocks] == 2} {
    # Core to AHB synchronizer inputs: one core period, without tree latency
    set_max_delay 739.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # AHB to core held data and synchronizer inputs: the same bound
    set_max_delay 739.8 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
}
