.. =============================================================================
.. 010_outline_sram_pins.rst : outline for 54%, router violations at SRAM pins
.. =============================================================================

Run 010: outline for 54% and the SRAM pin edges
===============================================

The outline of runs 002 to 009 came from the synthesized area and assumed
growth of 5% at placement and 5% at the tree, and the routed design of run
009 stood at 55.7%. The outline was sized again from that routed design,
still exactly 4:1.

Outline
-------

Run 009 measured 5,955 um2 of standard cells after scan, 6,351 um2 placed and
6,912 um2 routed, which is growth of 1.066 at placement and 1.088 from
placement to routing. ``flow/settings.tcl`` now holds these two factors, and
``flow/floorplan.tcl`` takes the first row count whose core holds 54%. With
the die margin of 1.08 um the core is 1.08 r + 6.48 um wide for r rows of
0.27 um, so that the die stays 4:1. The candidates are listed below, with the
cells, taps and macros of run 009 (11,236 um2 in all).

======  =====================  ======================  ===========
Rows    Die (um)               Core (um)               Utilization
======  =====================  ======================  ===========
260     289.44 x 72.36         287.28 x 70.20          55.7%
263     292.68 x 73.17         290.52 x 71.01          54.5%
264     293.76 x 73.44         291.60 x 71.28          54.1%
265     294.84 x 73.71         292.68 x 71.55          53.7%
======  =====================  ======================  ===========

Router violations at the SRAM pins
----------------------------------

In the wider core the first route left 749 violations, all on M4 at the pin
edges of the two R0 lane stores (metal spacing, shorts and end-of-line rules
between the pin wires and the SRAMs' own supply bars). The macros had moved
by 1.764 um, a whole number of M3 pitches but not of M5 pitches. Each build
below changed one thing and kept the changes before it unless the table
says otherwise.

==================================================  ==========  ===========================
Change                                              Violations  Where
==================================================  ==========  ===========================
264 rows                                            749         both R0 stores
Core straps and rail vias cut from the pin strips   727         both R0 stores (dropped)
No M5 track within 12 nm of a pin's outer end       319         lane 0 stores
Stores one halo above the south edge                317         lane 0 store 1
No M5 track within 20 nm of a pin's outer end       120         lane 0 stores
West pin centres halfway between M3 tracks          79          lane 1 store 0
Every pin centre halfway between M3 tracks          0           \-
==================================================  ==========  ===========================

Global routing of the first build showed one full gcell row under the lane 0
store 0, which 71 nets crossed to reach its pins from behind (its read
registers were placed west of it). ``flow/macros.tcl`` now stands the south
row one halo above the core edge, and that row of gcells has had no overflow
since.

The pin tracks decided it. Once no M5 track crossed the outer end of a pin,
every SRAM left with violations had its pin centres on an M3 track, and none
whose centres lay halfway between tracks, with a track just outside the pin
edge, had any. Run 004 had moved the west macros onto the tracks, and their
mirrored twins had always landed halfway, because the core's width is a
whole number of M3 pitches. ``flow/macros.tcl`` now places every SRAM halfway, and then moves
it by whole M3 pitches until no M5 track crosses its pins within 20 nm of
their outer end. The lines below come from the router.

::

    Violations left: 338 Metal Spacing on M4, 175 Short on M4, 113 Lef58EolKeepOut on M4, 62 Lef58SpacingEndOfLine on M4, ...
    route: 727 violations left after detailed routing
    ...
    route: 0 violations left after detailed routing
    eco: routed setup WNS 5.8 ps, hold WNS 4.7 ps, 0 electrical violations

Two other faults showed on the way. Placement repair put a slew buffer
between ``rst_n`` and its clear pins, and the reset delay chains of run 007
found no clear pin on the port's net. ``flow/cts.tcl`` now follows buffers to
the net that holds the clear pins. The first flop of a chain is also kept in
place since (run 008).

Not checked
-----------

Whether the M5 rule is still needed beside the M3 rule was not tried. The
grid cut from the pin strips was taken out again, since it changed nothing.
The floorplan check of the placed design now fails 14 of its 71 checks,
because it still asks for south SRAMs flush with the core edge and for twins
placed as exact mirrors.
