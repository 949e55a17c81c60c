.. =============================================================================
.. 016_fast_diagnosis.rst : the release layout timed at 739.8 ps
.. =============================================================================

Run 016: release layout at the fast grade
=========================================

Before any change for the 1351.68 MHz grade, the run 015 layout (release
1.0, built for 904.2 ps) was timed at 739.8 ps. The sign-off command ran its
timing groups under ``signoff/prach_fast.toml`` on the run 015 final layout
(``--only slack,clocks,electrical,parasitics,corners``), and
``scripts/worst_paths.tcl`` (``TIMING_SDC=constraints/prach_fast_func.sdc``)
and ``scripts/hold_budget.tcl`` read the same layout and the released flow's
tree before repair (``4_1_tree``, rebuilt from commit ``33124bc``). The
sign-off command ended with one failed item:

::

    FAIL  slack        44 of 45 items passed
            fail setup/func/SS: -0.065908 ns (at least 0), spec_tdata[33] to
                 u_ingest.beat_data[33]$_DFFE_PP_/D; 267 of 14607 endpoints miss,
                 by 3.386 ns in all

Hold at FF stays +10.1 ps, and every other slack, slew and capacitance item
passes.

1 Setup at 739.8 ps
-------------------

The run 015 layout was timed at SS in mode func with the 739.8 ps clock of
the 1351.68 MHz grade, on the parasitics that the sign-off command extracted
in run 015. The worst-paths script and the sign-off command give the same
result.

============================  ==============  ==================
Figure                        Worst paths     Sign-off command
============================  ==============  ==================
Worst setup slack             -65.9 ps        -65.908 ps
Failing endpoints             267             267 of 14,607
Total negative slack          -3,385.5 ps     -3.386 ns
============================  ==============  ==================

Both name the same worst path, spec_tdata[33] to u_ingest.beat_data[33].

The failing endpoints are listed below by the unit that holds them, with the
count of each unit's endpoints under each limit of its worst path.

===================  =====  =======  =========  ====  ====  ==========  ======  =====
Unit                 Count  Worst    TNS        Port  Wire  Multiplier  Adder   Logic
===================  =====  =======  =========  ====  ====  ==========  ======  =====
u_ingest             92     -65.9    -1,509.8   91    0     0           1       0
u_refgen             0      none     0.0        0     0     0           0       0
gen_lane[0].u_lane   26     -17.0    -164.1     0     1     23          0       2
gen_lane[1].u_lane   101    -34.9    -1,014.2   0     1     98          0       2
u_combiner           1      -3.3     -3.3       0     0     0           1       0
u_peak               30     -46.4    -298.7     0     0     0           26      4
u_ctrl               17     -47.7    -395.3     17    0     0           0       0
top                  0      none     0.0        0     0     0           0       0
===================  =====  =======  =========  ====  ====  ==========  ======  =====

No failing path touches an SRAM pin. Slack and TNS are in ps. By limit the
same endpoints sum as follows.

==========  =====  =======  =========
Limit       Count  Worst    TNS
==========  =====  =======  =========
Port        108    -65.9    -1,889.7
Long wire   2      -5.5     -8.5
Multiplier  121    -34.9    -1,134.3
Adder       28     -46.4    -286.5
Logic       8      -13.8    -66.5
==========  =====  =======  =========

The port paths hold 40% of the failing endpoints and 56% of the TNS. All of
them start at an input port, 91 end in u_ingest (worst from spec_tdata[33])
and 17 in u_ctrl (worst from res_tready), and all are short. The worst
carries 8 cells, 6 of them hold cells. The sign-off report of the worst path shows the hold cells taking
244 ps of the 339.8 ps that the 400 ps input delay leaves:

.. code-block:: text

   0.4000  0.7417 v input external delay
   0.0046  0.7463 v spec_tdata[33] (in)
   0.0576  0.8040 v hold11645/Y (HB3xp67_ASAP7_75t_L)
   0.0609  0.8649 v hold11646/Y (HB3xp67_ASAP7_75t_L)
   0.0592  0.9241 v hold11647/Y (HB3xp67_ASAP7_75t_L)
   0.0391  0.9632 v input_buffer5779/Y (BUFx4_ASAP7_75t_L)
   0.0224  0.9855 v hold12698/Y (BUFx2_ASAP7_75t_SL)
   0.0263  1.0119 v u_ingest._2770_/Y (OA222x2_ASAP7_75t_SL)
   0.0233  1.0352 v hold15376/Y (BUFx2_ASAP7_75t_L)
   0.0210  1.0563 v hold15915/Y (BUFx2_ASAP7_75t_L)
          -0.0659   slack (VIOLATED)

