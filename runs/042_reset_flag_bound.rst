.. =============================================================================
.. 042_reset_flag_bound.rst : hresetn bound to the core's in-reset flag
.. =============================================================================

Run 042: bound from hresetn to the core's in-reset flag synchronizer
====================================================================

Interface section 6.2 places the boundary between a discarded and an armed
capture at ``clk`` edge ``E - 2`` for a fall of ``hresetn``, which holds only
while the pin reaches the first flop of ``u_ctrl.u_level_sync`` quickly. The
only bound from the pin was one ``hclk`` period (4 ns). Run 042 timed the path
on release 1.8's layouts, bounded it to 739.8 ps, and built and signed off
both layouts anew (commits ``f8e7480`` to ``045fee0``; the layouts are those of ``f74d9ea``).

1 The path on release 1.8's layouts
-----------------------------------

Release 1.8's layouts were rebuilt from ``edad03d`` (the sign-off timing of
the 4:1 block at 1351.68 MHz read +31.9 ps setup and +4.6 ps hold, as in run
040). The timer of the sign-off sessions leaves the clear-to-output arcs of
flip-flops out by default, so what it timed from either reset pin into its
domain was the synchronizer's test-mode bypass (``test_mode`` is constant,
but the mux is mapped into an ``OA222`` whose other input stays open to the
timer). The path that asserts the reset in ``func`` passes the clear pins,
behind the clock-tree stage's three ``HB4xp67`` delay cells. Timed with the
clear arcs, at the 1351.68 MHz grade:

==============================  ===============  ===============  ===========
Path to the flag's first flop   4:1 block, SS    B, SS            FF, 4:1 / B
==============================  ===============  ===============  ===========
Bypass only, with setup         453.4 ps         \-               \-
Through the clear arc, setup    773.3 ps         724.7 ps         416.6 / 389.9 ps
Slack against 739.8 ps          -33.5 ps         +15.1 ps         met
==============================  ===============  ===============  ===========

::

    load_slew4569/Y (HB1xp67_ASAP7_75t_L)                      118.6
    hresetn_delay4284/Y (HB4xp67_ASAP7_75t_L)                  215.3
    hresetn_delay4283/Y (HB4xp67_ASAP7_75t_L)                  298.1
    hresetn_delay4282/Y (HB4xp67_ASAP7_75t_L)                  400.3
    u_ahb_reset.second_stage$_DFF_PN0_/QN                      485.6
    u_ctrl.u_level_sync.first_stage[1]$_DFF_P_/D               743.0
    -30.3 library setup time                        -33.5 slack (VIOLATED)

With the clear arcs timed, the bound of one core period from ``rst_n`` over
the whole core fan-out read -249.3 ps at SS (939.1 ps to the enable pins of
the ingest SRAMs, 905.0 ps to the result FIFO): the core reset spreads for
more than a period at the 1351.68 MHz grade, which no document claimed
against and which the minimum reset length of 20 ns covers many times.

2 Constraints and reports
-------------------------

