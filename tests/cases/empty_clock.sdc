# ==============================================================================
# empty_clock.sdc : a clock on a port that reaches no clock pin
# ==============================================================================

# test_mode reaches only the reset muxes and their clear pins, so the clock
# below has no tree and the slew measurement must refuse it
create_clock -name clk -period 1000.0 [get_ports test_mode]
