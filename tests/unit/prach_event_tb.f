rtl/prach_sync.sv
rtl/prach_event_sender.sv
rtl/prach_event_receiver.sv
tests/unit/prach_event_tb.sv
