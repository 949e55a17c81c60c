# ==============================================================================
# prach_shift.sdc : scan shift mode constraints of prach
# ==============================================================================

set constraints_dir [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clk_period  10000.0
set hclk_period 10000.0
source [file join $constraints_dir clocks.tcl]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds test_mode high, so the reset pins drive the domain resets
# directly and the tester controls them.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Boundary and variation
# ------------------------------------------------------------------------------

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir derates.tcl]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock  [at_mean_arrival hclk]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The tester drives and samples every port 40% of the period from the edge of
# the domain that the port serves.
set core_delay [expr {0.4 * $clk_period}]
set ahb_delay  [expr {0.4 * $hclk_period}]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[15]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq scan_out[15]}]
set scan_enable  [get_ports scan_en]
set core_inputs  [delete_from_list $data_inputs [concat $ahb_inputs $scan_enable]]
set core_outputs [delete_from_list [all_outputs] $ahb_outputs]

set_input_delay  {*}$core_clock -max $core_delay $core_inputs
set_input_delay  {*}$core_clock -min 0           $core_inputs
set_output_delay {*}$core_clock -max $core_delay $core_outputs
set_output_delay {*}$core_clock -min 0           $core_outputs
set_input_delay  {*}$ahb_clock  -max $ahb_delay  $ahb_inputs
set_input_delay  {*}$ahb_clock  -min 0           $ahb_inputs
set_output_delay {*}$ahb_clock  -max $ahb_delay  $ahb_outputs
set_output_delay {*}$ahb_clock  -min 0           $ahb_outputs

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en gets a port budget rather than a case value, so that the switch
# between shift and capture is timed at 100 MHz at both corners and a parent
# can time it through the model. Chains 0 to 14 and their clock gates are on
# clk.
set_input_delay  {*}$core_clock -max $core_delay $scan_enable
set_input_delay  {*}$core_clock -min 0           $scan_enable

# Chain 15 and the AHB clock gates take scan_en on hclk, which is asynchronous
# to clk. With the clk budget alone their pins would fall under the crossing
# bound, which has no hold check, so the same budget is added on hclk.
set_input_delay  {*}$ahb_clock  -max $ahb_delay  -add_delay $scan_enable
set_input_delay  {*}$ahb_clock  -min 0           -add_delay $scan_enable

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

source [file join $constraints_dir crossings.tcl]
