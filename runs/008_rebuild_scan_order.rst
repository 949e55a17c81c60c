.. =============================================================================
.. 008_rebuild_scan_order.rst : rebuild on the new RTL, chains by clock leaf
.. =============================================================================

Run 008: rebuild on the changed RTL and scan order by clock leaf
================================================================

The RTL change that holds BUSY until DONE has crossed was taken from
synthesis to the routed and extracted design in the outline of run 007. The
sign-off command then ran its slack, electrical, clocks, power and drop checks
in both modes.

Results
-------

Setup and hold met in both modes at every corner, with +108.4 ps of setup at
SS and +11.6 ps of hold at FF in mode func. The route was clean. Two groups
failed.

::

    fail slew/func/SS: 44 pins over; worst load_slew15222/A 0.3991 ns (at most 0.32)
    fail drop/VDD: 2.9784 % (at most 2), 20.8 mV at gen_lane[0].u_lane.u_store_1.u_macro (114.697, 18.048)
    fail drop/VSS: 2.3473 % (at most 2), 16.4 mV at gen_lane[1].u_lane.u_store_1.u_macro (174.743, 17.664)

Slew on the scan enable tree
----------------------------

The 44 pins are the scan enable pins of one lane 0 group of flops and the
buffer that drives them (43 loads, 65 fF). The functional constraints hold
``scan_en`` at 0, so the flow's slew count after routing left the net out,
and its repair skipped it. ``flow/eco.tcl`` now counts and repairs slew,
capacitance and fanout with the case analysis on ``scan_en`` and
``test_mode`` lifted, as placement and the clock tree stage already did.

Scan order
----------

Hold repair inserted 6,443 cells, and 3,160 of them sat on scan links: the
chains were stitched by location before the tree existed, so that neighbours
on different gated branches met at almost every link. ``flow/scan.tcl`` now
orders each chain again once the tree is built. A chain keeps its flops,
its first flop and its last flop, and takes the others leaf net by leaf net,
each leaf as a serpentine through bands of rows. Buffers and inverters that
repair had placed on the old links and that lost their loads are removed.

The figures before and after the new order are listed below (same outline,
routed design, flow's own timing).

=============================  ===============  ===============
Item                           By location      By clock leaf
=============================  ===============  ===============
Hold cells                     6,443            4,235
Hold cells on scan links       3,160            1,066 (run 010)
Links between leaves           not counted      about 800
Mean scan link length          2.05 um          2.11 um
Standard-cell area             7,012 um2        6,898 um2
Utilization                    56.2%            55.7%
Setup WNS after the ECO        +33.2 ps         +26.0 ps
=============================  ===============  ===============

Not checked
-----------

The first full ordering also moved the first flop of each chain, and in one
later build the flop that followed ``scan_in[14]`` had a clock 75 ps later
than the port budget's mean, which hold repair could not pad (-35.8 ps at
the tree). The first flop has stayed in place since. The scan shift
simulation of the new order ran only on the final design of run 011.
