.. =============================================================================
.. 029_mainline_rebuild.rst : the 4:1 block rebuilt from the merged RTL
.. =============================================================================

Run 029: the 4:1 block rebuilt from the mainline RTL
====================================================

Run 029 rebuilt the 4:1 block from synthesis to GDS with release 1.4's
change in ``rtl/``, and signed it off under ``prach`` and ``prach_fast``.
The first layout stopped before detailed routing on the ``res_tready``
port paths, which a clock gate with too much load had pushed 82 ps past the
period. After a change to the placement of the SRAM clock gates on the tree,
the layout routed with no violation, and both configurations gave SIGNOFF
PASS.

1 Synthesis
-----------

The merged RTL synthesizes to 39,516 cells in the synthesis log (39,507 in
the sign-off's count, which leaves out 9 cells that the log counts). Its
netlist is byte-identical to that of release 1.4's patched copy, so the
count of 39,507 given for release 1.4 was right. Release 1.3's RTL gave
40,491 cells (40,482). The difference lies in the synthesis's choice between
two builds. It builds each design at two efforts and keeps the one that
rates better, and its log names the one kept, as below.

::

    release 1.3 RTL: the build of effort 2 goal balanced stands; effort 3 goal balanced rates 0.8% worse
    merged RTL:      the build of effort 3 goal balanced stands; effort 2 goal balanced rates 1.1% worse
    B's RTL:         the build of effort 2 goal balanced stands; effort 3 goal balanced rates 0.1% worse

The cells of each unit are listed below. The change touches only the
control unit, and most of the 975 cells come from the lanes, the peak search
and the reference generator, whose RTL is the same in both. B's RTL differs
from the merged RTL only in its memory wrapper, and its synthesis kept the
effort 2 build.

======================  ==============  ==============  ==============
Unit                    Release 1.3     Merged RTL      B's RTL
======================  ==============  ==============  ==============
Lane 0                  13,858          13,561          13,934
Lane 1                  13,714          13,427          13,678
Peak search             4,763           4,595           4,684
Ingest                  2,827           2,785           2,822
Control                 2,141           2,103           2,177
Combiner                1,820           1,734           1,807
Reference generator     942             813             955
Top and reset           426             498             464
Total                   40,491          39,516          40,521
======================  ==============  ==============  ==============

2 First layout
--------------

Placement ended at +10.6 ps in the flow's timing at 739.8 ps, but the clock
tree stage ended at -82.1 ps, and the route stage stopped after repair at
global route, as it must when setup misses by more than 2% of the period.

::

    route: global route setup WNS -71.9 ps, hold WNS -68.7 ps
    route: after repair setup WNS -71.4 ps, hold WNS 6.9 ps
    Error: route.tcl, 54 route: timing at global route is too far off to route in detail

The worst paths ran from ``res_tready`` to the stall port register and to
two registers of the result FIFO. The input delay of 500 ps counts from the
reference register that the constraints take at the mean clock arrival
(specification, section 10.3). That register was an ingest write-data
register clocked at 464.8 ps, while the stall port register was clocked at
280.9 ps, so the path had 184 ps less than in an ideal clock::

    464.8   u_ingest.ram_write_data[128]$_DFFE_PP_/CLK    reference of the input delay
    964.8   input external delay 500.0
    1052.5  u_ctrl.stall$_DFF_P_/D
    970.5   data required time (clock at 1020.7, uncertainty 27.0, setup 23.2)
    -82.0   slack (VIOLATED)

The mean arrival by unit showed the ingest apart from the rest, 55 ps later
than in release 1.3.

======================  ==============  ==============
Unit, mean at SS        Release 1.3     First layout
======================  ==============  ==============
Lanes                   372 ps          341 ps
Ingest                  404 ps          459 ps
Peak search             349 ps          324 ps
Control                 292 ps          278 ps
======================  ==============  ==============

In the ingest branch the clock crossed ``u_ingest.u_clock_gate``, whose
output drove 50.5 fF at a slew of 280 ps and took 122.8 ps. Its five loads
were the root buffer of its branch and the four ingest SRAM gates. The clock
stage moves each SRAM gate four buffer levels up the register tree after the
tree is built (specification, section 6.1), and the climb
stopped on the clock gate's own output net, so the four gates, spread over
the whole width beside their macros, hung on one gate output with 290 um of
wire. In release 1.3 the same structure existed, but the placement kept the
gate's wires shorter.

3 Fix
-----

The climb now stops below the root buffer of a gated branch, so a clock
gate's output drives only the root buffer that the tree builder gave it
(``flow/cts.tcl``). The SRAM clocks then come one buffer level later, which
setup into the SRAMs can spare, and their hold is repaired as before. The
same rule serves B, whose two ingest gates had the same structure.

4 Second layout
---------------

The stages ran as below, in the flow's timing at 739.8 ps.

::

    place: worst slack max 10.55
    cts: worst slack max 11.17 (hold not yet repaired)
    route: global route setup WNS 6.0 ps, hold WNS -76.0 ps
    route: after repair setup WNS 10.2 ps, hold WNS 7.1 ps
    route: 0 violations left after detailed routing
    eco: routed setup WNS 15.0 ps, hold WNS 8.1 ps, 0 electrical violations
    eco: 4214 SLVT cells to LVT, 0 of them undone, setup WNS 12.7 ps, hold WNS 8.8 ps

Global routing left 41 gcell edges over the adjusted capacity by one track
each, every one with free tracks, and 6 after repair, against 51 and 20 in
release 1.3. The mean clock arrival of the ingest fell back to that of the
other units, and the reference register of the ``clk`` ports is now a lane
register at 249.6 to 294.6 ps at SS.

5 Sign-off
----------

Both configurations gave SIGNOFF PASS, run with ``--record`` in a separate
checkout beside the lock, so that ``lock`` and ``record`` were not
applicable there (27 checks passed). The figures beside release 1.4's
(run 028) are listed below.

==============================  ==============  ==============
Figure                          Release 1.4     Run 029
==============================  ==============  ==============
Setup WNS at SS, 1105.92 MHz    +178.5 ps       +190.0 ps
Setup WNS at SS, 1351.68 MHz    +14.1 ps        +32.9 ps
Hold WNS at FF                  +7.8 ps         +8.7 ps
Power at TT, 1105.92 MHz        44.81 mW        45.51 mW
Power at TT, 1351.68 MHz        51.38 mW        52.23 mW
Static drop on VDD, 1105.92     1.24%           1.14%
Static drop on VDD, 1351.68     1.50%           1.32%
Cell area                       6,945.7 um2     7,021.3 um2
Routed utilization              54.3%           54.6%
SLVT share, all cells           not listed      19.9%
Mutants, all and control        26 of 30,       26 of 30,
                                18 of 20        18 of 20
==============================  ==============  ==============

Setup and hold gained at both grades, so no loss needs explaining. Power
rose by 0.70 and 0.86 mW, within the goals of 47.8 and 55.2 mW. The class
breakdown puts the rise in the clock tree: the tree builder made 351
buffers for ``clk`` on this placement (276 of them leaves) against 239
(192 leaves) in release 1.3, and the tree's buffers take 4.02 mW against
3.09 mW at 1105.92 MHz. Its skew fell from 24.9 to 13.8 ps. Hold cells rose
from 2,623 to 3,102 (0.60 against 0.57 mW). The rest moved by less than
0.15 mW.

Every project check passed on the layout: the reset X check on the RTL and
the final netlist, the scan shift through 16 chains, the stall and
broadcast figures at both grades, the SLVT share, the floorplan check on
the routed DEF, the equivalence of the final netlist with the RTL, the
read-back of the views at both corners and grades, and the worst paths.

6 Not checked
-------------

The tree's buffer count was not brought back to release 1.3's. It meets
every target, and the cause, the builder's leaf clustering on the new
placement, was not studied further.
