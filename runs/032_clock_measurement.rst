.. =============================================================================
.. 032_clock_measurement.rst : clock slew and tree size of release 1.5
.. =============================================================================

Run 032: clock slew, clock arrivals and tree size of release 1.5
================================================================

Run 032 measured release 1.5's two layouts as its release run built them
(run 031), before any layout of release 1.6: the slew at every pin of both
clock trees at SS and FF in modes ``func`` and ``shift``, and the clock
arrival at each reference register in the SDC views. It then rebuilt the
4:1 block's clock tree stage from release 1.3's commit ``554ca93`` and from
release 1.5's, to find why the ``clk`` tree had grown from 239 buffers to
351. The measurement set the clock-slew limit of the specification,
section 6.4, at 150 ps.

1 Slew at every clock-tree pin
------------------------------

``scripts/clock_slew.tcl`` follows each clock from its port through
buffers, inverters and clock gates to every register and SRAM clock pin,
and reads the larger of the rise and fall transition at each pin with the
sign-off's parasitics of one corner. The three mode files gave the same
figure at every pin, since they differ only in period and in case values
that sit on no clock arc. The worst pin of each kind is listed below (ps).

=====================  ======  =====  ======  =====  ======  =====
Kind                   4:1 SS  4:1    4:1 FF  B SS   B FF    B
                               pins                          pins
=====================  ======  =====  ======  =====  ======  =====
``clk`` port           54.9    1      25.8    26.3   13.4    1
Buffer input           115.0   365    106.6   56.2   45.9    349
Buffer output          58.0    365    26.9    48.7   25.1    349
Clock gate input       112.0   919    103.0   58.2   48.4    917
Clock gate output      50.6    919    26.4    45.8   23.8    917
Register clock pin     50.6    6,518  26.4    45.8   23.8    6,518
SRAM clock pin         39.7    14     22.8    37.3   20.3    12
``hclk`` tree, worst   36.4    288    32.4    48.1   32.0    284
=====================  ======  =====  ======  =====  ======  =====

The 4:1 block's worst pins lie on the net of the ingest branch's root
buffer. The four ingest SRAM gates climb to that net (run 029), which then
carries eight loads from x = 25 to 246 um on 40 fF of wire, so its far end
is set by the wire and FF reads almost as high as SS. In B each ingest macro
has one gate and the net stays short. At TT the same script reads 34.5 ps
(4:1) and 31.2 ps (B) at the register clock pins, the sign-off's own
figures of run 031.

The kit characterises the clock pins of the registers (``SDFHx1`` to
``SDFHx4``, ``DFFASRHQNx1``), the clock gates and the clock buffers from 5
to 320 ps at SS and FF, with a pin limit of 320 ps. The SRAM views give 9
to 227 ps at the typical corner only, with flat tables. A limit of 150 ps
keeps every clock pin below half of the cells' range and two thirds of the
SRAMs' range, and leaves 35 ps above the worst pin of release 1.5 for
changes of the tree.

2 Clock arrivals
----------------

``scripts/clock_arrivals.tcl`` reads one SDC view with the logic netlist and
the views' parasitics of one corner, takes the reference pin of each clock
from the view's port delays, and reports the early and late arrival there.
The three views of each level name the same reference pins and give the
same arrivals, listed below (ps). These became the first rows of
``doc/clock_arrivals.csv``.

=======  =====  =====  =====  ======  =====  =====
Level    Clock  SS     SS     FF      FF     Mean at registers,
                early  late   early   late   SS
=======  =====  =====  =====  ======  =====  =====
4:1      clk    249.6  294.5  149.8   175.0  272.0
4:1      hclk   119.6  140.9  74.5    86.5   131.1
B        clk    256.6  303.8  159.2   186.6  280.3
B        hclk   112.0  130.3  65.1    75.2   120.9
=======  =====  =====  =====  ======  =====  =====

The integration notes of release 1.5 gave 0.1 to 0.2 ps more on four late
figures, which were read from the block's own session rather than the
views.

3 Size of the clk tree
----------------------

Both rebuilds repeated their releases (239 and 351 buffers), and release
1.5's tree stage DEF came out equal to run 031's. The builder got the same
6,532 sinks, the same 929 clock gates with the same sinks behind each, and
the same macro places, and the sinks behind a gate were not spread wider.
The SRAM gate rule of run 029 acts after the build and adds no buffer. The
extra buffers lie behind five unit clock gates whose sinks are mostly
second-level clock gates, listed below.

=====================  =====  ===========  ============  ============
Branch                 Sinks  Gates among  Release 1.3   Release 1.5
                              them         (leaves)      (leaves)
=====================  =====  ===========  ============  ============
lane 0                 314    267          27 (21)       69 (59)
peak search            157    117          11 (11)       44 (34)
lane 1                 302    258          48 (39)       77 (64)
ingest                 180    147          47 (36)       62 (44)
combiner               95     88           15 (10)       19 (17)
root and others                            91            80
=====================  =====  ===========  ============  ============

In release 1.5 each leaf of these branches drives 5 to 7 gates against 14
to 18, the gate clock pins see 24 ps at SS against 39 ps, and the builder
sized 57 gates to ``ICGx4`` and 13 to ``ICGx5`` (18 and 0 before). This comes
from the tree builder's look at the data paths, which sharpens the clock of
gates whose registers have little setup slack. Release 1.5's placement had
10.6 ps of setup slack at 739.8 ps against 25.0 ps in release 1.3. With that
look turned off the same placement took 262 buffers, but release 1.3's
placement took 337, so the count moves by about a hundred buffers with the
placement and 239 is no floor that the flow reaches by design.

Two changes of the tree stage were tried on release 1.5's placement, read at
the tree stage with placement parasitics (power at TT, an estimate).

========================================  ===========  =========  =========
Figure                                    Release 1.5  Look off   Leaf slew
                                                                  aim 80 ps
========================================  ===========  =========  =========
``clk`` buffers (leaves)                  351 (276)    262 (204)  294 (202)
Tree buffer power (mW)                    3.55         3.01       3.25
Builder's ``clk`` skew (ps)               13.8         18.1       25.6
Mean late arrival at registers, SS (ps)   331.9        351.8      419.8
Setup WNS after the stage's repair (ps)   +11.17       +9.26      +1.34
Hold cells inserted at the stage          1,236        1,354      1,080
========================================  ===========  =========  =========

Neither kept the skew, setup and hold cells of release 1.5's tree. The
first saves about 0.55 mW but costs 4.3 ps of skew, 1.9 ps of setup and 118
hold cells, and needs an option of the tree builder's own. The second
deepens the tree by 75 to 90 ps, which would move every published arrival.
The tree settings were left as they are, and the buffer count of release
1.6 follows from its own placement (run 033).

4 Not checked
-------------

Neither trial was routed or signed off, and their figures rest on the tree
stage's placement parasitics. Clock power here is an estimate at the tree
stage (0.77 mW between the releases, against 0.93 mW in the sign-off's
breakdown). The slew script follows clocks from their ports, and a clock
generated inside the block would stop it with a failure.
