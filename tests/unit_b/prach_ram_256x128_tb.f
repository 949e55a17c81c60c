rtl/prach_clock_gate.sv
rtl_b/prach_ram_256x128.sv
model/cells/ICGx1_ASAP7_75t_L.sv
model/macros_b/fakeram_256x128.sv
tests/unit_b/prach_ram_256x128_tb.sv