The input delay counts from the reference pin
u_ctrl.u_result_fifo.entries[1][63] at 341.7 ps, and u_ingest.beat_data[33]
is clocked at 292.7 ps, behind the ingest clock gate. The ingest registers
thus lose 49 ps against the mean register arrival at SS as well.

The multiplier paths are mostly in lane 1 (98 endpoints against 23 in
lane 0), and the worst of them are the squaring of u_power_high, the twiddle
products of u_butterfly_low and u_product. Why lane 1 fails four times as
often as lane 0 was not looked into. Of the 28 adder paths, 26 are in
u_peak, led by the divide of u_peak.u_fit (remainder[0] to remainder[26],
-46.4 ps).

2 Hold budget before repair
---------------------------

The released flow at 904.2 ps was stopped with the tree built and the port
buffers and reset delay chains in place, right before repair at both
corners. The hold budget script timed it at FF with parasitics estimated
from placement, as the flow does at that point. Every endpoint under the
repair target of 5 ps (on top of the 8 ps uncertainty) is counted. The
deficit is the target less the slack, the least delay that repair must add.
The endpoints fall into the four classes as follows (ps).

==============  =========  =======  =========
Class           Endpoints  Worst    Deficit
==============  =========  =======  =========
Port inputs     150        -40.7    4,251.0
SRAM inputs     2          -14.7    32.2
Scan links      151        -46.7    1,939.6
Register data   140        -28.0    807.4
Total           443        -46.7    7,030.1
==============  =========  =======  =========

Mode shift gives the same 443 endpoints and figures. Hold does not depend on
the period, and the timer checks both the D and the SI pin of a scan register
in either mode, so the two modes share every check here. In mode shift the
case value of scan_en was applied to the SE pins of the registers rather than
to the port. With the value at the port the timer passes no rising edge
through a clock gate, and the gated registers go untimed. On the run 015
layout that leaves 1,042 hold endpoints instead of 15,060.

The class means of the terms of the requirement follow (ps). Launch and
capture are the early and late clock arrivals at the two ends (for a port,
the early arrival at the reference pin of its input delay), the difference
is capture less launch, and derate is the slack that the derates take.

==============  ======  =======  ====  ====  ========  ======  =====  =====
Class           Launch  Capture  Diff  CRPR  Lib hold  Derate  Data   Slack
==============  ======  =======  ====  ====  ========  ======  =====  =====
Port inputs     204.9   249.7    44.8  0.0   6.1       24.5    35.6   -23.3
SRAM inputs     213.1   243.6    30.5  16.0  50.0      15.2    61.4   -11.1
Scan links      212.3   256.0    43.6  14.2  5.8       14.7    35.4   -7.8
Register data   211.1   256.2    45.0  13.2  4.6       15.8    43.7   -0.8
==============  ======  =======  ====  ====  ========  ======  =====  =====

Each endpoint was traced along both clock paths from their common point and
given the first cause that holds.

================================  =========  =======  ====
Cause                             Endpoints  Deficit  Diff
================================  =========  =======  ====
Input port, 0 ps minimum delay    150        4,251.0  44.8
Scan link across leaf nets        151        1,939.6  43.6
Capture behind more gates         66         369.5    43.3
Later capture leaf                74         437.9    46.6
SRAM hold time                    2          32.2     30.5
================================  =========  =======  ====

The port inputs carry 60% of the deficit, although they are a third of the
endpoints. On the register paths the capture clock arrives 43 to 45 ps after
the launch clock on average, of which the reconvergence credit gives back 13
to 14 ps. The worst of them end in u_ingest, whose gate sits two buffer
levels below the clock pin with five to seven levels of its own below it.
The per-half tap clocks exist only with the designed trunk of run 012,
which is off, so none of the differences comes from them. Only two SRAM
inputs are under target, both write data pins of
u_ingest.u_ram_0.u_macro_1, where the macro's 50 ps hold time meets a capture
30 ps after launch. No endpoint under target is launched from an SRAM.

At SS the same layout has 184 endpoints under target (worst -39.0 ps,
deficit 2,576.4 ps). Of these, 130 are port inputs and 51 are scan links.

The repair step of the same run counted 2,487 endpoints with hold violations
and inserted 3,988 hold buffers. The budget here asks for 7,030 ps at FF
(2,576 ps at SS), which a few hundred delay cells would cover. The repair step
times hold with allowances of its own on top of the constraints, and it works
after setup repair has changed the paths, so this budget is a lower bound.
With the two cases of section 4 it suggests that most hold cells answer those
allowances rather than the constraints.

3 Hold cells of the release layout
----------------------------------

The run 015 layout carries 4,971 cells of hold repair. The table counts each
of them, and each other HB delay cell, under the class of endpoint that its
output reaches. A cell that reaches several classes counts under the first of
SRAM input, scan link and register data.

