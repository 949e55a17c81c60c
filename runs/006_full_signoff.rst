.. =============================================================================
.. 006_full_signoff.rst : first whole sign-off run of the routed design
.. =============================================================================

Run 006: whole sign-off run
===========================

The design of runs 003 to 005 was rebuilt from synthesis to GDS and judged by
the whole sign-off run. The supply is fed at the parent's bump sites that
``signoff/prach.toml`` lists: two rows at y = 18 and 54 um, each rail's bumps
43.2 um apart in a row and 42 um apart between rows, with four points on the
M9 strap under each 16 um pad.

Results
-------

Routing, LVS, parasitics, corners, electrical limits, constraints and power
passed. Setup and hold met in mode func, with +102.7 ps of setup at SS and
+10.6 ps of hold at FF. The failing items are listed below.

::

    fail removal/shift/SS: -0.053717 ns (at least 0), rst_n to u_core_reset.first_stage$_DFF_PN0_/RESETN
    fail drop/VDD: 2.943 % (at most 2), 20.6 mV at gen_lane[0].u_lane.u_store_1.u_macro (114.697, 18.048)
    fail drop/VSS: 2.3191 % (at most 2), 16.2 mV at gen_lane[1].u_lane.u_store_1.u_macro (174.743, 17.664)
    fail run/test=config: BENCH FAIL ... STATUS reads 0x000, BUSY fell before DONE was set

Cause and fix
-------------

The reset delay chains of run 005 were missing. The input buffer of
``rst_n`` was inserted first and took the clear pins off the port's net, so
the chain found no pin to drive and the pin reached its synchronizer through
the buffer alone. ``flow/cts.tcl`` now builds the chains before the input
buffers and stops with an error if a reset pin reaches no clear pin. The
rebuilt layout carries both chains (run 007).

The static drop peaks at the lane SRAMs, whose M4 supply bars are reached
only through the core's M5 straps (0.12 um every 5.4 um) and the bars' own
length. The bumps are within the specification's 50 um, so the fix belongs
in the grid: SRAM grids with M5 and M6 straps of their own over each macro.
It was not made in this run.

The bench failure (mode ``config``) is a fault of the RTL or the bench and
fails on the RTL as well. It is outside the layout.

The figures are listed below.

======================  ==========  ==========
Item                    Limit       Run 006
======================  ==========  ==========
Setup, func, SS         0           +102.7 ps
Hold, func, FF          0           +10.6 ps
Removal, shift, SS      0           -53.7 ps
Static drop, VDD        2%          2.94%
Static drop, VSS        2%          2.32%
Router violations       0           0
SLVT share              32%         21.3%
Utilization             54%         55.6%
======================  ==========  ==========
