rtl/prach_pkg.sv
rtl/prach_tables_pkg.sv
model/prach_model_pkg.sv
model/cells/ICGx1_ASAP7_75t_L.sv
model/macros/fakeregfile_128x64.sv
rtl/prach_clock_gate.sv
rtl/prach_regfile_128x64.sv
rtl/prach_lane_product.sv
rtl/prach_lane_twiddle.sv
rtl/prach_lane_butterfly.sv
rtl/prach_lane_power.sv
rtl/prach_lane_write.sv
rtl/prach_lane_sequencer.sv
rtl/prach_lane.sv
tests/unit/prach_lane_tb.sv
