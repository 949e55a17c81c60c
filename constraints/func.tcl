# ==============================================================================
# func.tcl : functional mode constraints of both speed grades
# ==============================================================================

# The grade's mode file sets clk_period and hclk_period (ps) first

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.tcl]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds test_mode low, so the reset synchronizers drive the
# domain resets.
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds scan_en low, so every scan flop loads its data input
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Boundary and variation
# ------------------------------------------------------------------------------

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir derates.tcl]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock  [at_mean_arrival hclk]

# ------------------------------------------------------------------------------
# Spectrum stream (clk)
# ------------------------------------------------------------------------------

set spectrum_inputs [get_ports {spec_tdata[*] spec_tvalid spec_tlast spec_tuser}]
set_input_delay  {*}$core_clock -max 400 $spectrum_inputs
set_input_delay  {*}$core_clock -min   0 $spectrum_inputs
set_output_delay {*}$core_clock -max 450 [get_ports spec_tready]
set_output_delay {*}$core_clock -min   0 [get_ports spec_tready]

# ------------------------------------------------------------------------------
# Result stream (clk)
# ------------------------------------------------------------------------------

set result_outputs [get_ports {res_tdata[*] res_tvalid}]
set_output_delay {*}$core_clock -max 360 $result_outputs
set_output_delay {*}$core_clock -min   0 $result_outputs
set_input_delay  {*}$core_clock -max 500 [get_ports res_tready]
set_input_delay  {*}$core_clock -min   0 [get_ports res_tready]

# ------------------------------------------------------------------------------
# AHB-Lite slave (hclk)
# ------------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$ahb_clock -max 1800 $ahb_inputs
set_input_delay  {*}$ahb_clock -min    0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 1800 $ahb_outputs
set_output_delay {*}$ahb_clock -min    0 $ahb_outputs

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains 0 to 14 hold clk registers and chain 15 holds hclk registers. The
# ports carry no traffic here, but the last flop of each chain still drives
# its scan_out, so both ends get 40% of their chain's period.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_delay [expr {0.4 * $clk_period}]
set ahb_scan_delay  [expr {0.4 * $hclk_period}]
set_input_delay  {*}$core_clock -max $core_scan_delay $core_scan_inputs
set_input_delay  {*}$core_clock -min 0                $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0                $core_scan_outputs
set_input_delay  {*}$ahb_clock  -max $ahb_scan_delay  [get_ports {scan_in[15]}]
set_input_delay  {*}$ahb_clock  -min 0                [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_clock  -max $ahb_scan_delay  [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_clock  -min 0                [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset pin asserts its domain reset through the clear pins of its
# synchronizer, so the clear-to-output arcs are timed here. The timer leaves
# them out by default.
if {[llength [info commands sta::set_preset_clr_arcs_enabled]] > 0} {
    sta::set_preset_clr_arcs_enabled 1
}

# Interface specification section 9 states how soon each reset pin reaches
# the logic behind it, and specification section 6.3 counts clock edges from
# these bounds. 1479.6 ps is two core periods of the 1351.68 MHz grade, so at
# either grade every register of a domain takes its reset by the third clk
# edge or the second hclk edge after the pin falls.
#
# The timer of the layout stages has no clear arcs and reaches past the clear
# pins only through the test-mode bypass, a path that func never takes. Those
# stages set reset_bounds_on_bypass, which keeps the bounds at one hclk
# period, and the stages from the clock tree bound the bypass of the AHB flag
# path more tightly (flow settings). The sign-off timing and make
# worst-paths judge the real paths.
set reset_reach 1479.6
if {[info exists ::reset_bounds_on_bypass] && $::reset_bounds_on_bypass} {
    set reset_reach $hclk_period
}

# rst_n reaches every core register, clock gate and SRAM input, the first
# stage of the core in-reset flag's synchronizer on hclk, and spec_tready and
# res_tvalid as the neighbours sample them, their output budgets included.
set_max_delay $reset_reach -ignore_clock_latency -from [get_ports rst_n]

# The layout stages time nothing past the clear pins of the core reset
# synchronizer, so the delay chain ahead of them gets one core period of its
# own, which they can see.
set core_reset_clear_pins [get_pins {u_core_reset.*/RESETN}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_clear_pins

# Same paths: assertion is asynchronous, so no hold relation exists
set_false_path -hold -from [get_ports rst_n]

# hresetn reaches every AHB register
set_max_delay $reset_reach -ignore_clock_latency -from [get_ports hresetn]

# ahb_hreadyout as the master samples it, its 1.8 ns budget included, within
# one hclk period, so a data phase that ends at the second hclk edge after the
# fall or later gets the wait state of interface specification section 5
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn] -to [get_ports ahb_hreadyout]

# The core takes the AHB in-reset flag through u_ctrl.u_level_sync, bit 1.
# The pin must reach its first stage within one core period of the
# 1351.68 MHz grade at both grades, which gives the window at the pin of
# interface specification section 6.2 and the clk edge count of
# specification section 6.3.
set reset_flag_bound 739.8
set reset_flag_pins [get_pins {u_ctrl.u_level_sync.first_stage[1]*/D}]
set_max_delay $reset_flag_bound -ignore_clock_latency -from [get_ports hresetn] -to $reset_flag_pins

# Same paths: assertion is asynchronous, so no hold relation exists
set_false_path -hold -from [get_ports hresetn]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

source [file join $constraints_dir crossings.tcl]
