.. =============================================================================
.. 012_clock_trunk.rst : designed clk trunk against the tree builder's own
.. =============================================================================

Run 012: designed clk trunk
===========================

The netlist and placement of run 011 got a designed trunk for ``clk`` in
``flow/cts.tcl`` and were taken to sign-off timing, to compare it with the
tree builder's own trunk of run 011. The outline now comes from fixed numbers
in ``flow/settings.tcl``, and the floorplan, placement and the clock tree of
run 011 were rebuilt from them byte for byte before the trunk was changed.

The builder's trunk of run 011 runs from the west pin through two buffers to
the center of its sinks at x = 132 um, next to the center column. The seven
unit clock gates sit there, and the gated tree of each unit spreads from it
over that unit's registers, balanced against the others.

Design
------

The designed trunk runs from the west pin to the center column
(x = 146.88 um), where one buffer drives two equal branches. Each branch ends
in a tap buffer at the mean distance of the registers from the center line,
54 um, at (92.9, 39.5) and (200.8, 39.5) um. Every load of ``clk`` goes to
the tap of the half that holds its registers, a clock gate by the mean place
of the registers behind it, which gives 233 loads in the west and 143 in the
east. The trunk buffers are ``BUFx16f`` and are kept from repair. The leaves
under each tap are left to the tree builder, on the clock layers of the
settings. ``hclk`` keeps a tree of the builder's own, and the SRAM clock
pins join the register tree as before.

Cause
-----

The first build, with its taps placed by the loads alone (x = 110.6 and
183.1 um), listed the two tap nets, every gated net below them and ``hclk``
with ``clock_tree_synthesis -clk_nets``. The builder then built each listed
net as a tree of its own and balanced no gated branch against the registers
ahead of its gate. The block has 393 clock gates on ``clk``, 25 on the clock
itself (seven of them at the roots of the units) and 368 below those. The
latency report of that tree reads as follows.

::

    Clock clk
     136.03         network latency u_ctrl.u_result_fifo.entries[3][22]$_DFFE_PP_/CLK
             786.30 network latency u_ingest.ram_write_data[129]$_DFFE_PP_/CLK
    ---------------
     136.03  786.30 latency
             650.27 skew

Setup missed by 312 ps and hold repair took 6,446 buffers. A rebalancing
pass of the builder on the finished tree changed no cell. Built instead from
the ``clk`` pin with the trunk buffers fixed, the builder kept the buffers but
moved sinks between the branches, so the east lane's clock gate hung on the
west tap.

Fix
---

While the trees are built, each tap output is made the source of a clock of
its own, and both are deleted afterwards. The builder then balances the
gated branches of each half below its tap and leaves the split as placed.
The ingest and the units of the center column still span both halves, so
each half's tree (230 to 263 ps below its tap) is about as deep as the tree
of run 011 below its trunk. The trunk spacing was varied, and the longest
stretch gave the fewest hold cells. At 170 um the trunk has no repeater of
its own between the pin and the center, where the builder adds one buffer.
The figures below are the flow's own at the clock tree stage, on placement
parasitics after the stage's repair.

==============================  =========  =========  =========  =========  ============
Tree                            Earliest   Latest     Setup WNS  Hold WNS   Hold buffers
                                clock pin  clock pin  (ps)       (ps)
                                (ps)       (ps)
==============================  =========  =========  =========  =========  ============
Builder's own (run 011)         138        361        -32.8      -22.7      3,349
Listed nets                     136        786        -312.0     -23.3      6,446
Tap clocks, spacing 75 um       200        466        -14.8      -37.4      4,029
Tap clocks, spacing 100 um      194        470        -19.3      -36.3      3,956
Tap clocks, spacing 170 um      182        458        -32.2      -28.6      3,924
==============================  =========  =========  =========  =========  ============

Except in the listed-nets build, the earliest clock pins are SRAM clock
pins, which hang four buffer levels up the register tree.

The tree with 170 um spacing then stopped at the routing stage, whose gate
asks for timing within 2% of the period (18 ps) before detailed routing.

::

    run 011  route: after repair setup WNS 1.7 ps, hold WNS 5.0 ps
    run 012  route: after repair setup WNS 1.9 ps, hold WNS -31.2 ps
    run 012  route: timing at global route is too far off to route in detail

For the comparison the gate was lifted in a scratch copy of the flow. The
design then routed with no violation, and the last repair left setup WNS at
5.3 ps and hold WNS at 5.6 ps. Sign-off timing (slack, electrical and clocks)
passed on it.

::

    PASS  electrical   13 of 13 items passed, 215 s
    PASS  slack        45 of 45 items passed, 215 s
    PASS  clocks       16 of 16 items passed, 482 s
    figures: period_ns=0.9042 setup_slack_ns=0.066662 hold_slack_ns=0.011262

Result
------

The two trunks compare as follows. Sign-off figures are in mode func. Run
011's come from its whole sign-off run, and run 012's from the timing groups
alone. TNS is 0 on both.

====================================  ==============  ==============
Figure                                Run 011         Run 012
====================================  ==============  ==============
Mean ``clk`` arrival, SS              281.3 ps        357.6 ps
Mean ``clk`` arrival, FF              170.9 ps        218.3 ps
Clock skew                            52.5 ps         51.0 ps
Port skew                             30.0 ps         23.0 ps
Worst clock-pin slew, TT              39.7 ps         35.8 ps
Setup WNS, SS                         +55.0 ps        +66.7 ps
Hold WNS, FF                          +10.7 ps        +11.3 ps
Hold cells in the final layout        4,199           5,592
Cells, taps and macros (flow)         11,169 um2      11,463 um2
Utilization                           53.7%           55.2%
Routing stage                         passed          stopped at its
                                                      gate
====================================  ==============  ==============

The designed trunk gains 12 ps of setup slack on a design that meets setup,
with a little less slew and port skew. It costs 76 ps of insertion delay,
which a parent must balance, 1,393 more hold cells, 1.4 points of
utilization, and a routing stage that no longer passes its own gate. The
builder's trunk is kept: ``clock_trunk`` in ``flow/settings.tcl`` is 0, and
the designed trunk stays in ``flow/cts.tcl`` behind it. With the switch off
the flow gives the clock tree of run 011 byte for byte.

The runs took about 45 s for the clock tree stage, 45 s for routing, 15 s for
the last repair and 8 minutes for the sign-off timing groups.

Not checked
-----------

Power, static drop, DRC and LVS were not run on the designed trunk. Its
routed figures rest on a flow copy with the routing gate lifted. A trunk
with a third tap for the center column, or with the unit clock gates placed
at the taps, was not tried. SRAM-dependent slack rests on the typical SRAM
views, so those figures are estimates.
