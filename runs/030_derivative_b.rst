.. =============================================================================
.. 030_derivative_b.rst : first layouts of derivative B and two trials
.. =============================================================================

Run 030: the layout of derivative B
===================================

Run 030 built derivative B from synthesis to GDS in the 2:1 outline of the
specification, section 12, with the scripts that build the 4:1 block and
B's settings file, and signed it off under ``prach_b`` and
``prach_b_fast``. The first layout routed with no violation and kept
+5.0 ps at 739.8 ps in the flow's timing. The clock gate fix of run 029 took
it to +10.6 ps, and that layout gave SIGNOFF PASS under both
configurations. Two trials on the reviewer's findings B15-3 and B15-5 then
moved the pins and the AHB logic, and neither was kept.

1 Floorplan
-----------

The floorplan stage estimated 54.0% utilization from the synthesized
netlist (5,881 um2 of cells, 491 um2 of scan growth, 6,931 um2 after repair
and tree, 4,213 um2 of macros). Each ingest macro stands flush with the
north edge at x = 14.24 um (MY) and 176.38 um (R0), with its pins towards
the lane stores. The lane stores and the combiner stand one halo above the
south edge in the columns between them. The floorplan check passed its 74
checks on the first placement and its 82 checks after the orientation and
overlap rules of B15-2 were added.

The placement picture showed the units where the data flow puts them: each
lane over its stores, the combiner, peak search and reference generator in
the center, and the ingest logic along both sides of each ingest macro.
The 17 um strip under each ingest macro holds lane logic.

2 First layout
--------------

The stages ran as below, in the flow's timing at 739.8 ps.

::

    place: worst slack max 18.08
    route: global route setup WNS 9.4 ps, hold WNS -88.5 ps
    route: after repair setup WNS 8.9 ps, hold WNS 6.3 ps
    route: 0 violations left after detailed routing
    eco: routed setup WNS 5.0 ps, hold WNS 6.0 ps, 0 electrical violations
    eco: 2987 SLVT cells to LVT, 0 of them undone, setup WNS 5.0 ps, hold WNS 7.0 ps

The clock stage change of run 029 moved B's two ingest SRAM gates off the
ingest clock gate's output as well. From the same placement, the layout then
ran as below, and this is the layout that was signed off.

::

    route: global route setup WNS 6.6 ps, hold WNS -33.5 ps
    route: after repair setup WNS 9.9 ps, hold WNS 5.3 ps
    route: 0 violations left after detailed routing
    eco: routed setup WNS 13.0 ps, hold WNS 4.2 ps, 0 electrical violations
    eco: 2797 SLVT cells to LVT, 1 of them undone, setup WNS 10.6 ps, hold WNS 6.4 ps

3 Congestion
------------

Global routing left 46 gcell edges over the adjusted capacity by 48 tracks,
every one with free tracks, and 25 after repair. The worst lie in the
1.08 um margin above the outer corner of each ingest macro, where the
``spec_tdata`` nets run from the pins over the macro to registers on both
of its sides::

    violation type: Horizontal congestion
        comment: capacity:47 usage:51 congestion:4
        bbox = (192.6600, 102.6000) - (193.2300, 103.6800)
    violation type: Horizontal congestion
        comment: capacity:47 usage:50 congestion:3
        bbox = (13.6800, 102.6000) - (14.2500, 103.6800)

The 4:1 block has 41 such edges, none there. Detailed routing ended with no
violation in both.

4 Trials
--------

The review of B (finding B15-3) found most input and write-data registers
of each pair on the macro's back, away from its pins, and (B15-5) the AHB
registers far from the west end. Two trials followed, each on both levels.
Trial 2 put each antenna's 32 ``spec_tdata`` bits over the half of its
macro on the pin edge, and held the AHB registers and their reset
synchronizer in a region from the core's west edge to the first macro's
halo. Trial 3 kept the region alone. The figures are the flow's at
739.8 ps, after the final stage's Vt swap unless marked.

