.. =============================================================================
.. 043_reset_reach.rst : reach of both reset pins bounded and stated
.. =============================================================================

Run 043: reach of both reset pins
=================================

Several rules of the interface specification counted from the fall of a
reset pin as if the reset reached its registers at once: ``spec_tready`` and
``res_tvalid`` falling at once, the DONE window of section 6.3, ``ahb_irq``
at 0 from the first ``hclk`` edge, ``ahb_hreadyout`` low from the fall, and
the edge counts of specification section 6.3. On the layouts the fall passes
an input buffer, a delay chain, the synchronizer's clear arc and a buffer
tree, and the ``func`` constraints bounded that path only to one ``hclk``
period (4 ns), so the boundary of each rule could move by a whole ``hclk``
period. Run 043 bounds the reach of each pin, states it at the pins, and
signs off run 042's layouts under the new constraints (commits ``480cfe6``
and ``807032f``).

1 The paths on run 042's layouts
--------------------------------

Timed with the clear arcs on run 042's layouts and the sign-off command's
parasitics, the longest paths from each pin read as follows (arrival with
setup at flops, at the pin for ports).

==============================================  ===========  ===========  ===========  ===========
Path                                            4:1, SS      4:1, FF      B, SS        B, FF
==============================================  ===========  ===========  ===========  ===========
``rst_n`` to the core registers and gates       1,014.3 ps   553.2 ps     902.0 ps     493.8 ps
``rst_n`` to the SRAM inputs                    1,045.6 ps   549.5 ps     869.8 ps     458.2 ps
``rst_n`` to the AHB side's flag synchronizer   655.8 ps     349.9 ps     484.7 ps     260.2 ps
``rst_n`` to ``spec_tready``                    654.8 ps     347.5 ps     558.4 ps     301.7 ps
``rst_n`` to ``res_tvalid``                     728.0 ps     386.4 ps     630.3 ps     342.2 ps
``hresetn`` to the AHB registers                827.4 ps     438.8 ps     980.7 ps     519.1 ps
``hresetn`` to the core's flag synchronizer     478.0 ps     250.1 ps     574.7 ps     307.9 ps
``hresetn`` to ``ahb_hreadyout``                719.1 ps     376.6 ps     662.5 ps     352.3 ps
==============================================  ===========  ===========  ===========  ===========

The core reset thus spreads over more than one core period at SS at both
grades on the 4:1 block (worst at the enable of ``u_ingest.u_ram_0``), and
at 1351.68 MHz on B.

2 Constraints and reports
-------------------------

The rules could either be bounded to hold as written or be stated with the
time that a bound gives. The first needs the core reset within a fraction of
a core period, which the delay chain and the tree over a 290 um block
cannot give without a new layout. The constraints therefore bound each
pin's reach at a figure that both layouts meet with margin, and the
documents state the rules with it:

=============================================  ============  =====================================
Bound                                          Value         Reason
=============================================  ============  =====================================
``rst_n``, whole fan-out, the output budgets   1,479.6 ps    two core periods at 1351.68 MHz, so
of ``spec_tready`` and ``res_tvalid``                        the third ``clk`` edge after the fall
included                                                     sees the reset at either grade
``rst_n`` to the clear pins of                 one ``clk``   the part that the layout stages can
``u_core_reset``                               period        time
``hresetn``, whole fan-out                     1,479.6 ps    the second ``hclk`` edge after the
                                                             fall sees the reset
``hresetn`` to ``ahb_hreadyout``, its 1.8 ns   4,000 ps      the master sees the wait state from
budget included                                              the second ``hclk`` edge
``hresetn`` to the core's flag synchronizer    739.8 ps      as in run 042, the window of
                                                             interface section 6.2
=============================================  ============  =====================================

The layout stages' timer has no clear arcs and sees only the test-mode
bypass, so the bounds that it reads decide whether run 042's layouts stand:

- Bounding the bypass at 1,479.6 ps in every stage moved the placement of
  both layouts, and the clock-tree stage stopped on its arrival check
  (``clk`` more than 10 ps from the table at SS and FF on the 4:1 block, at
  SS on B).
- Choosing the bounds by the timer's setting (``480cfe6``) kept one ``hclk``
  period in the layout stages and rebuilt both layouts byte-identical. A
  variant with a bound from ``hresetn`` to every ``hclk`` register's data
  pin, in place of the exception on ``ahb_hreadyout``, changed the
  synthesized netlist even at one ``hclk`` period, and the clock-tree stage
  stopped (``hclk`` 13.8 ps early at SS on the 4:1 block).
