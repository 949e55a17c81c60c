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

# Shift mode holds scan_en high, so every scan flop loads its scan input and
# every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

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
set core_inputs  [delete_from_list $data_inputs $ahb_inputs]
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
# Clock domain crossings
# ------------------------------------------------------------------------------

source [file join $constraints_dir crossings.tcl]
