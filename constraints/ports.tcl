# ==============================================================================
# ports.tcl : drivers and loads at the prach boundary
# ==============================================================================

set clock_ports [get_ports {clk hclk}]
set data_inputs [delete_from_list [all_inputs] $clock_ports]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4.0 [all_outputs]
