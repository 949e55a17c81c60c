rtl/prach_pkg.sv
model/cells/ICGx1_ASAP7_75t_L.sv
rtl/prach_clock_gate.sv
rtl/prach_sync.sv
rtl/prach_reset_sync.sv
rtl/prach_event_sender.sv
rtl/prach_event_receiver.sv
rtl/prach_ahb_regs.sv
rtl/prach_config_cdc.sv
rtl/prach_sequencer.sv
rtl/prach_result_fifo.sv
rtl/prach_ctrl.sv
tests/unit/prach_result_stall_tb.sv