==================================  ===========  ===========  ===========
Figure                              Signed off   Trial 2      Trial 3
==================================  ===========  ===========  ===========
B, edges over adjusted capacity     46           74           62
B, setup WNS                        +10.6 ps     +10.4 ps     +10.2 ps
B, hold WNS                         +6.4 ps      +6.3 ps      +6.4 ps
4:1, edges over adjusted capacity   41           33           15
4:1, setup WNS                      +12.7 ps     +16.4 ps     +10.2 ps
4:1, hold WNS                       +8.8 ps      +7.1 ps      +4.3 ps
==================================  ===========  ===========  ===========

The 4:1 figures of trial 2 were read before the Vt swap, which was not
recorded.

In B the region took the whole strip west of the west ingest macro: the
placer put only the AHB cells in it and left the rest of the strip empty,
which crowded the lanes. The bits over the pin-edge half moved the crowding
from the outer corners to the pin corners of the macros and raised it.
Neither trial gained setup in B, and trial 3 cost the 4:1 block 2.5 ps of
setup and 4.5 ps of hold, so the signed-off layouts stayed as they were.
The specification now says where the AHB registers lie.

5 Sign-off
----------

Both configurations gave SIGNOFF PASS, run with ``--record`` in separate
checkouts, so ``lock`` and ``record`` were not applicable there (27 checks
passed). B's figures beside the 4:1 block's (run 029) are listed below.

==============================  ==============  ==============
Figure                          4:1 block       Derivative B
==============================  ==============  ==============
Setup WNS at SS, 1105.92 MHz    +190.0 ps       +202.4 ps
Setup WNS at SS, 1351.68 MHz    +32.9 ps        +38.2 ps
Hold WNS at FF                  +8.7 ps         +7.3 ps
Stall slack and slew, 1351.68   +205 ps, 131    +131 ps, 106
Broadcast slack and slew, 1351  +434 ps, 146    +453 ps, 113
Power at TT, 1105.92 MHz        45.51 mW        44.98 mW
Power at TT, 1351.68 MHz        52.23 mW        51.64 mW
Static drop VDD/VSS, 1105.92    1.14%, 0.94%    1.17%, 0.92%
Static drop VDD/VSS, 1351.68    1.32%, 1.12%    1.39%, 1.10%
Clock skew                      35.2 ps         27.0 ps
Cell area                       7,021.3 um2     6,996.4 um2
Routed utilization              54.6%           54.4%
Wire length                     309,827 um      299,087 um
SLVT share, all and functional  19.9%, 20.2%    21.3%, 21.7%
Mutants, all and control        26 of 30,       26 of 30,
                                18 of 20        18 of 20
==============================  ==============  ==============

B's static drop at the bump pitch kept from the 4:1 block (43.2 um in a row,
about 40.8 um between rows) is 1.39% at most, under the 2% limit, so the
pitch stands. The worst setup paths of B at 1351.68 MHz are the lane
multipliers (+38.2 ps, ``u_product.imag_sum_q``), and the worst port path
is ``res_tready`` into the result FIFO (+42.1 ps). The stall path is
shorter in B but its worst region, the peak search's, has 74 ps less slack
than in the 4:1 block, because a hold cell sits on it (``hold5474``).

The ingest memory paths, timed with the 10% SRAM derate of the constraints
on sign-off's parasitics at SS and 739.8 ps, keep +212.6 ps of setup into
the macros (``ce_in``), +471.1 ps out of them, and +69.2 ps of hold into
them at SS. The macro's clock-to-output of 247.0 ps carries the derate.

Every project check passed on B's layout: the reset X check on B's RTL and
final netlist with B's memory model, the scan shift through 16 chains
(434 or 435 flops on ``clk``, 215 on ``hclk``), the stall and broadcast
figures, the SLVT share, the floorplan check on the routed DEF, the
equivalence of the final netlist with B's RTL, the read-back of B's views,
the bump sites against the committed list, and the worst paths.

6 Not checked
-------------

The clock arrivals of B's views were read with the flow's timer on the
views' parasitics, as for the 4:1 block, not by the sign-off command. Hold
into the ingest macros at FF was not read apart from the sign-off's hold
check, which passed.
