.. =============================================================================
.. 025_power_build.rst : first build of release 1.3 and its power
.. =============================================================================

Run 025: the power build of release 1.3
=======================================

Run 025 built release 1.3 from synthesis to GDS with the power changes that
run 024 planned and the spare cells, and signed it off under ``prach`` and
``prach_fast``. Every check passed under both configurations except
``record``, whose figures were still release 1.2's, and the power fell to
44.81 and 51.38 mW against goals of 47.8 and 55.2 mW. The figures were then
recorded, and the final DEF of this run is the one that run 026 rebuilt
from a clean checkout.

1 What changed
--------------

The RTL changes each answer a line of run 024. In each lane, the data
registers of every pipeline stage load only with that stage's valid, so
synthesis gives them gates of their own: 3,418 of the 3,511 lane registers
sit behind a stage gate, against 266 before, and the design holds 929 clock
gates against 412. The result FIFO's five slots have a gate each, open only
when a beat is written into the slot or the queue moves. Each 256x64 macro
of the ingest has its own enable and gate, and a pass reads only the macro
of its antenna. The ingest's output and pipeline registers load only with
new data. This last change was added while the RTL was written, after run
024, and answers that record's ingest register line (0.40 mW of clock pins
and 0.14 mW of data), with 0.3 mW expected.

The layout adds 44 clusters of spare cells (specification, section 8.4)
after global placement. The final stage swaps SLVT cells with 60 ps of
setup slack at the 1351.68 MHz grade to their LVT twins: 4,479 cells, one
of them undone, with the flow's setup WNS at 4.1 ps and hold at 7.9 ps. The
stages ran as below, in the flow's own timing at 739.8 ps.

::

    spares: 44 clusters, 484 cells, 50.7 um2, table in 3_place_spares.txt
    route: global route setup WNS 0.0 ps, hold WNS -111.8 ps
    route: after repair setup WNS 12.5 ps, hold WNS 7.2 ps
    route: 0 violations left after detailed routing
    eco: routed setup WNS 4.0 ps, hold WNS 7.3 ps, 0 electrical violations
    eco: 4479 SLVT cells to LVT, 1 of them undone, setup WNS 4.1 ps, hold WNS 7.9 ps

2 Sign-off
----------

Both configurations passed 28 checks and failed ``record`` alone, on the
figures that the change moved (power, cell area, wire length and endpoint
counts). The record was then renewed from this layout with ``--record``
and ``--only`` on the checks that give those figures. The timing figures
beside release 1.2's (run 023) are listed below.

==============================  ==============  ==============
Figure                          Release 1.2     Release 1.3
==============================  ==============  ==============
Setup WNS at SS, 1105.92 MHz    +177.55 ps      +178.63 ps
Setup WNS at SS, 1351.68 MHz    +13.15 ps       +14.23 ps
Hold WNS at FF                  +7.12 ps        +7.81 ps
Cells after synthesis           40,030          40,482
Cell area                       6,780.8 um2     6,945.7 um2
Utilization, routed             53.5%           54.3%
SLVT share, all cells           29.9%           20.7%
SLVT share, functional cells    \-              21.1%
==============================  ==============  ==============

No slack fell. The worst setup path at 739.8 ps is the input port
``spec_tlast`` into the ingest, as in release 1.2, whose window between the
400 ps input budget and the hold requirement is filled by ten hold buffers.

The project checks all passed: the port traces of the twelve bench runs at
both periods equal release 1.2's (4,104,858 edges), the trace check's own
test fails on its deliberate bug, the reset X check passes on the RTL and
the netlist, the scan shift passes through all 16 chains (15 of 434 or 435
flops, 215 on ``hclk``, no spare in a chain), the floorplan check passes at
54.3%, the final netlist is equivalent to the RTL, and the views read back.
The stall and broadcast figures are listed below.

==========================  ====================  ====================
Path (slack, slew)          1105.92 MHz           1351.68 MHz
==========================  ====================  ====================
Stall, release 1.2          +500 ps, 106 ps       +336 ps, 106 ps
Stall, release 1.3          +358 ps, 122 ps       +194 ps, 122 ps
Broadcast, release 1.2      +556 ps, 119 ps       +392 ps, 119 ps
Broadcast, release 1.3      +587 ps, 176 ps       +422 ps, 176 ps
==========================  ====================  ====================

