.. =============================================================================
.. 014_closure.rst : closure run on the frozen RTL in the fixed outline
.. =============================================================================

Run 014: closure run
====================

Commit ``c261417`` was cloned afresh and ``make signoff SIGNOFF_CORES=8`` was
run in it with an empty build folder. The run rebuilt the design from
synthesis to GDS and the views in 2 minutes, ran the sign-off command in
14 minutes and then the project's checks on the final layout, 21 minutes in
all. The commit holds the two RTL changes after freeze (AHB address phase in
reset, reference tables defined at every index), the outline as fixed
numbers, the content-keyed build and the new checks of ``make signoff``.

The sign-off command ended SIGNOFF FAIL on two items, both of bookkeeping,
and every project check passed:

::

    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row prach:mutants:all: remove the row
    FAIL  record
            setup_slack_ns fail 0.098492, recorded as 0.054962 (within 0.0181)
            wire_length_um fail 2.9308e+05, recorded as 3.0224e+05 (within 6.04e+03)
            excepted_endpoints fail 2264, recorded as 2160 (within 0.02)

The mutant bar is met (27 of 30 caught, bar 26), so its pending row was
removed. The record check compares the run with ``runs/signoff.csv``, which
still held run 011's figures, so the sign-off command recorded run 014's
figures on the same layout (``--record``). Both changes follow this run and
are judged by the release run.

1 Results
---------

The figures of run 014 are compared with run 011 below (sign-off command,
except where a project check is named).

=======================================  ================  ================
Figure                                   Run 011           Run 014
=======================================  ================  ================
Setup WNS, func, SS                      +55.0 ps          +98.5 ps
Setup WNS, func, TT / FF                 +146.9 / +191.6   +189.2 / +226.8
Hold WNS, func, FF                       +10.7 ps          +10.1 ps
Setup WNS, shift, SS                     +1,635.8 ps       +1,520.7 ps
TNS, every mode and corner               0                 0
Mean ``clk`` arrival, SS / FF            281 / 171 ps      320 / 196 ps
Clock skew / port skew (``clk``, SS)     52 / 30 ps        40 / 12 ps
Worst clock-pin slew, TT                 39.7 ps           38.5 ps
Utilization                              53.7%             54.0%
Die area                                 21,573.7 um2      21,573.7 um2
Cells placed (project SLVT check)        46,147            46,676
SLVT share (project check)               30.6%             29.6%
Hold cells (worst-path check)            4,199             4,971
Static drop VDD / VSS                    1.46 / 1.05%      1.26 / 0.93%
Power at TT, bench run workload          50.2 mW           50.5 mW
Stall path slack / slew (project check)  +399 / 110 ps     +362 / 142 ps
Broadcast path slack / slew              +435 / 136 ps     +489 / 195 ps
Router violations, DRC, LVS              0, pass, pass     0, pass, pass
Mutants, all / control                   25 / 19           27 / 19
=======================================  ================  ================

The die area meets the goal of 21,573.7 to 21,573.8 um2. The static drop
and power rest on the SRAMs' typical-only views and are estimates. Setup
gained 43 ps. In run 011 the five worst paths ran from ``res_tready``
through three to five hold cells each (+55.0 ps). In run 014 the worst
``res_tready`` path has one hold cell (+116.7 ps), and the ``spec_tdata``
inputs come first (+98.5 ps). Hold repair added 772 more cells than in run
011, and every endpoint class grew.

2 Worst paths
-------------

``make worst-paths`` (``scripts/worst_paths.tcl``) read the final DEF with
the sign-off command's parasitics, one corner a session, in mode ``func``.
Its worst setup and hold slacks equal the sign-off command's (+98.5 ps at
SS, +10.1 ps at FF). A path is limited by a port when it starts or ends at
one, by an SRAM pin, by a long wire when a third of its delay lies in wires
or one hop exceeds 50 um, and otherwise by a multiplier, an adder chain or
its depth. The ten worst setup paths at SS are listed below.

===  ========  ==================  =====================================  =====  ==========
#    Slack     Start               End                                    Cells  Limit
===  ========  ==================  =====================================  =====  ==========
1    +98.5     ``spec_tdata[33]``  ``u_ingest.beat_data[33]``             8      port
2    +98.9     ``spec_tdata[34]``  ``u_ingest.beat_data[34]``             8      port
3    +106.4    ``spec_tdata[49]``  ``u_ingest.beat_data[49]``             7      port
4    +108.0    ``spec_tdata[45]``  ``u_ingest.beat_data[45]``             7      port
5    +112.6    ``spec_tdata[53]``  ``u_ingest.beat_data[53]``             7      port
6    +116.7    ``res_tready``      ``u_ctrl.u_result_fifo`` clock gate    3      port
7    +118.0    ``spec_tdata[47]``  ``u_ingest.beat_data[47]``             7      port
8    +118.0    ``u_peak.u_fit``    ``u_peak.u_fit.remainder[26]``         19     adder
9    +118.2    ``u_peak.u_fit``    ``u_peak.u_fit.remainder[27]``         20     adder
10   +118.6    ``res_tready``      ``u_ctrl.u_result_fifo.count[0]``      7      port
===  ========  ==================  =====================================  =====  ==========

