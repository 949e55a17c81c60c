tests/scan/prach_scan_tb.sv
