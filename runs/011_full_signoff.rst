.. =============================================================================
.. 011_full_signoff.rst : whole sign-off run of the final layout
.. =============================================================================

Run 011: whole sign-off run
===========================

The RTL that keeps BUSY set through a stall on the DONE edge was taken from
synthesis to GDS with the changes of runs 008 to 010, copied to
``build/final`` and ``build/synth``, and judged by the whole sign-off run,
whose figures were recorded in ``runs/signoff.csv``. The project's own checks
then ran on the final netlist, DEF and slow-corner parasitics. A first whole
run on the same layout was discarded, since the bench was being edited while
it ran and did not build.

Layout
------

The final layout has the following figures (sign-off command, except where
a check is named).

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Die                                 293.76 x 73.44 um (21,574 um2)
Core                                291.60 x 71.28 um (20,785 um2)
Standard cells                      6,838 um2, tree and repair buffers included
Macros                              4,213 um2 (9 SRAMs)
Utilization                         53.7% (cells, taps and macros)
SLVT share (project check)          30.6% of 46,147 cells
Hold cells                          4,199
Router violations                   0
Wire length                         302,243 um
==================================  ===========================================

Timing
------

Setup and hold slack at each corner is listed below. Every path met, so TNS
is 0 in every mode and corner.

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +55.0       +26.2
func    TT      +146.9      +15.9
func    FF      +191.6      +10.7
shift   SS      +1,635.8    +26.2
shift   TT      +1,707.8    +15.9
shift   FF      +1,747.9    +10.7
======  ======  ==========  =========

The mean clock arrival at the registers is 281 ps for ``clk`` and 96 ps for
``hclk`` at SS (171 ps and 56 ps at FF). The skew figure is 52 ps, the port
skew 30 ps and the worst clock-pin slew 39.7 ps at TT.

The project's stall and broadcast check gave the figures below (SS, final
parasitics).

=====================================  ==========  ==========
Path                                   Slack (ps)  Slew (ps)
=====================================  ==========  ==========
Stall port to the unit stall registers +399        110
Reference register to lane inputs      +435        136
=====================================  ==========  ==========

Power and drop
--------------

The drop was read at the bump sites of run 006, on the grid of run 009.

::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    VDD  Total power      : 5.02e-02 W  Worstcase IR drop: 1.02e-02 V  Percentage drop : 1.46 %
    VSS  Total power      : 5.02e-02 W  Worstcase IR drop: 7.37e-03 V  Percentage drop : 1.05 %

The worst VDD point is the root buffer of the reference generator's gated
clock (153.95, 32.67), and the worst VSS point lies beside it.

Results
-------

Every check of the sign-off command passed except the mutants, which stay
open as listed in ``signoff/pending``. The run's last lines were these.

::

    OPEN  mutants      1 of 2 items passed, 1970 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    figures: ... cell_area_um2=6837.7 ... power_mw=50.162 period_ns=0.9042 setup_slack_ns=0.054962 hold_slack_ns=0.010703
    SIGNOFF OPEN prach (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the project's checks, the four-state reset simulations (RTL and final
netlist, with and without a held stall), the stall and broadcast check and
the SLVT share passed. The scan check failed in its chain trace, before its
shift simulation: each ``scan_out`` port of the final netlist is driven
straight by its port buffer, and the trace finds a port only behind an
assign statement. Traced with the port's own net taken as the port, all 16
chains (433 to 434 flops on ``clk``, 213 on ``hclk``) shifted 160 bits each
with none wrong, but the check as committed still fails.

Not checked
-----------

Power and drop rest on the SRAMs' typical views and the added macro power,
so both are estimates. The utilization landed 0.3 points under the 54% that
run 010 foretold from the cells of run 009, since this layout has 74 um2
less standard-cell area.
