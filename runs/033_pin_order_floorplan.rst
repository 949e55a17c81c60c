.. =============================================================================
.. 033_pin_order_floorplan.rst : pin order, corner macros and scan_en hold
.. =============================================================================

Run 033: pin order, corner macros, clock slew limit and scan_en hold
====================================================================

Run 033 built both layouts four times on the way to release 1.6, each from
placement to the final database, and judged each at placement and global
route against runs 029 (4:1 block) and 030 (B). The first build placed
every port in the fixed order of the specification, section 8.3, and moved
B's ingest macros to the corners. A trial moved the 4:1 block's outer
ingest macros to the corners too, and was not kept. The third build added
the clock-path slew limit of section 6.4 to the constraints, and the fourth
had the repair sessions time ``scan_en``'s hold. The fourth is the layout of
release 1.6 (run 034).

1 Ordered pins and B's corner macros
------------------------------------

``flow/pins.tcl`` now places each port itself at a 0.192 um pitch, in the
group order of ``flow/pin_groups.tcl``. The 4:1 block's east ingest pair
stands in antenna order, so the antennas run 0 to 3 from west to east under
their bits. B's ingest macros stand one halo from the core's west and east
edges with their pins to the center, and each pair's 64 bits start 3 um off
the pin edge. The flow's figures at 739.8 ps are listed below.

=====================================  ==========  ==========  ==========  ==========
Figure                                 4:1, 029    4:1, first  B, 030      B, first
=====================================  ==========  ==========  ==========  ==========
Setup after placement (ps)             +10.6       +11.4       +18.1       +22.2
``clk`` buffers                        351         341         337         312
Setup at global route (ps)             +6.0        +4.9        +6.6        +3.4
Gcell edges over adjusted capacity     6           9           20          7
Worst edge, tracks over                1           1           4           1
Global route wire (mm)                 310         322         299         270
Setup and hold after repair (ps)       +10.2/+7.1  +8.6/+5.7   +9.9/+5.3   +7.9/+6.0
=====================================  ==========  ==========  ==========  ==========

The ordered pins cost the 4:1 block 12 mm of wire and 1.1 ps at global
route, and repair took the difference back to 1.6 ps. B's corner macros
took the ingest logic out from behind the macros. In run 030, 1,748 of the
ingest's 2,836 cells stood behind them, and here none. The crowded edges
above the outer corners, which were 4 tracks over, are gone, and the wire
fell by 10%. Both were kept.

2 Trial: the 4:1 block's outer macros in the corners
----------------------------------------------------

The same move of the 4:1 block's outer ingest macros widened each
accumulator channel from 18 to 43 um. The first placement stopped on 158 tap
cells under the channel's partial blockage (DPL-0033), which now applies
only to a channel at its set width. The trial then gave the figures below
against the first build's.

=====================================  ==========  ==========
Figure                                 4:1, first  4:1, trial
=====================================  ==========  ==========
Setup after placement (ps)             +11.4       +10.9
``clk`` buffers                        341         357
Setup at global route (ps)             +4.9        +3.0
Gcell edges over adjusted capacity     9           26
Global route wire (mm)                 322         297
Setup and hold after repair (ps)       +8.6/+5.7   +7.8/+6.5
=====================================  ==========  ==========

The picture (``runs/layout_trial_corner.png``) shows why. The pair's
accumulators stay at the north end of the wide channel, and the lane logic
of both lanes spreads north into the rest of it, between the ingest macros,
so the lanes' wires to their stores grow and the crowded edges gather at
the lane stores' pin edges. The wire fell, but timing and congestion did
not gain, so the 4:1 block keeps its outer macros at the channel width.

3 Clock slew limit
------------------

With ``set_max_transition 150 -clock_path`` in every mode the trees came
out smaller (4:1 block 316 ``clk`` buffers, B 282) and the worst clock-tree
pin fell to 80.3 ps (4:1) and 59.3 ps (B) at SS, measured by
``scripts/clock_slew.tcl`` on the sign-off's parasitics. The sign-off's
timing checks gave the figures below (timing only).

=====================================  ==========  ==========
Figure                                 4:1         B
=====================================  ==========  ==========
Setup at 1105.92 MHz (ps)              +198.2      +200.1
Setup at 1351.68 MHz (ps)              +34.7       +35.7
Hold at FF (ps)                        +5.5        +5.2
=====================================  ==========  ==========

4 scan_en hold
--------------

Timed with the new ``shift`` constraints, in which ``scan_en`` has an input
delay instead of a case value, release 1.5's 4:1 layout missed hold in
``shift`` by 33.9 ps at SS and 22.9 ps at FF on one path, from ``scan_en``
through one input buffer to the scan enable of
``gen_lane[0].u_lane.u_twiddle_low.twiddle_cos[6]``. Its data path is about
33 ps long, while that flop's clock arrives 48 ps after the reference
register's. B passed with 19.2 ps at SS and 7.3 ps at FF. The flow had
never timed these paths, because ``func`` holds ``scan_en`` at 0. The
repair sessions behind the tree (clock tree stage, global route, final
stage) now free ``scan_en`` and time its hold from the minimum delay of
``shift``, with its setup left to ``shift``. The fourth build gave the
figures below, in the flow's timing at 739.8 ps.

=====================================  ==========  ==========
Figure                                 4:1         B
=====================================  ==========  ==========
Setup at global route (ps)             +5.1        +7.3
Setup and hold after repair (ps)       +8.9/+6.2   +13.2/+7.7
Setup and hold, final stage (ps)       +10.1/+7.5  +13.1/+7.9
Hold cells at the clock tree stage     1,032       1,125
=====================================  ==========  ==========

The sign-off's figures of this layout, the one released, are given in run
034.

5 Not checked
-------------

The first build and the trial were not signed off, and their figures are
the flow's. The placement report of the third and fourth 4:1 builds reads
-82.6 ps on an ingest accumulator path, after placement repair had ended at
+18.1 ps, and the clock tree stage's repair closed it. Its cause was not
studied.