The worst stall path now runs from the peak search's ``stall_q`` to the
result FIFO's slot gates, whose enables take the push that the peak search
qualifies with its ``run``. The broadcast slew of 176 ps is at lane 0's
``ref_q_q[2]`` and stays the same with the threshold swaps undone, so it
comes from the buffering of this placement. Both paths keep more than
190 ps of slack.

3 Power
-------

The sign-off's power figures and the breakdown of ``make
power-breakdown`` are given below beside release 1.2's (run 024), in mW.

============================  ==========  ==========  ==========  ==========
Line                          1.2, 1105   1.3, 1105   1.2, 1351   1.3, 1351
============================  ==========  ==========  ==========  ==========
Total                         50.90       44.81       58.81       51.38
Internal                      28.66       23.34       34.95       28.46
Switching                     7.35        6.64        8.97        8.09
Leakage                       1.38        1.33        1.38        1.33
Clock network                 5.33        4.65        6.49        5.66
Sequential                    8.43        4.53        10.28       5.50
Combinational                 6.18        5.54        7.50        6.73
Macro                         30.96       30.10       34.55       33.49
SRAMs from their views        17.47       16.60       21.05       19.99
Register clock pins           6.32        2.68        7.71        3.26
Clock tree buffers            4.82        3.09        5.88        3.76
Datapath                      4.69        4.17        5.68        5.07
Registers, data               2.11        1.85        2.56        2.25
Repair buffers                1.03        0.79        1.25        0.96
Clock gates                   0.50        1.56        0.61        1.90
Hold and delay cells          0.47        0.57        0.57        0.70
============================  ==========  ==========  ==========  ==========

The register clock pins fell by 58%, and the clock tree by 36%, since the
gated branches below the stage gates stop with their registers. The clock
gates tripled, because synthesis gives each stage enable of each module a
gate of its own, about 6.6 registers a gate, and each gate is clocked in
every running cycle. Hold cells rose by 0.1 mW, in the ingest, whose new
enables reach gates on the SRAM side.

Each change's saving is measured on the units that it touched, as listed
below (mW). The swap's own saving was measured by a power run of the same
layout with the 4,479 swaps undone in its DEF and netlist. The swapped cells
lie in every unit, so that saving is also inside the unit rows and is not
added to the total. The expected saving of the ingest registers at
1351.68 MHz follows from the one at 1105.92 MHz by the ratio of the run
lengths, as run 024 scaled the others.

==============================================  ========  ========  ========  ========
Change (units measured)                         Expected  Measured  Expected  Measured
                                                1105.92   1105.92   1351.68   1351.68
==============================================  ========  ========  ========  ========
1 Lane stage enables (lanes without SRAMs)      2.5       3.68      3.0       4.49
2 Result FIFO slot gates (control)              0.45      0.46      0.55      0.56
3 Ingest reads of one macro (ingest SRAMs)      0.9       0.90      1.1       1.10
Ingest registers (ingest without SRAMs)         0.3       0.32      0.37      0.39
Clock roots, combiner, peak search, generator   \-        0.77      \-        0.93
Total of the unit rows                          4.15      6.13      5.02      7.47
4 SLVT to LVT swap (in the rows above)          0.15      0.18      0.2       0.21
==============================================  ========  ========  ========  ========

The unit rows add to 6.13 and 7.47 mW against the measured totals of 6.09
and 7.43 mW, since the cells outside any unit are counted with their first
load and rounding differs.

Change 1 saved more than expected because the lane trees shrank with their
registers (1.11 and 0.97 mW of tree in the lanes before, 0.58 and 0.65
after) and the roots above them with them (1.42 to 0.76 mW), while the new
gates cost 0.97 mW more in the lanes. The clock roots and the other units
gained from the smaller tree as well.

4 What was not done
-------------------

The ingest's hold cells (0.52 mW) sit on its SRAM input pins and were left.
No change to the tree builder's settings was made, since the gated branches
already took the tree from 409 to 272 buffers. The spare cells are known to
the scan and share checks by their names, so the metal-only stage that
uses one will have to rename it or the checks will have to read its inputs
(review finding R13-2).
