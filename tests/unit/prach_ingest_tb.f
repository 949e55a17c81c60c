rtl/prach_pkg.sv
model/cells/ICGx1_ASAP7_75t_L.sv
model/macros/fakeram_256x64.sv
rtl/prach_clock_gate.sv
rtl/prach_ram_256x128.sv
rtl/prach_ingest.sv
tests/unit/prach_ingest_tb.sv
