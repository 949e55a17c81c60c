rtl/prach_pkg.sv
rtl/prach_tables_pkg.sv
rtl/prach_clock_gate.sv
rtl/prach_refgen.sv
model/prach_model_pkg.sv
model/cells/ICGx1_ASAP7_75t_L.sv
tests/unit/prach_refgen_tb.sv
