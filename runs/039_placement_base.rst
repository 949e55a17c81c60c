.. =============================================================================
.. 039_placement_base.rst : placement at its cause, the base of release 1.8
.. =============================================================================

Run 039: placement at its cause, the base of release 1.8
========================================================

Run 039 built both layouts from release 1.7's merged RTL (commit ``8ad4ff1``)
with placement on legal rows (commit ``cfcbecf``): each SRAM and its halo
closed to global placement, and the cells left over a halo's edge legalized
before timing repair. No clock gate was shared yet, so this build is the
base from which the gating change is measured (review finding R18-5). Both
layouts were signed off at both grades under the base configurations.

1 Placement report against repair
---------------------------------

Release 1.6's build timed repair on cells that global placement left over
the SRAMs and their halos, and the report on the legal rows read up to 119 ps
less than repair ended on (finding K1, run 036). A first trial of run 039
closed the halos alone, which left the placer's spread at its 10% density
overflow with a few hundred cells over the halo edges, and the two figures
still differed by 5.0 ps on the 4:1 block and 6.2 ps on B. Legalizing those
cells before repair makes them equal, as the stage's lines show.

::

    place: 368 cells in SRAM halos after global placement
    place: 0 cells in SRAM halos after legalization
    place: repair ended at WNS 22.0 ps
    place: legal rows at WNS 22.0 ps, 0 cells in SRAM halos

B gave 167 cells after global placement, 0 after legalization, and 21.9 ps
on both sides. No cell stands in a halo once repair starts. The cells over a
halo edge after the placer's own spread are its density overflow at the
edge of a closed region. How far legalization moved them was not measured.

2 Figures beside release 1.7
----------------------------

The sign-off command's figures of run 039 are listed below beside release
1.7's (run 037). Placement repair resized 15,759 cells on the 4:1 block
(16,756 in release 1.6, 24,124 in the trial of run 036 that legalized without
closing the halos) and inserted 4 buffers and 1 hold buffer. On B it resized
6,428 cells and inserted 2 buffers and 3 hold buffers.

=========================  ===========  ===========  ===========  ===========
Figure                     4:1, 1.7     4:1, base    B, 1.7       B, base
=========================  ===========  ===========  ===========  ===========
Power 1105.92 MHz (mW)     45.03        45.76        44.43        44.24
Power 1351.68 MHz (mW)     51.65        52.54        50.97        50.74
Cell area (um2)            6,968.2      6,985.7      6,982.2      6,916.7
Setup 1105.92 MHz (ps)     +190.9       +169.1       +202.3       +189.9
Setup 1351.68 MHz (ps)     +26.5        +4.7         +37.9        +25.5
Hold at FF (ps)            +5.7         +5.0         +7.4         +7.9
Synthesized cells          39,632       39,632       40,482       40,482
=========================  ===========  ===========  ===========  ===========

The 4:1 block's power rose by 0.73 and 0.89 mW. By the sign-off command's
instance power at 1105.92 MHz, 0.47 mW of it is the clock tree, which grew
from 341 to 403 buffers because the registers moved with the closed halos,
and 0.14 mW is repair buffers. B's registers moved less, and its tree did
not grow. The 4:1 block's worst setup at 1351.68 MHz is an input path from
``spec_tdata[5]`` to ``u_ingest.beat_data[5]``, whose register is clocked
earlier than before. No figure of this build is released, so these paths
were not taken further.

3 Clock arrivals
----------------

The 4:1 block's clock arrivals met the published table (``make
clock-arrivals``, every view at SS and FF). B's ``clk`` came 18.5 ps early at
SS and 10.9 ps at FF. A buffer between the pin and the root of the tree now
sets each level's arrivals, and one ``BUFx4`` on B's ``clk`` moved them by
17.6 and 12.3 ps, after which B met the table too. The clock-tree stage
compares the mean register arrivals with the table before routing, after
taking off the level's offset of estimated against extracted wires, which
this run measured (4:1 ``clk`` 34.3 ps at SS and 27.5 ps at FF, ``hclk`` 13.3
and 11.1 ps; B 27.3, 20.1, 16.1 and 13.6 ps).

4 Gating table of the base
--------------------------

The gating table (``make gating-table``) of the base 4:1 block gives 929
gates over 6,492 registers. The gates cost 1.501 mW at 1105.92 MHz and 1.829
mW at 1351.68 MHz, the tree buffers that run every cycle to reach them
3.692 and 4.510 mW, by unit as below. The slot duty takes a blind 138-root
sweep (0.453 of a slot at 1105.92 MHz), the accumulation of the next
occasion (0.006) and the armed wait for the rest, each at its sampled duty.

===================  =====  ====  =================  =================
Unit                 Gates  Regs  Gates (mW)         Tree buffers (mW)
===================  =====  ====  =================  =================
ingest               148    986   0.124 / 0.151      0.651 / 0.796
reference generator  14     82    0.022 / 0.027      0.043 / 0.053
lane 0               268    1774  0.579 / 0.706      1.208 / 1.475
lane 1               259    1735  0.563 / 0.687      1.060 / 1.295
combiner             89     585   0.099 / 0.121      0.317 / 0.388
peak search          118    834   0.077 / 0.094      0.375 / 0.458
control              33     496   0.037 / 0.044      0.037 / 0.045
total                929    6492  1.501 / 1.829      3.692 / 4.510
===================  =====  ====  =================  =================

Synthesis split each enable into gates of about seven registers, so the 929
gates have 108 distinct enables. Only the seven unit gates, two ``hclk``
gates on ``ahb_hready`` and the three gates of control's ``pass_cycles``
count are open in nearly every cycle of the workload, and the last have no
known idle value, because the count has no reset. A group repays its
own gate where its register count is above the break-even count of the
table's notes (about 1 register at a slot duty of 0, 2.8 at 0.5 and 35 at
0.95), so no stage group is better left ungated.

5 What was not run
------------------

The four runs read the RTL of the checkout, which took the gating change
while they ran. Their function checks (bench, mutants, equivalence) are
therefore not part of this record, and their figures of layout, timing,
power and area are. The runs failed ``goals`` (power and cell area, as
expected of the base) and ``record``.