- With the choice by the timer's setting, the views stage, whose timer has
  none, wrote one ``hclk`` period on both pins into the delivered SDC
  views. ``load_constraints`` now sets ``reset_bounds_on_bypass``
  (``807032f``), so only the layout stages and the timing-model sessions
  keep one ``hclk`` period, and synthesis, the SDC views, sign-off and the
  project's timing scripts read the bounds above.

With the last form both layouts rebuild from synthesis byte-identical to
run 042 (final DEF and netlist), so run 042's layouts stand.

``make worst-paths`` reports every bound with its worst path at SS and FF on
both layouts and grades, and fails where a bound has no timed path or where
the worst path into a register misses the clear arc. On B with a copy of the
constraints without the clear arcs it failed with seven misses, among them:

::

    hresetn  AHB registers                         193     728.2    1455.6   +727.5  no
    FAIL the worst path from hresetn to AHB in-reset flag synchronizer misses the clear arc
    WORST PATHS FAIL: 7

The sign-off command's setup check judges every bound. Run on the 4:1
layout with a copy of the constraints that set the reach to 900 ps, its
timing group failed:

::

    FAIL  slack        42 of 45 items passed, 547 s
        fail output_setup/func/SS: -0.20482 ns (at least 0), rst_n to spec_tready; 2 of 117 endpoints miss, by 0.3929 ns in all
        fail setup/func/SS: -0.1956 ns (at least 0), rst_n to u_ingest.u_ram_0.u_macro_1/ce_in; 322 of 14707 endpoints miss, by 14.81 ns in all

3 Documents
-----------

Interface section 9 gives the reach of each pin in a table, and section 2,
3.2, 4, 5, 6.3, 7 and the rows of sections 9 and 10 count from it. The DONE
table of section 6.3 now counts from edge ``H``, the ``hclk`` edge that
first captures the request: ABORT alone for a fall more than 1,479.6 ps
before it, DONE alone after it, the order free between. A fall up to
1,479.6 ps before edge ``A + 2`` can thus still leave DONE, and the last
fall that can lose it still comes at most 5.81 ns (5.48 ns) after edge
``A``. A data phase that ends at the first ``hclk`` edge after ``hresetn``
falls may end with OKAY. Specification section 6.3 counts every stage from
the fall of the pin: 3 ``clk`` edges for the stall registers and FIFO, 4
for the gated registers, 3 + 1 for the AHB flag into the core, 2 ``hclk``
edges for the AHB registers, 3 for the core flag into the AHB domain and 4
for the abandoned start. The longest, 4 ``hclk`` edges, lies within 16 ns of
the fall, so the minimum reset length of 20 ns still follows.

4 Figures
---------

``make worst-paths`` on the final layouts gives the slack of each bound
(1105.92 MHz constraints, where only the bound to the clear pins of
``u_core_reset`` depends on the grade):

=============================================  ===========  ===========  ===========  ===========
Bound, worst path                              4:1, SS      4:1, FF      B, SS        B, FF
=============================================  ===========  ===========  ===========  ===========
``rst_n``, core registers, gates and SRAMs     +384.0 ps    +880.1 ps    +557.8 ps    +971.4 ps
``rst_n``, AHB side's flag synchronizer        +790.2 ps    +1,114.4 ps  +967.0 ps    +1,206.5 ps
``rst_n``, ``spec_tready``                     +374.8 ps    +682.1 ps    +471.2 ps    +727.9 ps
``rst_n``, ``res_tvalid``                      +391.6 ps    +733.2 ps    +489.3 ps    +777.4 ps
``rst_n``, clear pins of ``u_core_reset``      +488.2 ps    +687.0 ps    +589.1 ps    +733.9 ps
``hresetn``, AHB registers                     +632.5 ps    +1,030.9 ps  +481.2 ps    +951.4 ps
``hresetn``, core's flag synchronizer          +226.7 ps    +473.7 ps    +134.0 ps    +417.0 ps
``hresetn``, ``ahb_hreadyout``                 +1,480.9 ps  +1,823.4 ps  +1,537.5 ps  +1,847.7 ps
=============================================  ===========  ===========  ===========  ===========

Every worst path into a register passes the clear arc. At 1351.68 MHz the
bound to the clear pins reads +323.8 ps (4:1) and +424.7 ps (B) at SS. The
sign-off figures of the record runs (``717ab92``) equal run 042's in every
timing, power, area and cycle figure. Only the figures of the constraints
moved:

