.. =============================================================================
.. 017_fast_build.rst : the layout built for 739.8 ps with the stock flow
.. =============================================================================

Run 017: layout built for the fast grade
========================================

The flow of release 1.0 was run on the released RTL with the fast grade's
mode file (``constraints/prach_fast_func.sdc``, ``clk`` at 739.8 ps) in
synthesis and in every layout stage, and nothing else changed. The floorplan
stage stopped at once:

::

    floorplan: cells 5790.0 um2, scan growth 490.0 um2, after repair and tree 7283.5 um2
    floorplan: expected utilization 55.79% lies outside 53.00% to 55.00% of the fixed outline

Synthesis for 739.8 ps gave 325 um2 (6%) more cell area than for 904.2 ps
(36,819 to 40,187 cells). For this trial only, the band of the floorplan
stage and the timing gate ahead of detailed routing were widened, so that the
run reached a routed layout. The clock tree stage then stopped on the reset
delay chain, because setup repair at placement had split the clear pins of
``rst_n`` over two buffers. The stage now moves the clear pins to the net
nearest the pin before it builds the chain (commit ``237d9a9``).

1 Results
---------

The sign-off command timed the routed layout under both configurations
(``--only slack,clocks,electrical``). Utilization is the floorplan check's
measure on the routed DEF.

==================================  ===================  ===================
Figure                              Run 016 (release)    Run 017
==================================  ===================  ===================
Setup WNS at 739.8 ps, SS           -65.9 ps             -10.9 ps
Failing endpoints, TNS              267, -3,386 ps       3, -21.6 ps
Setup WNS at 904.2 ps, SS           +98.5 ps             +153.5 ps
Hold WNS, FF                        +10.1 ps             +9.5 ps
Standard cells (area)               46,676 (7,003 um2)   51,090 (7,259 um2)
Hold cells                          4,971                5,330
SLVT share                          29.6%                20.6%
Utilization                         54.0%                55.8%
==================================  ===================  ===================

Every path between registers passed at 739.8 ps, the lane multipliers by at
least 34 ps. The three failing endpoints were the result FIFO's count and
pointers behind ``res_tready``, which reach the FIFO's clock gate:

::

    fail setup/func/SS: -0.010945 ns (at least 0), res_tready to
         u_ctrl.u_result_fifo.count[1]$_DFFE_PP_/D; 3 of 14607 endpoints miss

The ``u_ctrl`` registers hang on the free-running tree and are clocked 54 ps
ahead of the mean arrival from which the 500 ps input budget counts, and the
path carries a hold buffer besides the input buffer and two gates.

2 What failed
-------------

The layout misses the fast grade by 10.9 ps and the outline's band by
0.8 points. The repair that made the register paths pass took 256 um2 of
rebuilt logic and buffers, and the 5,330 hold cells are more than in
release 1.0. The flow's own timing after the ECO read -69.7 ps where the
sign-off command read -10.9 ps, so the flow repaired against a reading some
60 ps harder than sign-off's, and padded hold where sign-off needs none
(run 016, section 2). Run 018 takes that up.
