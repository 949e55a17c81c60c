.. =============================================================================
.. 018_signoff_reading.rst : timing and repair as the sign-off command reads it
.. =============================================================================

Run 018: repair aimed at the sign-off reading
=============================================

The layout program times, repairs and reports under an aim that foretells a
sign-off timer, which the placement hook sets (``tools/hooks/place.tcl``).
Its stock aim counts the coupling of switching neighbours, which delays late
edges and hastens early ones, and grows each port delay with the period that
a missed clock would need. The project's sign-off command times by the
library tables on its own extraction, with the 5% derates of the
constraints, and its port budgets are fixed times. Under the stock aim the
flow therefore read the fast grade's layout 60 ps worse than sign-off, and
its hold repair padded some 2,500 endpoints where the tables find 443.

Four runs from the same netlist as run 017 set the aim to the sign-off
reading (no coupling, port delays that do not grow) with different shares of
late data kept in hand. Everything else was as in
run 017.

1 Results
---------

The sign-off command timed each routed layout at 739.8 ps. The worst
register-to-register path and the worst path overall are given separately.

=====================  ==========  ==========  ==========  ==========  ==========
Figure                 Run 017     1.00        1.03        1.06        1.09
=====================  ==========  ==========  ==========  ==========  ==========
Setup WNS, SS          -10.9 ps    -24.2 ps    -9.9 ps     -1.2 ps     +15.9 ps
Worst path             res_tready  res_tready  spec_tlast  res_tready  res_tready
Failing endpoints      3           23          40          3           0
Registers only         +34 ps      -10.8 ps    +30 ps      +30 ps      +30 ps
Hold WNS, FF           +9.5 ps     +8.3 ps     +7.6 ps     +7.4 ps     +7.6 ps
Cell area              7,259 um2   6,679 um2   6,714 um2   6,714 um2   6,812 um2
Hold cells             5,330       n/a         1,690       n/a         n/a
SLVT share             20.6%       12.5%       20.0%       20.4%       30.9%
Utilization            55.8%       53.0%       53.1%       53.1%       53.6%
=====================  ==========  ==========  ==========  ==========  ==========

Hold cells were counted on run 017 and on the 1.03 run only (n/a: not
counted). With the sign-off reading the flow's own worst slack after the ECO
came within 5 to 12 ps of the sign-off command's, against 60 ps under the
stock aim. Without a share in hand (1.00) repair stopped at 0 ps on its own
estimate and the lane product paths came out 10.8 ps short. From 1.03 every
path between registers keeps at least 30 ps. At 1.09 all paths pass, but
repair bought the port paths with SLVT cells, 30.9% against the cap of 32%.

The share of 1.03 was taken (commit ``fa5f120``). The area fell by 545 um2
and the layout is inside the outline's band again, although the 1.00 run
shows that the band's lower edge is now near. What still fails are port
paths:

::

    fail setup/func/SS: -0.009892 ns (at least 0), spec_tlast to
         u_ingest.beat_last$_DFFE_PP_/D; 40 of 14607 endpoints miss

The ``spec_tlast`` path carries four hold cells (187 ps at SS) in front of
the ingest's enable multiplexer, and sign-off finds 57 ps of hold slack
left at FF. Those cells were added by hold repair on the placed tree, where
the ingest registers came 65 ps after the reference register at FF, against
30 ps once routed. ``res_tready`` still ends at the clock gate of the result
FIFO. Both are taken up in run 019.

2 Not run
---------

The shares were compared at one netlist and one placement seed. Hold was
read at FF and SS only. The 1.00 run's utilization (53.0%) fails the
floorplan check's band by rounding, which was not pursued.
