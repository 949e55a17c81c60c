.. =============================================================================
.. 040_gate_sharing.rst : shared clock gates on a new build of both layouts
.. =============================================================================

Run 040: shared clock gates on a new build of both layouts
==========================================================

Run 040 built both layouts with the shared clock gates of specification
section 14 on run 039's placement, found the clock arrivals far from the
published table, brought them back with gate copies and entry buffers, and
signed off the result at both grades as a trial (commits ``f4ad791`` to
``64d9cbd``; the layouts are those of ``14131f3``).

1 Synthesis
-----------

The shared gates take the 4:1 netlist from 929 clock gates to 142 (84
written in the RTL, 58 left to synthesis) and B's from 927 to 146. The
synthesized cells fall from 39,632 to 38,970 and from 40,482 to 38,782, and
the standard-cell area of synthesis by 200 um2 on the 4:1 block, about the
787 ``ICGx1`` cells removed. The floorplan stage then expected 52.7% and
52.6% utilization, below the band of one point around 54% that sized the
outlines at RTL freeze, and stopped. The outlines are fixed, so the stage and
the floorplan check now stop only above the band and report the freed core
(67 and 88 um2 below the band by the stage's estimate).

2 Clock arrivals
----------------

The first clock tree of the 4:1 block reached the shared gates through the
unit gates and then built a tree of one to three levels below each gate, up
to 12 levels in all. The builder created 786 buffers, and the stage's check
stopped it.

::

    cts: clk at SS mean arrival 378.1 ps estimated, 343.8 ps expected routed, published 270.6 ps, moved +73.2 ps
    cts: clk at FF mean arrival 235.8 ps estimated, 208.3 ps expected routed, published 166.4 ps, moved +41.9 ps

The latest registers were those of ``u_ingest.u_output_gate``, 192 registers
over 228 um of the die, 167 ps below the gate's clock pin. A delay at the
clock pin can only add, so the tree itself had to come earlier. The tree
builder can copy a clock gate beside each group of its registers, where the
equivalence check can prove the copies (``tools/hooks/cts.tcl``). With copies
the 4:1 tree took 141 buffers and 7 levels, and the registers of ``clk``
came 32.1 ps early at SS and 18.8 ps at FF, ``hclk`` 7.3 and 9.9 ps early. The
entry buffers were then chosen in the trials below, on the stage's estimate
less the offset of run 039.

======  =====================  ===========  ==================  ==================
Level   ``clk`` entry          ``hclk``     ``clk`` SS / FF     ``hclk`` SS / FF
======  =====================  ===========  ==================  ==================
4:1     BUFx4, BUFx4           BUFx4        +13.1 / +8.4        +10.4 / +2.5
4:1     BUFx4, BUFx8           BUFx8        +11.7 / +7.8        -2.1 / -2.3
4:1     BUFx12f                BUFx8        -24.3 / -12.0       -2.2 / -2.4
4:1     BUFx4, BUFx16f         BUFx8        +11.3 / +7.6        -2.2 / -2.5
4:1     BUFx12f, BUFx12f       BUFx8        -8.1 / -2.1         -2.1 / -2.4
4:1     BUFx4                  BUFx8        -11.1 / -5.7        -1.9 / -2.2
4:1     BUFx8, BUFx12f         BUFx8        +0.2 / +2.2         -2.1 / -2.3
B       none                   none         -18.9 / -10.8       -0.6 / -7.0
B       BUFx12f, BUFx12f       none         -6.6 / +2.6         -0.6 / -7.0
B       BUFx8, BUFx12f         BUFx8        +4.4 / +7.9         +4.6 / +0.5
======  =====================  ===========  ==================  ==================

The 4:1 block takes ``BUFx8`` and ``BUFx12f`` on ``clk`` and ``BUFx8`` on
``hclk``, B two ``BUFx12f`` and ``BUFx8``. On the routed layouts every view
met the table at both corners (``make clock-arrivals``). The rows that a new
table would hold are below, in ps (early and late with the views' derates).

=====  =====  ======  ====================================================  =============  =============
Level  Clock  Corner  Reference pin                                         Early / late   Published
=====  =====  ======  ====================================================  =============  =============
4:1    clk    SS      ``u_ingest.acc_data[7]$_DFF_P_/CLK``                  249.7 / 299.2  247.6 / 293.6
4:1    clk    FF      the same                                              155.8 / 184.3  153.2 / 179.7
4:1    hclk   SS      ``u_ctrl.u_ahb_regs.busy_awaited$_DFF_P_/CLK``        123.1 / 143.4  123.8 / 146.0
4:1    hclk   FF      the same                                              75.8 / 87.5    76.8 / 89.5
B      clk    SS      ``u_combiner.u_pdp.read_data[28]$_DFF_P_/CLK``        232.2 / 277.9  237.3 / 279.4
B      clk    FF      the same                                              143.1 / 169.5  140.9 / 164.5
B      hclk   SS      ``u_ctrl.u_ahb_regs.perf_sweep_q[14]$_DFFE_PP_/CLK``  128.9 / 149.6  121.0 / 141.3
B      hclk   FF      the same                                              78.4 / 90.3    74.8 / 86.5
=====  =====  ======  ====================================================  =============  =============

Both published ``clk`` reference registers sit behind shared gates now, and
``read_data[14]$_DFFE_PP_`` of the 4:1 block and ``left[16]$_DFFE_PP_`` of B
took the suffix ``$_DFF_P_`` with their enables gone. The views pick the
register nearest the mean arrival at every corner, so each view names its
own reference pin of the same role. The published figures hold, and the
table is not changed (review finding R18-4).

3 Gates after the tree
----------------------

The routed 4:1 netlist holds 485 clock gates (142 and 343 copies) and 149
tree buffers of its own naming, B's 477. The enables were timed to each
gate's clock pin at 739.8 ps with the flow's extraction, worst first.

==================================================  ==================
Gate group                                          Worst slack (ps)
==================================================  ==================
``u_peak.u_waiting_gate`` and its copies            64.7
``u_peak.u_fit.u_candidate_gate`` and its copies    71.2
result FIFO slot gates and their copies             114.8 (slot 1)
lane input gates and their copies                   210.1 (lane 1)
==================================================  ==================

The FIFO slot and lane input gates stay, as review finding R18-2 asks. No
enable is below 60 ps at 1351.68 MHz.

4 Trial sign-off
----------------

The four configurations ran on these layouts. Every check passed except
``record``, whose figures the change moved. The 1105.92 MHz run of the 4:1
block was killed by the system for memory while eight sign-off runs shared
the machine. The four configurations then ran again with ``--record`` at
commit ``64d9cbd``, each in a worktree of its own on the same layouts, and
each ended SIGNOFF PASS with 28 checks passed. Their figures are below.

===================  ============  ============  ============  ============
Figure               4:1 1105.92   4:1 1351.68   B 1105.92     B 1351.68
===================  ============  ============  ============  ============
Power (mW)           43.11         49.30         42.96         49.18
Goal (mW)            44.3          50.8          43.7          50.1
Cell area (um2)      6,860.2       6,860.2       6,795.5       6,795.5
Setup WNS (ps)       +172.7        +31.9         +197.8        +36.5
Hold WNS (ps)        +4.6          +4.6          +7.2          +7.2
===================  ============  ============  ============  ============

5 Expected and measured saving
------------------------------

The expected saving of the gating change was written from run 039's sign-off
runs and the new build's netlists alone (``make gating-expect``), with one
model of the clock network fitted to run 039 and applied to both builds. The
model gives 8.13 mW for run 039's clock network against 8.26 mW measured. It
was computed after the trial's runs had started, and it reads none of their
figures. The measured saving of the clock network comes from both builds' instance
power (``make gating-measure``), in mW at 1351.68 MHz. The 4:1 block's
reference generator was not split out in its measurement.

===================  ==============  ==============  ============================
Unit                 4:1 expected    4:1 measured    B expected / measured
===================  ==============  ==============  ============================
ingest               0.455           0.534           -0.003 / 0.019
reference generator  0.002           \-              -0.015 / -0.004
lane 0               1.185           1.161           0.599 / 0.614
lane 1               0.992           0.962           0.594 / 0.594
combiner             0.187           0.206           0.194 / 0.190
peak search          0.210           0.234           0.143 / 0.178
control and top      -0.092          -0.120          -0.047 / -0.052
total                2.937           2.977           1.466 / 1.538
===================  ==============  ==============  ============================

Most of the saving is the tree that ran every cycle to reach 929 gates
(4:1: 1.535 mW of tree buffers and 1.122 mW of clock nets at 1351.68 MHz),
not the gates themselves (0.910 mW removed, 0.611 mW added with the copies).
The whole 4:1 block fell by 3.24 mW at 1351.68 MHz against run 039 and 2.35
mW against release 1.7.

6 What failed or went unchecked
-------------------------------

The first tree without copies and the entry-buffer trials other than the
chosen ones are listed above. The 1105.92 MHz trial of the 4:1 block was
killed for memory. The project checks on these layouts first failed three
self-tests, each on a fixed size that the new layouts outgrew, and each was
mended: the read-back's 20 ps faults on ``spec_tready`` and ``res_tdata[0]``
fell inside those ports' reconvergence credit, which grew to 23.9 and 16.9
ps, so a fault now exceeds its port's credit by 10 ps; the clock-arrival
self-test's 11 ps move cancelled against the 4:1 view's own 5.6 ps, so the
move is 21 ps; and the gating table refused the gate copies, which it now
maps to their gates. The equivalence checker gave no answer on a final
netlist with gate copies after 30 minutes, and proves it in under a minute
with each copy merged into its gate (``scripts/merge_gate_copies.py``). The enable slacks of section 3 come from the flow's
extraction, not from the sign-off command. The expectation of section 5 was
written after the trial had started, not before the change was built.