Seven of the ten start at a port, and five or six of the cells on each
``spec_tdata`` path are hold cells, because the input's 400 ps budget
leaves the port register little hold margin at FF. Between registers the
divider of the peak fit (adder chains, +118.0 ps) comes first, followed by
lane 1's squaring multiplier (+129.5 ps) and its twiddle and product
multipliers (+137.8 to +140.8 ps). No path among the twenty is limited by an
SRAM pin or a long wire.

The ten worst hold paths at FF (+10.1 to +10.8 ps) are all scan links in
lane 0's butterfly and twiddle registers, with no cell between the two
flops. The hold cells of the final layout are counted below by the first
endpoint class that each drives. Delay cells under other names come from
sizing and from the reset delay chains.

==================  ===============  ======================
Endpoint class      ``hold*`` cells  Other delay cells
==================  ===============  ======================
SRAM inputs         837              31
Scan links          1,162            106
Register data       2,879            756
Other               93               124
Total               4,971            1,017
==================  ===============  ======================

Each port group's worst margin is listed below (setup at SS against the
group's budget, hold at FF).

================  ==============  =================  ================
Group             Budget (ps)     Setup margin (ps)  Hold margin (ps)
================  ==============  =================  ================
``spec_`` inputs  504.2           +98.5              +31.6
``spec_tready``   454.2           +186.6             +91.6
``res_`` outputs  544.2           +292.0             +65.4
``res_tready``    404.2           +116.7             +28.8
``ahb_`` inputs   2,200.0         +1,702.4           +35.2
``ahb_`` outputs  2,200.0         +1,500.8           +60.3
================  ==============  =================  ================

The budgets count from the mean clock arrival at the port registers. The
worst-path script does not time mode ``shift``: with ``scan_en`` held at 1
its timer passes no rising edge through a clock gate and leaves the gated
registers untimed, while the sign-off command times them (shift hold
+10.1 ps, setup +1,520.7 ps at SS).

3 Closure items
---------------

Each item of the closure list is given below with its outcome.

1. Mutants. The bench runs ``resets`` (phase of ``spec_tready`` after a core
   reset, now settled in the interface specification, section 3),
   ``reset_cdc`` (a core reset at each ``hclk`` offset after BUSY falls) and
   the new ``ahb_reset`` catch the survivors of run 011 that a port can
   show. 27 of 30 are caught (bar 26) and 19 of 20 control mutants. Three
   survivors stay, because no legal stimulus shows them at a port or a
   register: a second DONE inside one handshake (the next DONE comes at
   least 2,100 ``clk`` cycles later), an inverted capture of the lanes'
   configuration (the held configuration changes only at an accepted START,
   which waits until the lanes have finished), and a memory read gate's
   test pin held high (the memory still reads only with its read enable).
   The control survivor inverts one bit of a lane sequencer count's reset
   value, which the count overwrites before it is used.
2. AHB address phase in reset. Bench run ``ahb_reset`` and the control unit
   bench drive ``ahb_hready`` from a second slave and address the block in
   each ``hclk`` cycle of the reset window and in the first cycle after
   release. On the RTL of run 011 they failed (20 and 2,459 errors: the
   write was lost and the read returned 0). The address-phase registers
   now have no reset, and the transfer completes after release, as the
   interface specification, section 5, states.
3. Equivalence relaxation. The reference tables hold 256 entries. The
   placed and the final netlists are proved equal to the RTL with every X
   taken strictly (``make equiv`` and ``equiv-final``, verdict EQUIVALENT).
4. Clock structure. The designed trunk of run 012 measured worse, so the
   builder's trunk is kept, with the figures in that record.
5. Incremental builds. Every stage is keyed on the content of its inputs
   and the tool versions. In a fresh clone of the closure commit, whose files
   all carry new dates, with a copy of run 014's build folder, ``make -n
   final views`` rebuilds nothing. After ``touch`` of every RTL file it
   still rebuilds nothing. A line added to ``flow/route.tcl`` redoes the
   routing, the ECO stage, the five view sessions and the GDS, and no
   earlier stage.
6. Floorplan check on the final layout. ``make signoff`` runs it on the
   routed DEF: 73 checks passed, utilization measured at 54.0%, routed nets
   on M1 to M7 only. Copies of run 011's final DEF with a lane SRAM flipped,
   with ``res_tvalid`` on the north edge and with one segment on M8 each
   made it fail.
7. Worst paths. Section 2 above.
8. Layout picture. ``runs/layout.png`` outlines and names every macro and
   colours the cells by unit, with routing and grid off.
   ``runs/layout_routed.png`` shows the signal routing.

4 Not checked
-------------

The worst-path script leaves mode ``shift`` to the sign-off command. The
read-back of the views ran in ``make signoff`` (section 7.2 of the
integration notes gives its figures). Power, drop and SRAM timing rest on
typical-only SRAM views.
