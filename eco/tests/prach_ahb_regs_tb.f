build/eco/src/rtl/prach_pkg.sv
build/eco/src/rtl/prach_sync.sv
build/eco/src/rtl/prach_event_receiver.sv
build/eco/src/rtl/prach_ahb_regs.sv
eco/tests/prach_ahb_regs_tb.sv
