rtl/prach_pkg.sv
rtl/prach_sync.sv
rtl/prach_reset_sync.sv
rtl/prach_event_sender.sv
rtl/prach_event_receiver.sv
rtl/prach_ahb_regs.sv
tests/unit/prach_ahb_error_tb.sv
