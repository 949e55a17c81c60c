.. =============================================================================
.. integration.rst : notes for placing prach in the chip
.. =============================================================================

=====================================
Murchison-PRACH integration notes
=====================================

1 Block
=======

``prach`` is a flat hard macro on ASAP7. The analyzer places four copies, one
for each carrier under test, each in the channel between the subcarrier
extraction block (north) and the measurement processor (south). The function,
floorplan and timing of the block are given in the Murchison-PRACH
specification, and its ports and registers in the Murchison-PRACH interface
specification. These notes list what the parent must provide and what it
receives.

2 Outline and pins
==================

The outline and its figures are listed in the following table. The figures
come from the routed design of run 011. The planning
estimate is derived in the specification, section 8.1.

==========================  ==============================  ===============
Item                        Rule                            Figure
==========================  ==============================  ===============
Core width x height         4:1                             291.60 x 71.28 um
Die width x height          core plus margin                293.76 x 73.44 um
Utilization                 54% of the core area            53.7%
Routing layers              M1 to M7 signals, M8 and M9     as specified
                            power only
==========================  ==============================  ===============

The block uses all layers up to M9, and the parent routes no signal across
it. The pins lie on three edges, as listed below. Pin layers and positions
are given by the abstract LEF.

==========  ================================================================
Edge        Ports
==========  ================================================================
North       Spectrum stream. The bits of antenna ``a`` lie above that
            antenna's macro, antennas 0 and 1 in the west half and 2 and 3
            in the east half.
South       Result stream at the center, AHB-Lite in the west part.
West        ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``,
            ``scan_en``, ``scan_in``, ``scan_out``.
East        None.
==========  ================================================================

3 Clocks
========

The two clocks are listed below with their sources.

===========  ============  =================================================
Clock        Frequency     Source
===========  ============  =================================================
``clk``      1105.92 MHz   The parent's core clock, nine times the 122.88
                           MHz capture rate. The spectrum source and the
                           result receiver run on the same clock.
``hclk``     250 MHz       The parent's AHB clock. No phase or frequency
                           relation to ``clk`` is needed.
===========  ============  =================================================

In scan shift both clocks run at 100 MHz from the tester. The stream ports
are synchronous to ``clk``, and their budgets (specification, section 10.3)
count from the mean clock arrival at the block's port registers. The parent
therefore balances the registers of the neighbours to the block's clock
insertion delay, which the Liberty views give. The budgets assume a driver no
weaker than ``BUFx2_ASAP7_75t_R`` on the inputs (``BUFx4_ASAP7_75t_R`` on the
clocks) and at most 4 fF on each output. A parent that differs must time
the ports with the Liberty views.

4 Resets and control
====================

Each of ``rst_n`` and ``hresetn`` is asserted asynchronously and synchronized
inside the block. The two resets are independent, and either may be released
first. Each must be held low for at least 4 ``hclk`` periods and at least 20
``clk`` periods. A reset controller that holds each pin low for 20 ns meets
the rule. ``test_mode`` is held at 0 in functional use, since 1 bypasses
the reset synchronizers.

The result receiver must assert ``res_tready`` without waiting for
``res_tvalid``. ``res_tready`` low stalls the whole block, the spectrum
stream included, so a receiver that waits for a beat before raising it can
hang the block.

A transfer to the block while its AHB reset is asserted gets wait states
and completes after release (interface specification, section 5). After
power-up the interconnect must drive ``ahb_hready`` high at one ``hclk`` edge
or more while ``hresetn`` is low. A bus on which the block is the only slave
must therefore not feed ``ahb_hreadyout`` back as ``ahb_hready`` during
reset.
``ahb_hresp`` is always OKAY.

5 Power
=======

The parent feeds the block's grid at bump sites on M9 over the block, at most
50 um apart for each rail (VDD and VSS), and spreads each site over the
straps under its pad. This is a requirement on the parent, and the block's
static drop was analysed with it. The sites used are 16 um pads in two rows,
each fed at four points on the M9 strap of its rail under the pad, as listed
below (x and y from the die's lower left corner).

======  ======================  ===============================  ============
Rail    Row                     x of the pad centres (um)        y (um)
======  ======================  ===============================  ============
VDD     south                   7.68 + 43.2 k, k = 0 to 6        12 to 24
VDD     north                   29.28 + 43.2 k, k = 0 to 5       48 to 60
VSS     south                   26.68 + 43.2 k, k = 0 to 6       12 to 24
VSS     north                   5.08 + 43.2 k, k = 0 to 6        48 to 60
======  ======================  ===============================  ============

Sites of one rail stand 42 to 43.2 um apart.

The static drop limit is shared between the levels because their drops add.
The block's share is 2% of the supply on each rail, measured from the M9
bump sites. The parent's drop to those sites comes on top of it. In run 011
the block drew 50.2 mW at the typical corner and dropped 1.46% on VDD and
1.05% on VSS, both estimates because the SRAM views are typical only.

6 Scan
======

The block has 16 scan chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``hclk``. Shift uses ``test_mode`` = 1 and ``scan_en`` = 1, with both clocks
at 100 MHz and the scan ports timed at 40% of the period. The scan flops have
an inverted output, and a pattern is inverted at each flop along a chain. Chains 0 to
14 hold 433 or 434 flops and chain 15 holds 213 (run 011). In functional use ``scan_en`` and
``scan_in`` are held at 0.

7 Hand-off views
================

The Makefile builds the views listed below from the signed-off database.

==================  =========================================================
View                Contents
==================  =========================================================
GDS                 Full layout, macros merged
Abstract LEF        Outline, pins, obstructions and supply pins
Liberty SS          Port timing at 0.63 V, 100 C
Liberty FF          Port timing at 0.77 V, 0 C
Netlist             Final Verilog netlist with scan chains
SPEF                Parasitics of the routed design
SDC                 Constraints of modes ``func`` and ``shift``
==================  =========================================================

Each Liberty view is written with its corner alone loaded, and the fast view
carries fast clock-to-output times for hold checks at the parent. The SRAM
macros are the PDK's placeholder memories, with timing and power views at
the typical corner only. Every figure that depends on them is therefore an
estimate. This covers the timing arcs through SRAM paths, the power, the
static drop and the macro area. The bit-exact reference model and the specifications are delivered with the
views.
