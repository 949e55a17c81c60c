rtl/prach_pkg.sv
rtl/prach_clock_gate.sv
rtl/prach_regfile_128x64.sv
rtl/prach_peak_fit.sv
rtl/prach_peak.sv
model/prach_model_pkg.sv
model/cells/ICGx1_ASAP7_75t_L.sv
model/macros/fakeregfile_128x64.sv
tests/unit/prach_peak_tb.sv