The ``func`` constraints time the clear arcs where the timer has the setting
(the sign-off sessions and the project's timing scripts) and bound ``hresetn``
to ``u_ctrl.u_level_sync.first_stage[1]`` at 739.8 ps, one core period of
the 1351.68 MHz grade, at both grades. ``rst_n`` is bound to its
synchronizer's clear pins within one core period and over its whole fan-out
within one ``hclk`` period, and ``hresetn`` over its fan-out within one
``hclk`` period as before. The first try bounded ``rst_n`` to the clear
pins alone. The views' writer leaves out exceptions given with ``-to``, and
the read-back of B then failed:

::

    rst_n            reset_in     setup unclocked          542.3      none          -       -  -
    FAIL rst_n setup unclocked timed on one side only
    FAIL port rst_n timed in the block but not through the model

``make worst-paths`` now reports the path at SS and FF for each layout and
grade, and fails where no path is timed or where the worst path does not
pass the clear arc. On release 1.8's 4:1 layout with a copy of the
constraints that left the clear arcs out, it read +286.4 ps through the
bypass and failed with ``the path from hresetn to the in-reset flag
synchronizer misses the clear arc``.

3 Layout
--------

The layout stages' timer has no setting for the clear arcs. The clock-tree
stage's delay chain on ``hresetn`` is one cell shorter (two ``HB4xp67``),
and from the clock tree on the stages bound the bypass to 450 ps, the
bound less the clear path's longer head (243 and 251 ps at SS) and 40 ps.
Without that stage bound, the build of ``c49db9b`` missed the path by
24.2 ps at SS on the 4:1 block, where the ``hrst`` tree after the
synchronizer took 307 ps through an ``INVx1`` driving 14 loads, while
B's met it; sign-off failed on it:

::

    fail setup/func/SS: -0.024227 ns (at least 0), hresetn to u_ctrl.u_level_sync.first_stage[1]$_DFF_P_/D

The changed constraints gave new netlists and placements, and the tree
builder gave ``hclk`` one level more than in run 040 (5 levels, 14 buffers
on the 4:1 block). The clock-tree stage's arrival check then stopped, and
the ``hclk`` entry buffers were chosen again on each build, on the stage's
estimate less the offset of run 039:

===========  ======  ==============  ======================  =========================
Commit       Level   ``hclk`` entry  ``hclk`` SS / FF (ps)   Outcome
===========  ======  ==============  ======================  =========================
``f8e7480``  4:1     BUFx8           +12.4 / +9.1            stage stopped
``f8e7480``  B       BUFx8           +16.1 / +8.4            stage stopped
``ee3d4de``  4:1     none            -8.3 / -3.5             routed views -10.1 at SS,
                                                             check failed
``ee3d4de``  B       none            -5.1 / -4.4             routed views passed
``b094b87``  4:1     BUFx6f          +6.1 / +5.1             routed views passed
``2f81faf``  4:1     BUFx6f          +11.8 / +5.0            stage stopped
``c49db9b``  4:1     none            +0.4 / -2.4             routed views passed
``c49db9b``  B       none            -5.8 / -8.8             routed views passed
===========  ======  ==============  ======================  =========================

The ``hclk`` tree alone read 125.4, 139.9 and 145.6 ps at SS on the 4:1
block's three placements, so it moves by up to 20 ps with the placement,
more than the smallest entry buffer (``BUFx6f``, 14.4 ps at SS).

On the final build the path reads as follows at the bound of 739.8 ps
(``make worst-paths``), and the delay chain of two cells leaves the AHB
synchronizer 89.7 ps (4:1 block) and 66.4 ps (B) of removal in ``shift``
at FF, against 127.0 ps on release 1.8's 4:1 layout with three cells.

======  ===========================  ===========================
Level   SS: arrival, slack           FF: arrival, slack
======  ===========================  ===========================
4:1     478.0 ps, +226.7 ps          250.1 ps, +473.7 ps
B       574.7 ps, +134.0 ps          307.9 ps, +417.0 ps
======  ===========================  ===========================

4 Figures
---------

The sign-off figures of the record runs (``045fee0``) against release 1.8
as released (run 040):

==============================  ==================  ==================  ==================  ==================
Figure                          4:1, run 040        4:1, run 042        B, run 040          B, run 042
==============================  ==================  ==================  ==================  ==================
Setup at SS, 1105.92 MHz        +172.7 ps           +178.2 ps           +197.8 ps           +134.0 ps
Setup at SS, 1351.68 MHz        +31.9 ps            +13.8 ps            +36.5 ps            +25.9 ps
Hold at FF                      +4.6 ps             +7.8 ps             +7.2 ps             +7.4 ps
Shift setup at SS               +1,332.0 ps         +1,414.4 ps         +1,410.1 ps         +1,442.2 ps
Power, 1105.92 / 1351.68 MHz    43.11 / 49.30 mW    43.22 / 49.44 mW    42.96 / 49.18 mW    42.76 / 48.94 mW
Cell area                       6,860.2 um2         6,849.3 um2         6,795.5 um2         6,767.2 um2
Clock gates placed              485                 481                 477                 466
SLVT share                      21.0%               20.9%               20.1%               18.8%
Exceptions                      11                  13                  11                  13
==============================  ==================  ==================  ==================  ==================

The worst setup of the 4:1 block at 1351.68 MHz is the input path from
``spec_tdata[44]`` to ``u_ingest.beat_data[44]`` (+13.8 ps), and B's at
1105.92 MHz is the new bound itself, which does not scale with the grade.
The power and cell-area goals of release 1.8 hold on both layouts.

5 Verdicts
----------

The record runs of ``045fee0`` ended SIGNOFF PASS under all four
configurations with 28 checks passed, and every project check of ``make
signoff`` passed on both layouts when run part by part on the same build.
A clean checkout of ``045fee0``, with an empty build folder, an empty home
folder and the lock beside it, then ran ``make signoff``, and ``make
release`` once the four sign-off runs had ended. Both final DEFs are
byte-identical to those of the record runs.

=====================================  ==============================================
Part                                   Verdict
=====================================  ==============================================
Sign-off command, ``prach``            SIGNOFF PASS, 29 checks passed, 5 not
                                       applicable (frozen, antenna, rebuilt, levels,
                                       faults)
Sign-off command, ``prach_fast``       SIGNOFF PASS, the same
Sign-off command, ``prach_b``          SIGNOFF PASS, the same
Sign-off command, ``prach_b_fast``     SIGNOFF PASS, the same
Project checks, both layouts           ``signoff: every part passed``, 89 minutes
                                       after the start
Release bars, four configurations      SIGNOFF PASS under each, ended 98 minutes
                                       after the start
Local CI on ``f74d9ea``                passed in 4,420 s, beside the record runs and
                                       the clean run, which slowed it
=====================================  ==============================================

Commit ``f23b874`` changes only a comment of the clock-tree stage, and
both levels rebuilt from that stage with it give the same final DEFs.

6 Not checked and weaknesses
----------------------------

- The layout stages time the bypass, not the clear arc, and keep the path
  within its bound only through the stage bound of 450 ps. Sign-off and
  ``make worst-paths`` time the clear arc.
- The core reset reaches the core registers up to 1.05 ns on the 4:1 block and 0.90 ns on B after ``rst_n``
  falls at SS, more than a core period at 1351.68 MHz. The counts of one and
  two ``clk`` edges for the core's own registers in specification section
  6.3 assume a shorter spread. The minimum reset length is not affected.
- The ``hclk`` entry buffers depend on the placement of each build.
