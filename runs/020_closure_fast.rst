.. =============================================================================
.. 020_closure_fast.rst : closure run of both grades on one layout
.. =============================================================================

Run 020: closure run of both grades
===================================

Commit ``0ce87cb`` was cloned afresh into a folder beside the locked limits,
and ``make signoff SIGNOFF_RECORD=--record SIGNOFF_CORES=8`` was run in it
with an empty build folder. The run rebuilt the design from synthesis to GDS
and the views, ran the sign-off command under ``signoff/prach.toml`` and
then under ``signoff/prach_fast.toml``, each writing its figures into
``runs/signoff.csv``, and then every project check. It took 40 minutes,
since the two sign-off runs went one after the other. Every part passed:

::

    SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: every part passed

The record check is not applicable in a run that writes the record. The
fast configuration had no row in the file before this run, and the
1105.92 MHz row still held run 014's figures. The final DEF equals, byte for
byte, that of the trial of the same sources in run 019.

1 Results
---------

The figures of run 020 are compared with release 1.0 (run 015) below. Where
a figure depends on the clock it is given at each grade.

=========================================  ================  ================  ================
Figure                                     Run 015           Run 020,          Run 020,
                                                             1105.92 MHz       1351.68 MHz
=========================================  ================  ================  ================
Setup WNS, func, SS                        +98.5 ps          +177.7 ps         +13.3 ps
Setup WNS, func, TT / FF                   +189.2 / +226.8   +234.1 / +261.9   +69.7 / +97.5
Hold WNS, func and shift, FF               +10.1 ps          +7.1 ps           +7.1 ps
TNS, every mode and corner                 0                 0                 0
Mean ``clk`` arrival, SS / FF              320 / 196 ps      303 / 180 ps      303 / 180 ps
Port skew (``clk``, SS)                    12 ps             29 ps             29 ps
Worst clock-pin slew, TT                   38.5 ps           33.2 ps           33.2 ps
Utilization                                54.0%             53.5%             53.5%
Cells placed, SLVT share                   46,676, 29.6%     45,265, 29.9%     45,265, 29.9%
Hold cells, other delay cells              4,971, 1,017      2,012, 498        2,012, 498
Static drop VDD / VSS                      1.26 / 0.93%      1.35 / 0.91%      1.61 / 1.07%
Power at TT, workload                      50.5 mW           50.9 mW           58.8 mW
Stall path slack / slew                    +362 / 142 ps     +499 / 106 ps     +335 / 106 ps
Broadcast path slack / slew                +489 / 195 ps     +557 / 119 ps     +392 / 119 ps
Synthesized cells                          36,819            40,030            40,030
Mutants, all / control                     27 / 19           27 / 18           27 / 18
Router violations, DRC, LVS                0, pass, pass     0, pass, pass     0, pass, pass
=========================================  ================  ================  ================

The static drop and the power rest on the SRAMs' typical-only views and are
estimates. At 1351.68 MHz the power check runs the workload at 739.8 ps
(``power.workload`` of ``prach_fast.toml``). The control mutants caught 18
of 20 with two others proved equivalent, against 19 in run 015, and the bar
of 70% is met at 90%. The SLVT share rose to 29.9% against the cap of 32%.

2 Worst paths
-------------

The worst-path script at 739.8 ps found no failing endpoint. The three worst
paths start at ``res_tready`` (+13.3 ps to ``u_result_fifo.out_valid_q``,
+16.1 ps to ``u_ctrl.stall``) and at ``spec_tdata`` (+21.0 ps), and the worst
path between registers is a lane 1 product multiplier (+38.5 ps, 24 cells).
Each port group's worst margin at 739.8 ps and its read-back through the
timing models are given in the integration notes, section 7.2.

The hold cells of the final layout are counted below by the first endpoint
class that each drives, as in run 014.

==================  ===============  ======================
Endpoint class      ``hold*`` cells  Other delay cells
==================  ===============  ======================
SRAM inputs         216              4
Scan links          366              24
Register data       1,429            340
Other               1                130
Total               2,012            498
==================  ===============  ======================

3 Hold budget before repair
---------------------------

``make hold-budget`` timed the tree of this run before repair at FF, as
run 016 did for the flow of release 1.0.

==============  =========  =======  =========
Class           Endpoints  Worst    Deficit
==============  =========  =======  =========
Port inputs     152        -59.6    7,178.0
SRAM inputs     3          +3.2     2.5
Scan links      92         -25.6    957.4
Register data   61         -17.8    415.4
Total           308        -59.6    8,553.3
==============  =========  =======  =========

Mode shift gives the same figures but for one port endpoint. The port
inputs carry 84% of the deficit, and their repair is left to global routing
(run 019). The tree as estimated here clocks the ingest's port registers 46
to 49 ps after the reference register. Between registers the deficit is
half that of the released flow's tree (1,373 against 2,747 ps). Repair now
pads only what the tables ask for, which left 2,012 hold cells against
4,971.

4 Not run
---------

The sign-off runs went one after the other, so the time of ``make signoff``
with both side by side is measured in run 021. The worst-path script was
not run in mode ``shift``.
