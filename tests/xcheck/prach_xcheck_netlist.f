tests/xcheck/prach_xcheck_tb.sv
