rtl/prach_clock_gate.sv
rtl/prach_ram_256x128.sv
rtl/prach_regfile_128x64.sv
model/cells/ICGx1_ASAP7_75t_L.sv
model/macros/fakeram_256x64.sv
model/macros/fakeregfile_128x64.sv
tests/unit/prach_sram_tb.sv
