.. =============================================================================
.. 024_power_breakdown.rst : where release 1.2's power goes
.. =============================================================================

Run 024: power breakdown of release 1.2
=======================================

Release 1.3 must take at least 6% less power than release 1.2 at both grades
on the locked workload (47.8 and 55.2 mW at TT), with the schedule unchanged.
This record measures where release 1.2's power goes, and lists the changes
that answer its largest lines, each with its expected saving, before any of
them is run.

The inputs are the sign-off runs of release 1.2 in run 023, which built
commit ``5b1cbdc`` from a clean checkout: the power folder of
``prach_eco`` (1105.92 MHz, workload at 904.2 ps) and of ``prach_fast_eco``
(1351.68 MHz, workload at 739.8 ps), with the changed layout's final
netlist. Both ran the workload on the netlist, mode ``func``, corner TT,
over the whole run of 26,762 and 21,943 ns. ``scripts/power_breakdown.py``
reads the sign-off's instance table, its activity file and the netlist
(``make power-breakdown`` after a sign-off run). It was seen to fail on an
instance table cut short, whose classes then added to 30.97 mW against the
run's 50.90 mW.

1 Sign-off figures
------------------

The following table gives the sign-off's own power figures of release 1.2.
Macro power holds the 13.5 mW that the limits add for the nine SRAMs.

=========================  ============  ============
Figure (mW)                1105.92 MHz   1351.68 MHz
=========================  ============  ============
Total                      50.90         58.81
Internal                   28.66         34.95
Switching                  7.35          8.97
Leakage                    1.38          1.38
Clock network              5.33          6.49
Sequential                 8.43          10.28
Combinational              6.18          7.50
Macro                      30.96         34.55
Run length (ns)            26,762        21,943
Energy (nJ)                1,362         1,290
=========================  ============  ============

2 By cell class
---------------

Each instance of the table is put in one class by its cell and name. The
clock tree buffers are the tree builder's cells and the SRAM clock buffers.
Register clock pins are the part of each register's internal power that its
clock edges draw, taken from registers of the same cell whose inputs and
outputs never toggle in the run (0.627 fJ an edge for ``SDFHx1`` in LVT,
0.704 fJ in SLVT). Registers are the rest of the registers' power. Repair
buffers are the placement and timing repair's buffers and inverters, and
hold and delay cells are the hold repair's buffers and every ``HB`` cell.

============================  ======  ============  ============
Class                         Cells   1105.92 MHz   1351.68 MHz
============================  ======  ============  ============
SRAMs, fixed in the limits    9       13.50         13.50
SRAMs, from their views       9       17.47         21.05
Register clock pins           6,724   6.32          7.71
Clock tree buffers            409     4.82          5.88
Datapath                      32,562  4.69          5.68
Registers, data               6,724   2.11          2.56
Repair buffers                2,399   1.03          1.25
Clock gates                   412     0.50          0.61
Hold and delay cells          2,510   0.47          0.57
============================  ======  ============  ============

3 By unit
---------

The following table gives each unit's power at 1105.92 MHz. Buffers outside
the units are counted in the unit of their first load, and clock tree
buffers in the unit of their clock gate. The clock roots are the tree of
``clk`` and ``hclk`` up to the units' gates.

=====================  =====  ==========  ==========  =========  ========  ======  =====  =====
Unit (mW)              Tree   Gates       Clock pins  Registers  Datapath  Repair  Hold   SRAMs
=====================  =====  ==========  ==========  =========  ========  ======  =====  =====
Lane 0                 1.11   0.08        2.53        0.89       2.22      0.48    0.04   6.95
Lane 1                 0.97   0.07        2.53        0.97       2.24      0.41    0.03   6.98
Ingest                 0.64   0.09        0.40        0.14       0.09      0.12    0.38   2.37
Combiner               0.25   0.11        0.12        0.07       0.06      0.00    0.02   1.16
Control                0.05   0.04        0.65        0.01       0.01      0.00    0.00   \-
Peak search            0.32   0.08        0.08        0.02       0.04      0.00    0.00   \-
Reference generator    0.07   0.03        0.02        0.01       0.03      0.00    0.00   \-
Clock roots            1.42   \-          \-          \-         \-        0.00    0.00   \-
=====================  =====  ==========  ==========  =========  ========  ======  =====  =====

4 Reading
---------

The lanes take 28.5 of the 50.9 mW. Their SRAMs draw what the transform
needs: each 128x64 store has one read and one write a butterfly pair in
stages 0 to 6 and one read a cycle in stage 7, which is 1,024 edges of
2.69 pJ a pass, and the measured 3.3 mW a store matches that count. The
lanes' logic is the largest share that can change. Each lane register is
clocked in nearly every cycle of the run: the lane's unit clock gate is open
for the whole sweep (its gated clock toggles 2.21 x 10^9 times a second), and
below it only the store read registers have gates of their own. The product
pipeline holds data only during the load (about 143 of 773 cycles), the
squaring stage only in stage 7 (135 cycles), and the butterflies only while
a stage issues reads. Each lane register costs about 1.39 uW at its clock
pin when clocked in every cycle, and the leaf buffers of the lane trees are
clocked with them.

In the ingest, every read of the sweep clocks both 256x64 macros of the
antenna pair, although each lane pass takes one antenna. Half of the 4,448
reads a macro of the workload return data that no unit reads.

The result FIFO of the control unit holds 320 registers on the free ``clk``
tree that load in every cycle, and they take 0.45 of the control unit's
0.65 mW of clock-pin power. SLVT cells take 0.18 of the 0.23 mW of standard
cell leakage, and their clock pins draw 12% more than LVT.

5 Planned changes
-----------------

The changes below answer the lines above, with their expected savings at
1105.92 MHz and at 1351.68 MHz (a saving that follows the clock grows by
the ratio of the run lengths, 26,762 to 21,943 ns, as energy over a shorter
run). They were written before any of them was run.

==  ====================================================  ==========================  =========  =========
#   Change                                                Line answered               1105.92    1351.68
==  ====================================================  ==========================  =========  =========
1   Enables at the grain of each lane pipeline stage's    lane clock pins, lane tree  2.5        3.0
    valid (product, butterflies, twiddles, squaring,
    write register), so that synthesis gives each
    stage a clock gate and the tree a gated branch
2   Result FIFO slots load only when written              control clock pins, clk     0.45       0.55
                                                          tree
3   Each ingest macro clocked only when its antenna is    ingest SRAMs                0.9        1.1
    read: both for the accumulation, one for a pass
4   SLVT cells that the fast grade's slack allows         leakage, clock pins         0.15       0.2
    swapped to LVT on the routed layout
\-  Total                                                                             4.0        4.85
==  ====================================================  ==========================  =========  =========

With these savings release 1.3 would take about 46.9 and 54.0 mW, against
goals of 47.8 and 55.2 mW. The hold cells of the ingest (0.38 mW) sit on
the SRAM input pins, where the macros ask for hold time, and are left for a
later change. A tree with fewer levels comes from change 1 where the gated
branches stop, and is not planned on its own.
