model/cells/ICGx1_ASAP7_75t_L.sv
tests/xcheck/prach_xcheck_tb.sv
