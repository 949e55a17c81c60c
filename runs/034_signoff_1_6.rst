.. =============================================================================
.. 034_signoff_1_6.rst : sign-off of the release 1.6 layouts
.. =============================================================================

Run 034: sign-off of the release 1.6 layouts
============================================

Run 034 signed off the fourth build of run 033 under the four
configurations, side by side with ``--record``, and ran every project check
on both layouts. Each configuration passed 26 checks and failed one,
``crossings``, on two crossings of mode ``shift`` that the timing of
``scan_en`` uncovered. Once they were listed, the crossings check passed
again. The figures below are those of this run, and the release run (run
035) rebuilt the same layouts from a clean checkout.

1 Crossings of mode shift
-------------------------

The sign-off's report read as follows under each configuration.

::

    FAIL  crossings    9 of 10 items passed
        fail unlisted/shift: 2 crossings with no [[crossing]] entry:
        hresetn (hclk) to u_ctrl.u_level_sync.first_stage[1] (clk),
        rst_n (clk) to u_ctrl.u_ahb_regs.u_status_sync.first_stage[2] (hclk)

In mode ``shift`` ``test_mode`` bypasses the reset synchronizers, so each
reset pin drives its domain's reset directly and, through the other
domain's two-flop in-reset synchronizer, that domain's flag. Release 1.5's
``shift`` held ``scan_en`` at 1, which selects the scan input of every flop
and hid the path into each synchronizer's data input. With ``scan_en``
timed as an input, the search sees it. The crossings are listed for
``shift`` alone, with scheme ``other`` and the reason that the tester holds
both pins while it shifts (``signoff/prach_common.toml``), as the sign-off
guide advises for a test mode that bypasses the resets. The check then
passed (10 of 10 under ``prach``).

2 Timing
--------

The sign-off's timing is compared with release 1.5 (runs 029 and 030)
below, in ps.

=================================  ==========  ==========  ==========  ==========
Figure                             4:1, 1.5    4:1, 1.6    B, 1.5      B, 1.6
=================================  ==========  ==========  ==========  ==========
Setup at SS, 1105.92 MHz           +190.0      +190.6      +202.4      +202.3
Setup at SS, 1351.68 MHz           +32.9       +26.2       +38.2       +37.9
Hold at FF, ``func``               +8.7        +6.1        +7.3        +7.8
Hold at FF, ``shift``              +8.7        +5.7        +7.3        +7.8
Setup in ``shift`` at SS           +1,476.6    +1,559.0    +1,424.8    +1,564.3
Stall path, 1351.68 MHz            +205        +263        +131        +302
Broadcast path, 1351.68 MHz        +434        +422        +453        +468
=================================  ==========  ==========  ==========  ==========

The 4:1 block lost 6.7 ps of setup at 1351.68 MHz, more than the 5 ps that
needs a reason. The worst path in both releases runs from ``res_tready``
(500 ps of input delay) into the result FIFO. In release 1.5 it ended at
``taken_q`` on a falling input, an ``SDFHx2`` with 18.6 ps of setup time,
whose clock arrived 257.7 ps after the edge. In release 1.6 it ends at
``out_valid_q`` on a rising input, an ``SDFHx1`` with 23.6 ps of setup
time, whose leaf of the rebuilt tree arrives 253.4 ps after the edge. The
data reach the flop 2.6 ps earlier. Together that is 6.7 ps. The reference
register's arrival, from which the budget counts, is within a picosecond of
release 1.5's, so the loss is the port register's own setup and clock, not
the budget. ``taken_q`` keeps +36.8 ps. The hold figures lost at most
3.0 ps and stay above the flow's margin of 5 ps. The worst hold path of
``shift`` is now ``scan_en`` into a lane 0 clock gate's test enable (+5.7 ps
at FF), which the flow's repair times since run 033.

3 Clock trees
-------------

The ``clk`` tree of the 4:1 block has 316 buffers (252 leaves) against 351
(276) in release 1.5, and B's 282 (223) against 337 (234). The slew at every
clock-tree pin, read by ``scripts/clock_slew.tcl`` on the sign-off's
parasitics, is listed below (ps). The three mode files give the same figure
at every pin.

===========  ======  ======  ====================================================
Layout       SS      FF      Worst pin at both corners
===========  ======  ======  ====================================================
4:1 block    81.6    73.1    ``u_ingest.u_ram_1.u_macro_gate_1.u_icg/CLK``
B            59.3    47.6    ``clkbuf_leaf_7_gen_lane_1__u_lane__0521_/A``
===========  ======  ======  ====================================================

The 4:1 block's worst pin is again the clock input of an ingest SRAM gate on
the ingest branch's root net, which spans the die, 33 ps lower than in
release 1.5. The sign-off's clocks check reads 41.3 ps (4:1) and 36.6 ps
(B) at the register clock pins at TT, and its port skew 19.8 and 15.7 ps.

4 Other figures
---------------

The other figures of this run are listed below.

=================================  ==========  ==========  ==========  ==========
Figure                             4:1, 1.5    4:1, 1.6    B, 1.5      B, 1.6
=================================  ==========  ==========  ==========  ==========
Power at TT, 1105.92 MHz (mW)      45.51       45.03       44.98       44.43
Power at TT, 1351.68 MHz (mW)      52.23       51.65       51.64       50.97
Static drop VDD / VSS, 1105.92     1.14/0.94%  1.14/0.84%  1.17/0.92%  1.12/0.86%
Static drop VDD / VSS, 1351.68     1.32/1.12%  1.31/0.97%  1.39/1.10%  1.31/1.02%
Routed utilization                 54.6%       54.4%       54.4%       54.2%
Placed cells                       46,541      46,027      46,506      46,410
SLVT share, all / functional       19.9/20.2%  19.4/19.7%  21.3/21.7%  19.6/19.9%
Routed wire (mm)                   310         320         299         271
Mutants, all / control             26/30,      26/30,      26/30,      26/30,
                                   18/20       18/20       18/20       18/20
=================================  ==========  ==========  ==========  ==========

Every project check passed on both layouts: the power breakdown of both
grades, the reset X check on the RTL and the final netlist, the scan shift
through all 16 chains (435 flops in the longest), the stall and broadcast
paths, the SLVT share, the floorplan check on the routed layout (102 checks
on the 4:1 block, 88 on B), the equivalence of each final netlist with the
RTL, the read-back of both modes with its self-test (4 of 4 faults seen),
the worst paths at each grade, the clock-slew measurement with its
self-test, the clock arrivals with their self-test, and the pin tables.

5 Not checked
-------------

The four sign-off runs of this record stopped at the failed crossings
check. The rest of each run completed, and the crossings check was then run
alone under ``prach``. The lock check read no locked files from this run's
folder and counts as not applicable here, and run 035 ran it.
