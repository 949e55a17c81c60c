.. =============================================================================
.. 004_route_sram_pins.rst : router violations at SRAM pins
.. =============================================================================

Run 004: detailed routing at the SRAM pins
==========================================

The first detailed route of run 003's tree ended with 382 violations, all on
M4 at the pin edge of one lane SRAM (``gen_lane[0].u_lane.u_store_1``, at
x = 110.505 um). Global routing had no overflow: 56 gcell edges were one track
over the adjusted capacity, with free tracks left on each.

Cause
-----

The SRAM pins are 24 nm squares on the macro edge, and some lie in the same
row as the SRAM's own M4 supply bars, which start 48 nm inside the edge. The
M4 wire to such a pin ends on an M3 track, where its via stops. At this macro
the first track inside the edge ran through the far end of the pins, so the
wire ends reached into the bars. The router's last lines were these.

::

    Violations left: 160 Metal Spacing on M4, 82 Short on M4, 54 Lef58EolKeepOut on M4, ...
      19 at ( 110.50 1.44 ) - ( 110.61 2.76 ): pins or wires hemmed in by obstructions or supply wires

Fix
---

``flow/macros.tcl`` moves the west macro of each mirrored pair by less than
one M3 pitch so that its pin centres lie on an M3 track, and the east twin
mirrors it. A second rule, a track 6 nm outside every west-facing pin edge,
was tried and gave 440 violations at the same macro, so it was dropped. Later
runs still left up to 3 violations there after the first pass, and
``flow/route.tcl`` now runs up to two more passes of detailed routing on the
routed wires before it gives up.

The figures of each route are listed below.

==========================  ======================  ===================
Placement of the pin edges  Violations, first pass  After further passes
==========================  ======================  ===================
As floorplanned             382                     not run
Pin centres on M3 tracks    0, 0, 0, 3, 3           0 (one more pass)
Track 6 nm outside the pin  440                     not run
==========================  ======================  ===================

Not checked
-----------

Why only the lane 0 channel is this sensitive, while its mirror in lane 1
routes clean, was not found.
