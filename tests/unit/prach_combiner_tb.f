rtl/prach_pkg.sv
rtl/prach_clock_gate.sv
rtl/prach_regfile_128x64.sv
rtl/prach_combiner.sv
model/cells/ICGx1_ASAP7_75t_L.sv
model/macros/fakeregfile_128x64.sv
tests/unit/prach_combiner_tb.sv
