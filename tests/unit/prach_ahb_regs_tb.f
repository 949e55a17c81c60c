rtl/prach_pkg.sv
rtl/prach_sync.sv
rtl/prach_event_receiver.sv
rtl/prach_ahb_regs.sv
tests/unit/prach_ahb_regs_tb.sv
