model/macros/fakeram_256x64.sv
model/macros/fakeregfile_128x64.sv
tests/scan/prach_scan_tb.sv
