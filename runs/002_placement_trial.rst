.. =============================================================================
.. 002_placement_trial.rst : first placement at full size
.. =============================================================================

Run 002: placement trial at 1105.92 MHz
=======================================

The netlist of run 001 was taken through floorplan, power grid, pins, scan
swap, global placement with timing repair, scan stitching and detailed
placement. The outline is 289.44 x 72.36 um (4:1), with a core of
287.28 x 70.20 um. Timing is read at the slow corner in mode func, with ideal
clocks and placement parasitics, 27 ps uncertainty and 5% OCV (10% on the
SRAMs).

Results
-------

The placed design gives the following figures.

=================================  ==============
Figure                             Value
=================================  ==============
Logic cells (no taps)              39,609
Taps and end caps                  3,880
Utilization, placed                52.4%
Utilization with 5% tree and hold  53.9%
SLVT share                         27.5%
WNS / TNS, func, SS                +29.4 ps / 0
Scan chains                        16 (15 of 433 to 434 flops on clk, 1 of 213 on hclk)
Equivalence with the RTL           proved
=================================  ==============

Worst paths by class
--------------------

The worst slack of each path class at placement is listed below.

=====================  ===========  ==============================================
Class                  Slack (ps)   Worst path
=====================  ===========  ==============================================
register to register   +29.4        lane 1 product, descriptor to partial product
register to output     +86.7        flop to ``scan_out[13]``
input to register      +129.9       ``spec_tvalid`` to the ingest beat register
clock gate enable      +144.7       peak fit
into SRAM              +230.6       ingest address
out of SRAM            +579.0       ingest read data
hclk to clk            +548.1       against the 904.2 ps bound
clk to hclk            +689.6       against the 904.2 ps bound
=====================  ===========  ==============================================

Before repair the worst endpoints were the ingest's read-add write data
(-6.5 ps) and the address pins of the east antenna macros (-10.3 ps), both
mended by buffering. The placed WNS is within the trial's bound of -45 ps
(5% of the period), so no RTL change was needed for timing.

Not checked
-----------

Clock trees, hold, routing, the fast corner and mode shift were not run at
this stage. The SLVT share rose from 3.6% after synthesis to 27.5% after
placement repair.