=============  =====  ==========================
Class          Hold   Other delay cells (HB)
=============  =====  ==========================
SRAM input     837    31
Scan link      1,162  106
Register data  2,879  756
Other          93     124
Total          4,971  1,017
=============  =====  ==========================

After repair the worst hold slack at FF is +10.1 ps in both modes
(gen_lane[0].u_lane.u_twiddle_low.sine_q[2] to a scan input of
u_butterfly_low), as the sign-off command reports. No endpoint is left under
the 5 ps target in either mode. Under a 20 ps target there are 3,681
endpoints (mode func), 3,561 of them scan links and 3,473 of those with
launch and capture on one leaf net, where a flop's output drives the next
scan input directly. Those links set the hold floor of the repaired layout.

4 Hold cells on spec_tdata and res_tready
-----------------------------------------

The spectrum inputs have a 0 ps minimum input delay, which counts from the
clock arrival at a reference register near the mean of all registers
(u_combiner.pdp_sum[38] at 216.0 ps in the tree before repair). Their capture
registers in u_ingest are clocked at 264.7 ps on average, 48.7 ps later. The
reference clock path and the capture clock path share the trunk, but an input
delay gets no reconvergence credit, so both carry the full derates (about
25 ps of slack). Against 37.7 ps of data path this leaves the 128 spec_tdata
endpoints 3,871.9 ps of deficit in all, 30 ps each on average and 45.7 ps at
most. That is the largest single item of the budget, and its cause is the
depth of the ingest branch below its gate.

The repair step gave these paths far more than that. On the run 015 layout
spec_tdata[33] carries six hold cells, five of them on its rising path. Those
five add 86.0 ps at FF, where the hold slack is now +78.7 ps against the 5 ps
target. Without them the path would need about 12 ps at FF. At SS the six
add 244 ps to the falling path, which misses setup by 65.9 ps (section 1).

.. code-block:: text

   0.00  180.49 ^ input external delay
   1.96  182.45 ^ spec_tdata[33] (in)
  21.69  204.14 ^ hold11645/Y (HB3xp67_ASAP7_75t_L)
  22.91  227.05 ^ hold11646/Y (HB3xp67_ASAP7_75t_L)
  22.45  249.50 ^ hold11647/Y (HB3xp67_ASAP7_75t_L)
  16.92  266.42 ^ input_buffer5779/Y (BUFx4_ASAP7_75t_L)
  14.18  280.60 ^ u_ingest._2770_/Y (OA222x2_ASAP7_75t_SL)
   9.67  290.27 ^ hold15376/Y (BUFx2_ASAP7_75t_L)
   9.24  299.51 ^ hold15915/Y (BUFx2_ASAP7_75t_L)
        78.74   slack (MET)

res_tready is not under target before repair, at FF or at SS. On the run 015
layout its hold slack at FF is +28.8 ps (to
u_ctrl.u_result_fifo.read_pointer[0]), with one hold cell of 11.3 ps, so the
cell is not needed there either. Its worst setup path at SS ends at the
enable of u_ctrl.u_result_fifo.clockgate$_8 (-47.7 ps). That gate is clocked
at 269.4 ps, 72 ps ahead of the reference register at 341.7 ps, and its
enable has an 88.5 ps setup time. The hold cell on the path (hold11303,
23.4 ps at SS) accounts for only part of the miss, and the path still fails
by 24 ps without it.

5 Cause and what follows
------------------------

The layout misses the fast grade on two counts. Port paths carry hold cells
that the constraints do not ask for, and a quarter of the failing endpoints
lie in multipliers and adders that a layout repaired for 904.2 ps left with
slack to spare there. The repair step padded 2,487 hold endpoints where the
tables and the constraints find 443 (section 2). Its timing of the layout
counts what switching neighbours do to each edge, which hastens early
edges, and grows the port budgets with the period that a missed clock would
need. The sign-off command does neither. The next runs therefore build the
layout for 739.8 ps (run 017) and then time and repair it as the sign-off
command reads it (run 018). The res_tready paths end at a clock gate's enable
that is clocked 72 ps ahead of the reference, with an 88.5 ps setup time,
which no layout setting removes. That path is taken to the RTL (run 019).

6 What was not run
------------------

The hold budget was run on the released flow at 904.2 ps. A flow built for
the 739.8 ps grade was not stopped before repair, so its budget is not known,
although hold does not depend on the period. Hold at TT was not budgeted.
The budget before repair uses parasitics estimated from placement, not
extracted ones, and mode shift was budgeted at FF only. The worst-paths
script was not run in mode shift. Paths through the SRAMs rest on their
typical-only timing views and are estimates.
