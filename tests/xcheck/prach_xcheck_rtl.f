model/macros/fakeram_256x64.sv
model/macros/fakeregfile_128x64.sv
model/cells/ICGx1_ASAP7_75t_L.sv
tests/xcheck/prach_xcheck_tb.sv
