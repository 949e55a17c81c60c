# ==============================================================================
# prach_layout.toml : memories, power, scan and crossings of prach
# ==============================================================================

# Shared by the configurations of both speed grades

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Bump sites of the parent on M9, in two rows 36 um apart (y = 18 and 54 um).
# Each rail has a bump on every fourth M9 strap of its own (10.8 um pitch),
# staggered between the rows, so that bumps of one rail stand 42 to 43.2 um
# apart. A bump feeds the one strap of its rail under its 16 um pad at four
# points.
[power]
sources.VDD = [
    ["M9", 7.68, 12.00], ["M9", 7.68, 16.00], ["M9", 7.68, 20.00], ["M9", 7.68, 24.00],
    ["M9", 50.88, 12.00], ["M9", 50.88, 16.00], ["M9", 50.88, 20.00], ["M9", 50.88, 24.00],
    ["M9", 94.08, 12.00], ["M9", 94.08, 16.00], ["M9", 94.08, 20.00], ["M9", 94.08, 24.00],
    ["M9", 137.28, 12.00], ["M9", 137.28, 16.00], ["M9", 137.28, 20.00], ["M9", 137.28, 24.00],
    ["M9", 180.48, 12.00], ["M9", 180.48, 16.00], ["M9", 180.48, 20.00], ["M9", 180.48, 24.00],
    ["M9", 223.68, 12.00], ["M9", 223.68, 16.00], ["M9", 223.68, 20.00], ["M9", 223.68, 24.00],
    ["M9", 266.88, 12.00], ["M9", 266.88, 16.00], ["M9", 266.88, 20.00], ["M9", 266.88, 24.00],
    ["M9", 29.28, 48.00], ["M9", 29.28, 52.00], ["M9", 29.28, 56.00], ["M9", 29.28, 60.00],
    ["M9", 72.48, 48.00], ["M9", 72.48, 52.00], ["M9", 72.48, 56.00], ["M9", 72.48, 60.00],
    ["M9", 115.68, 48.00], ["M9", 115.68, 52.00], ["M9", 115.68, 56.00], ["M9", 115.68, 60.00],
    ["M9", 158.88, 48.00], ["M9", 158.88, 52.00], ["M9", 158.88, 56.00], ["M9", 158.88, 60.00],
    ["M9", 202.08, 48.00], ["M9", 202.08, 52.00], ["M9", 202.08, 56.00], ["M9", 202.08, 60.00],
    ["M9", 245.28, 48.00], ["M9", 245.28, 52.00], ["M9", 245.28, 56.00], ["M9", 245.28, 60.00],
]
sources.VSS = [
    ["M9", 26.68, 12.00], ["M9", 26.68, 16.00], ["M9", 26.68, 20.00], ["M9", 26.68, 24.00],
    ["M9", 69.88, 12.00], ["M9", 69.88, 16.00], ["M9", 69.88, 20.00], ["M9", 69.88, 24.00],
    ["M9", 113.08, 12.00], ["M9", 113.08, 16.00], ["M9", 113.08, 20.00], ["M9", 113.08, 24.00],
    ["M9", 156.28, 12.00], ["M9", 156.28, 16.00], ["M9", 156.28, 20.00], ["M9", 156.28, 24.00],
    ["M9", 199.48, 12.00], ["M9", 199.48, 16.00], ["M9", 199.48, 20.00], ["M9", 199.48, 24.00],
    ["M9", 242.68, 12.00], ["M9", 242.68, 16.00], ["M9", 242.68, 20.00], ["M9", 242.68, 24.00],
    ["M9", 285.88, 12.00], ["M9", 285.88, 16.00], ["M9", 285.88, 20.00], ["M9", 285.88, 24.00],
    ["M9", 5.08, 48.00], ["M9", 5.08, 52.00], ["M9", 5.08, 56.00], ["M9", 5.08, 60.00],
    ["M9", 48.28, 48.00], ["M9", 48.28, 52.00], ["M9", 48.28, 56.00], ["M9", 48.28, 60.00],
    ["M9", 91.48, 48.00], ["M9", 91.48, 52.00], ["M9", 91.48, 56.00], ["M9", 91.48, 60.00],
    ["M9", 134.68, 48.00], ["M9", 134.68, 52.00], ["M9", 134.68, 56.00], ["M9", 134.68, 60.00],
    ["M9", 177.88, 48.00], ["M9", 177.88, 52.00], ["M9", 177.88, 56.00], ["M9", 177.88, 60.00],
    ["M9", 221.08, 48.00], ["M9", 221.08, 52.00], ["M9", 221.08, 56.00], ["M9", 221.08, 60.00],
    ["M9", 264.28, 48.00], ["M9", 264.28, 52.00], ["M9", 264.28, 56.00], ["M9", 264.28, 60.00],
]

# ------------------------------------------------------------------------------
# Scan, added after placement
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after the first global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes  = ["func"]
reason = "the core reset pin enters through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_ahb_reset.first_stage", "u_ahb_reset.second_stage"]
modes  = ["func"]
reason = "the AHB reset pin enters through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each synchronizer asserts its output at once, so that no port accepts a transfer in reset; every register behind it takes that output as a synchronous reset, held for at least 20 clk and 4 hclk cycles by the specification's minimum length, so a first edge that sees it change settles before release, which is synchronous"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_ahb_regs.pause", "u_ctrl.u_ahb_regs.start_request", "u_ctrl.u_ahb_regs.u_done_receiver.acknowledge", "u_ctrl.u_ahb_regs.u_length_error_receiver.acknowledge", "u_ctrl.u_ahb_regs.u_mark_error_receiver.acknowledge", "u_ctrl.u_config_cdc.start_acknowledge", "u_ctrl.u_done_sender.request", "u_ctrl.u_length_error_sender.request", "u_ctrl.u_mark_error_sender.request", "u_ctrl.busy_status", "u_ingest.armed", "u_ahb_reset.second_stage", "u_core_reset.second_stage"]
reason = "levels and four-phase handshake signals, each through a two-flop synchronizer in the receiving domain; the reset flags tell each domain that the other is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_ahb_regs.held_config"]
to     = ["u_ctrl.u_config_cdc.cfg"]
reason = "the configuration is held from START until the acknowledge and captured on the synchronized start request"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.perf_sweep", "u_ctrl.perf_detections", "u_ctrl.u_sequencer.perf_correlation"]
to     = ["u_ctrl.u_ahb_regs.perf_sweep_q", "u_ctrl.u_ahb_regs.perf_detections_q", "u_ctrl.u_ahb_regs.perf_correlation_q"]
reason = "the performance counts are held from DONE until the next arm and captured on the synchronized DONE request"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "the slave never gives an ERROR response, so HRESP is tied to OKAY"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are decoded from whole words, and a NONSEQ and a SEQ transfer are served alike"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies above bit 15"
