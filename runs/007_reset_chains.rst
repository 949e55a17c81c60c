.. =============================================================================
.. 007_reset_chains.rst : reset delay chains in place, timing re-checked
.. =============================================================================

Run 007: reset delay chains
===========================

The layout of run 006 was rebuilt from its placement with the reset delay
chains built ahead of the input buffers (``flow/cts.tcl``). Both chains of
three ``HB4xp67`` cells are now in the netlist. The route was clean after the
first pass, and the ECO found nothing to repair. The sign-off command then
ran its slack, electrical and clocks checks in both modes at SS, TT and FF.

::

    PASS  electrical   13 of 13 items passed, 156 s
    PASS  slack        45 of 45 items passed, 156 s
    PASS  clocks       16 of 16 items passed, 420 s
    figures: period_ns=0.9042 setup_slack_ns=0.12208 hold_slack_ns=0.010694

The figures before and after are listed below.

======================  ==========  ==========
Item                    Run 006     Run 007
======================  ==========  ==========
Setup, func, SS         +102.7 ps   +122.1 ps
Hold, func, FF          +10.6 ps    +10.7 ps
Removal, shift, SS      -53.7 ps    met
Router violations       0           0
SLVT share              21.3%       27.3%
Utilization             55.6%       55.4%
======================  ==========  ==========

Not checked
-----------

Only the three timing groups ran on this layout. The static drop of run 006
(2.94% on VDD, 2.32% on VSS) is unchanged in cause, since the grid was not
touched, and the bench's ``config`` run still fails on the RTL.