=======================  ===========  ===========  ===========  ===========
Figure                   4:1, 042     4:1, 043     B, 042       B, 043
=======================  ===========  ===========  ===========  ===========
Exceptions               13           14           13           14
Excepted endpoints       16,507       16,508       16,441       16,442
Sum of max delays        15.644 ns    17.124 ns    15.644 ns    17.124 ns
Setup at SS, 1351.68     +13.8 ps     +13.8 ps     +25.9 ps     +25.9 ps
=======================  ===========  ===========  ===========  ===========

The read-back of the new SDC views passed on both layouts. Through the
models' setup arcs the reset bounds read 428.7 to 732.8 ps more slack than
in the block at SS, where one ``hclk`` period gave 2,960 to 3,217 ps.

5 Verdicts
----------

The record runs of ``807032f`` on both layouts, rebuilt from synthesis
with that commit in a build folder of their own, ended SIGNOFF PASS under
all four configurations with 28 checks passed. A first set of record runs
at ``480cfe6`` also passed, but its constraints bounded ``hresetn``
differently (16,703 excepted endpoints), so its rows were not kept.
``make worst-paths`` and ``make readback`` passed on both layouts of the
same build.

A clean checkout of ``cb26ec5``, with an empty build folder, an empty home
folder and the lock beside it, then ran ``make signoff``, and ``make
release`` once the four sign-off runs had ended. Both final DEFs are
byte-identical to those of the record runs and of run 042.

=====================================  ==============================================
Part                                   Verdict
=====================================  ==============================================
Sign-off command, ``prach``            SIGNOFF PASS, 29 checks passed, 5 not
                                       applicable (frozen, antenna, rebuilt, levels,
                                       faults)
Sign-off command, ``prach_fast``       SIGNOFF PASS, the same
Sign-off command, ``prach_b``          SIGNOFF PASS, the same
Sign-off command, ``prach_b_fast``     SIGNOFF PASS, the same
Project checks, both layouts           ``signoff: every part passed``, 90 minutes
                                       after the start
Release bars, ``prach``,               SIGNOFF PASS under each, ended 100 minutes
``prach_fast``, ``prach_b_fast``       after the start
Release bars, ``prach_b``              SIGNOFF FAIL in that run, check ``rtl``
                                       alone (see below). Repeated alone on the
                                       same checkout: SIGNOFF PASS, 29 checks
Local CI on ``cb26ec5``                failed once beside the clean run (two trace
                                       runs of ``reset_cdc`` hit their 60 s limit),
                                       then passed in 1,503 s beside a single
                                       sign-off run
=====================================  ==============================================

The failed release bar of ``prach_b`` read, on the same netlist and RTL
whose ``rtl`` check had passed in the sign-off run of ``prach_b`` an hour
before:

::

    FAIL  rtl          6 of 7 items passed, 2877 s
        fail random: 65 differences from the RTL in 64 random runs of 20000 cycles: res_tdata[63] in cycle 0, u_ingest.u_ram_1.u_macro/wd_in[48] in cycle 0, ...

Its proof left 1,540 of 21,200 compare points to the random cycles, where
the sign-off run and the repeat below counted 1,539 of 21,419, it wrote an
RTL reading of its own (``read_slang-optimised``) that the other runs did
not write, and every
difference lies in cycle 0. The run shared the machine with the project
checks and the three other release runs. ``make release-b`` on the same
checkout, with one other job on the machine, then ended SIGNOFF PASS with 29
checks passed (``rtl`` 7 of 7 items in 2,008 s). The cause of the failed
run was not found, and its folder was emptied by the repeat, so only the
lines above remain. It stays listed in section 6.

6 Not checked and weaknesses
----------------------------

- The layout stages keep the reset bounds only on the bypass, at one
  ``hclk`` period and at 450 ps for the AHB flag path. Sign-off and ``make
  worst-paths`` time the real paths, and the margins of section 4 stand
  between a later build and a miss that only sign-off would find.
- No simulation with delays was run for the rules restated here. Each was
  derived from the RTL and the bounds.
- The release bars of ``prach_b`` failed once in the clean run, on the
  ``rtl`` check's random cycles (65 differences, all in cycle 0), and
  passed when repeated alone on the same checkout. The same netlist and RTL
  passed that check in every other run of run 042 and run 043. The cause
  was not found.
- Local CI failed once while the clean run loaded the machine, because two
  trace runs of ``reset_cdc`` exceeded their 60 s limit, and passed when
  repeated.
- The minimum delay of the reset paths is not bounded, so an edge just after
  a fall may already see the reset, which the rules allow as order free.
