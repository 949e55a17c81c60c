.. =============================================================================
.. 003_clock_tree_sram_clocks.rst : first clock trees and the SRAM clocks
.. =============================================================================

Run 003: clock trees and SRAM clock gates
=========================================

The placed design of run 002 got its clock trees (``flow/cts.tcl``) with the
SRAM clock pins taken off their gates during the build and put back after it.
Setup and hold were then repaired at SS and FF in one session. Timing is on
placement parasitics.

Cause
-----

Every SRAM clock pin hangs on a clock gate of its own (``ICGx1``), and the
ingest gate drives both macros of its memory. Put back on a gate of that size,
the SRAM clock was late and slow, and hold at the SRAM inputs failed by up to
345 ps before repair. The lines below come from the fast-corner report.

::

    2   53.14  298.94  138.03  343.58 ^ u_ingest.u_ram_1.u_macro_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
              225.23   12.18  355.76 ^ u_ingest.u_ram_1.u_macro_1/clk (fakeram_256x64)
    [INFO RSZ-0046] Found 5242 endpoints with hold violations.

With the gates sized and a buffer beside each pin, hold repair reached its
limit of 20% more buffers (8,891) and still missed by 70.7 ps. The SRAMs need
about 54 ps of hold at every corner, and about 3,900 of the buffers sat in
front of SRAM inputs.

Fix
---

Each SRAM gate is an ``ICGx2`` that drives a ``BUFx8`` beside every pin, and
it hangs four buffer levels up the register tree, so that the SRAM clock comes
slightly ahead of the registers that feed it. Hold repair may use the LVT
delay cells (``HB*xp67``), which the fractional-drive rule had barred.

The figures before and after the fix are listed below (SS setup, FF hold,
placement parasitics).

====================================  ==========  ===========  =============  ===========
Tree                                  Setup WNS   Hold WNS     Hold cells     Area growth
====================================  ==========  ===========  =============  ===========
SRAM gates as built (ICGx1)           +2.7 ps     -164.4 ps    5,902          +5.5%
Gates sized, pin buffers, 1 level up  +0.3 ps     -70.7 ps     8,891 (limit)  +7.5%
Same, 4 levels up                     +16.7 ps    met          8,664          +6.8%
Same, with delay cells                +4.0 ps     met          5,066          +3.5%
====================================  ==========  ===========  =============  ===========

Not checked
-----------

The trunk of ``clk`` is the tree builder's own, from the west pin towards the
sinks' centre. No hand-placed trunk was tried. Of the remaining hold cells,
about 2,200 pad scan links (QN to SI of neighbouring flops on different gated
branches) and 1,450 pad data inputs of registers.
