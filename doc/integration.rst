.. =============================================================================
.. integration.rst : notes for placing prach in the chip
.. =============================================================================

=====================================
Murchison-PRACH integration notes
=====================================

1 Block
=======

``prach`` is a flat hard macro on ASAP7. The analyzer places four copies, one
for each carrier under test, each in the channel between the subcarrier
extraction block (north) and the measurement processor (south). The function,
floorplan and timing of the block are given in the Murchison-PRACH
specification, and its ports and registers in the Murchison-PRACH interface
specification. These notes list what the parent must provide and what it
receives.

Derivative B is the same block in an outline twice as wide as tall, for a
parent whose slot has that shape. Sections 2 to 7 describe the 4:1 block,
and section 8 gives what differs in B. Both are delivered under the top name
``prach``, with the same ports, registers and behaviour.

2 Outline and pins
==================

The outline and its figures are listed in the following table. The figures
come from the routed design of release 1.6 (run 034). The
planning estimate is derived in the specification, section 8.1.

==========================  ==============================  ===============
Item                        Rule                            Figure
==========================  ==============================  ===============
Core width x height         4:1                             291.60 x 71.28 um
Die width x height          core plus margin                293.76 x 73.44 um
Utilization                 54% of the core area            54.4%
Routing layers              M1 to M7 signals, M8 and M9     as specified
                            power only
==========================  ==============================  ===============

The block uses all layers up to M9, and the parent routes no signal across
it. The pins lie on three edges in a fixed order, so that the neighbouring
blocks can route their buses straight in. Each bus runs in ascending bit
order, west to east on the north and south edges and north to south on the
west edge, and both layouts place the groups in the same sequence
(specification, section 8.3). The bits of antenna ``a`` lie over that
antenna's macro, antennas 0 and 1 in the west half and 2 and 3 in the east
half. Every pin is 0.024 um wide and 0.084 um long, 0.192 um from its
neighbours. The table below is written by ``make pin-table`` from the
abstract LEF, and ``make signoff`` checks it against the views. A group
whose pitch changes along the edge takes one row for each run.

.. include:: pins.rst

3 Clocks
========

The two clocks are listed below with their sources.

===========  ============  =================================================
Clock        Frequency     Source
===========  ============  =================================================
``clk``      1105.92 MHz   The parent's core clock, nine times the 122.88
             or 1351.68    MHz capture rate, or eleven times it in the
             MHz           faster grade. The spectrum source and the
                           result receiver run on the same clock.
``hclk``     250 MHz       The parent's AHB clock, asynchronous to
                           ``clk``. Its period must be longer than one
                           ``clk`` period plus the setup and hold window of
                           a synchronizer flop.
===========  ============  =================================================

The two clocks need no phase relation, but the start capture needs the
period relation above (interface specification, section 9). A START written
at the first ``hclk`` edge after an AHB reset ends is captured only while it
holds. At the specified 4.0 ns the ``hclk`` period exceeds the ``clk``
period by 3.096 ns at 1105.92 MHz and by 3.260 ns at 1351.68 MHz. Beyond
the limit such a START may be accepted but never armed, depending on the
phase of the two clocks. BUSY and ARMED then never rise, no DONE follows and
every later START is refused with START_ERR, until a reset ends the start.
A core reset sets ABORT alone, and an AHB reset, alone or with a core
reset, returns STATUS to 0. The unit bench ``prach_clock_relation_tb``
shows both outcomes and each reset at each grade.

In scan shift both clocks run at 100 MHz from the tester. The stream ports
are synchronous to ``clk``, and their budgets (specification, section 10.3)
count from the clock arrival at a reference register of the block, the
register whose arrival lies nearest the mean of all its registers. The
parent therefore clocks the neighbours' registers with the early and late
arrival at that register, given in section 7.2. The Liberty views
give only a minimum and a maximum clock insertion (``min_clock_tree_path``
and ``max_clock_tree_path``), not the mean, and must not be used for this
balance. The budgets assume a driver no
weaker than ``BUFx2_ASAP7_75t_R`` on the inputs (``BUFx4_ASAP7_75t_R`` on the
clocks) and at most 4 fF on each output. A parent that differs must time
the ports with the Liberty views.

4 Resets and control
====================

Each of ``rst_n`` and ``hresetn`` is asserted asynchronously and synchronized
inside the block. The two resets are independent, and either may be released
first. Each must be held low for at least 5 ``hclk`` periods, which is
20 ns (interface specification, section 9). The fall of ``rst_n`` reaches
the core registers and the ports ``spec_tready`` and ``res_tvalid`` within
1,479.6 ps, and the fall of ``hresetn`` reaches the AHB registers within
1,479.6 ps and ``ahb_hreadyout`` within one ``hclk`` period, the output
budgets included, so a clock edge just after a fall may not see the reset.
The interface specification (section 9) gives each time and its outcome at
the ports. ``test_mode`` is held at 0 in functional use, since 1 bypasses
the reset synchronizers.

The result receiver must assert ``res_tready`` without waiting for
``res_tvalid``. ``res_tready`` low stalls the whole block, the spectrum
stream included, so a receiver that waits for a beat before raising it can
hang the block.

A transfer to a register while the AHB reset is asserted gets wait states
and completes after release. A transfer to a word from 0x034 to 0xFFC gets
the two-cycle ERROR response, in or out of reset (interface specification,
sections 5 and 5.1). ``ahb_hresp`` carries that response, and the
interconnect must pass it to the master. ``ahb_hready`` is fed from
``ahb_hreadyout`` of the slave in its data phase, also during an AHB reset
of the block alone. It may be forced to 1 only at power-up, while the master
is held in reset and the bus is idle, as interface section 5 sets out.

5 Power
=======

The parent feeds the block's grid at bump sites on M9 over the block, at most
50 um apart for each rail (VDD and VSS), and spreads each site over the
straps under its pad. This is a requirement on the parent, and the block's
static drop was analysed with it. The sites used are 16 um pads in two rows,
each fed at four points on the M9 strap of its rail under the pad, as listed
below (x and y from the die's lower left corner).

======  ======================  ===============================  ============
Rail    Row                     x of the pad centres (um)        y (um)
======  ======================  ===============================  ============
VDD     south                   7.68 + 43.2 k, k = 0 to 6        12 to 24
VDD     north                   29.28 + 43.2 k, k = 0 to 5       48 to 60
VSS     south                   26.68 + 43.2 k, k = 0 to 6       12 to 24
VSS     north                   5.08 + 43.2 k, k = 0 to 6        48 to 60
======  ======================  ===============================  ============

Sites of one rail stand 42 to 43.2 um apart.

The static drop limit is shared between the levels because their drops add.
The block's share is 2% of the supply on each rail, measured from the M9
bump sites. The parent's drop to those sites comes on top of it. On the
layouts of run 042 the block draws 43.22 mW at the typical corner at
1105.92 MHz and 49.44 mW at 1351.68 MHz, against 45.03 and 51.65 mW in
releases 1.6 and 1.7, and drops 1.16% on VDD and 0.86% on VSS at 1105.92 MHz
and 1.33% and 0.99% at 1351.68 MHz. All are estimates because the SRAM views
are typical only. The power is taken over the whole sustained workload of
the testbench at each grade's period. Its breakdown by class is listed
below, in mW, beside release 1.7's (run 037).

==========================  ==========  ==========  ==========  ==========
Class                       1.7, 1105   1.8, 1105   1.7, 1351   1.8, 1351
==========================  ==========  ==========  ==========  ==========
SRAMs, fixed in the limits  13.50       13.50       13.50       13.50
SRAMs, from their views     16.59       16.55       19.98       19.93
Register clock pins         2.71        2.70        3.30        3.27
Clock tree buffers          3.59        1.71        4.37        2.08
Datapath                    3.95        3.97        4.79        4.83
Registers, data             1.82        1.85        2.22        2.25
Clock gates                 1.44        1.44        1.75        1.76
Repair buffers              0.90        0.92        1.09        1.12
Hold and delay cells        0.53        0.58        0.64        0.71
Total                       45.03       43.22       51.65       49.44
==========================  ==========  ==========  ==========  ==========

The clock gates are 929 in release 1.7 and 481 in release 1.8, 142 of the
netlist and 339 copies that the tree builder placed beside groups of their
registers. The tree that ran in every cycle to reach 929 gates is most of
the saving. In release 1.8 the lanes take 23.23 mW at 1105.92 MHz, 13.91 of it in their
SRAMs, the ingest 2.30 mW, the combiner 1.53 mW, and the peak search, the
reference generator, the control unit and the clock roots 2.67 mW together,
where the clock roots hold the gate copies.

6 Scan
======

The block has 16 scan chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``hclk``. Shift uses ``test_mode`` = 1 and ``scan_en`` = 1, with both clocks
at 100 MHz and the scan ports timed at 40% of the period. The scan flops have
an inverted output, and a pattern is inverted at each flop along a chain.
Chains 0 to 14 hold 434 or 435 flops and chain 15 holds
215 in release 1.6. The 44 spare flops (50 in derivative B) are in
no chain. In release 1.7 one spare flop joins chain 15 at its tail, which
then holds 216 flops on both layouts (section 7.7). In release 1.8 the
register of the second ERROR cycle is part of the RTL, and chain 15 holds
216 flops as stitched. In functional use ``scan_en`` and
``scan_in`` are held at 0.

7 Hand-off
==========

7.1 Views
---------

``make views`` writes every view below into ``build/views`` from the final
database of the 4:1 block, and ``make signoff`` builds them before the
sign-off run. Derivative B's views have the same files and rules and lie in
``build/b/views`` (section 8.6). None of them is kept in the repository. The
abstract with both netlists, each mode's constraints, and each corner's
model and parasitics are written in tool sessions of their own. The views
are listed in the following table, with the counts of the 4:1 block in
release 1.6. One layout serves both grades, so the two grades share every
view but the functional constraints.

.. list-table::
   :header-rows: 1
   :widths: 17 37 12 34

   * - File
     - Content and how it is built
     - Corner or mode
     - Left out
   * - ``prach.gds``
     - Full layout, streamed from the final DEF with the cells' GDS
     - all
     - The SRAMs are empty cells, because the PDK's placeholder memories
       have no layout.
   * - ``prach.lef``
     - Abstract: the outline, 323 signal pins, ``VDD`` and ``VSS`` as 27 M9
       straps each, and every layer from M1 to M9 blocked over the whole
       outline
     - all
     - Inner shapes and antenna figures
   * - ``prach_ss.lib``
     - Timing model: setup and hold at each input, clock-to-output and
       reset arcs, clock insertion, pin loads and limits, minimum period
     - SS, ``func``
     - Power, exceptions given with ``-to`` or ``-through``, and the 5%
       derate on delay arcs (section 7.2)
   * - ``prach_ff.lib``
     - As ``prach_ss.lib``
     - FF, ``func``
     - As ``prach_ss.lib``
   * - ``prach_shift_ss.lib``
     - As ``prach_ss.lib``, with the ``scan_en`` arcs and the reset arcs of
       the ``test_mode`` bypass, on the parasitics of ``prach_ss.spef``
     - SS, ``shift``
     - As ``prach_ss.lib``
   * - ``prach_shift_ff.lib``
     - As ``prach_shift_ss.lib``
     - FF, ``shift``
     - As ``prach_ss.lib``
   * - ``prach_logic.v``
     - Netlist of the 46,027 logic cells, spare cells
       and SRAMs, clock tree and scan chains included, for simulation and
       timing
     - all
     - Fill, decap and tap cells (62,601), supply
       connections
   * - ``prach_physical.v``
     - Netlist of every placed cell with its ``VDD`` and ``VSS``
       connections, for LVS and power analysis at the parent
     - all
     - Nothing
   * - ``prach_ss.spef``
     - Parasitics of every routed signal net, extracted with the platform's
       rules
     - SS
     - Supply nets
   * - ``prach_ff.spef``
     - As ``prach_ss.spef``. The PDK has one set of extraction rules, so both
       files hold the same resistance and capacitance.
     - FF
     - Supply nets
   * - ``prach_func.sdc``
     - Constraints as sign-off reads them, with every value resolved,
       ``clk`` at 904.2 ps (1105.92 MHz grade)
     - ``func``
     - The timer's setting that times the clear-to-output arcs of the
       reset synchronizers (section 7.2)
   * - ``prach_fast_func.sdc``
     - As ``prach_func.sdc``, ``clk`` at 739.8 ps (1351.68 MHz grade)
     - ``func``
     - As ``prach_func.sdc``
   * - ``prach_shift.sdc``
     - As ``prach_func.sdc``
     - ``shift``
     - Nothing

Each timing model is written with its corner alone loaded, because with both
corners loaded the writer gives the fast model the slow clock-to-output
times, which would hide hold misses at the parent. The models are written without the port
drivers of the constraints, because the writer would add the clock port's
driver to every arc. The SDC views name no library in ``set_driving_cell``,
so that a timer takes the driver from the corner that it times. In them
each port budget counts from a register clock pin (``-reference_pin``)
chosen because its clock arrives nearest the mean at both corners.

The SRAM macros are the PDK's placeholder memories, with timing and power
views at the typical corner only. Every figure that depends on them is
therefore an estimate: the SRAM paths inside the block, and with them the
models' minimum period, as well as power, static drop and macro area. No
port arc passes an SRAM, since every stream port has a register next to
its pin. The bit-exact reference model and the specifications are
delivered with the views.

7.2 Timing at the parent
------------------------

The parent times an instance from its abstract and timing model, with its
clocks propagated. The port budgets count from the clock arrival at a
reference register of the block, the register whose arrival lies nearest
the mean of all its registers at every corner, so the neighbours that drive
and receive the ports must be clocked that much after the block's clock
edge. A neighbour that launches into the block is timed with the late
arrival for setup and the early one for hold, and a neighbour that captures
from it the other way round. The arrivals are part of the interface. They
are listed below for both layouts, from ``doc/clock_arrivals.csv``, which
``make clock-arrivals`` writes from the SDC views. The views of both grades
and of ``shift`` name the same reference register of each clock and give
the same arrivals. ``make signoff`` holds every built SDC view of each
layout to this table within 10 ps, and a release that moves an arrival
states the new figure and its cause in the release notes.

.. csv-table::
   :file: clock_arrivals.csv
   :header-rows: 1

The figures are in ps, for the rising edge. Each counts from the clock's
edge at the input of the driver that the SDC views place on the clock port
(``BUFx4_ASAP7_75t_R``), not from the port itself. That driver takes 3.7 to
5.3 ps at SS and 2.0 to 2.7 ps at FF on ``clk`` of both layouts, 6.0 to 7.8
ps and 2.8 to 3.6 ps on the 4:1 block's ``hclk``, and 16.1 to 18.7 ps and 6.4
to 7.3 ps on B's ``hclk``, whose port drives its tree's root over a longer
wire (run 042). The
first two arrival columns carry the views' 5% derate (1.05 on the late
arrival, 0.95 on the early one), as the parent times them with the views'
derates, and the last two are the same arrivals without derate. A parent
that drives the clock port from a different source adds its own driver's
delay in place of the modelled one. Release 1.6 moved the arrivals of the
4:1 block by at most 5.1 ps from release 1.5, and those of derivative B by
up to 24.4 ps (section 8.4).

The models carry the following arcs. In ``func`` the scan ports have their
arcs, while ``test_mode`` and ``scan_en`` are constant and have none. In
``shift`` ``scan_en`` gains setup and hold checks against both clocks, and
``rst_n`` and ``hresetn`` gain hold checks, since ``test_mode`` bypasses the
reset synchronizers and the reset pins then drive the domain resets
directly. ``test_mode`` has no arc in either mode. ``ahb_haddr[1:0]``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:16]`` reach no register, because
transfers are word-wide, bit 1 of ``ahb_htrans`` alone marks a transfer,
and no writable field lies above bit 15. Of the 323 signal pins, 21
therefore have no arc in ``func`` and 20 in ``shift``.

The block's derate of 5% (0.95 early, 1.05 late on cell and net delays) is
inside the check arcs and outside the delay arcs, as the following table
gives for each type. The parent applies the derates of the SDC view to the
instance, which derates the delay arcs once. Without them the read-back
finds the outputs up to 25 ps optimistic at SS.

=============================  =============  ==========================  ===============
Arc                            Modes          Arcs in the model           5% derate
=============================  =============  ==========================  ===============
Setup and hold on inputs       func, shift    ``setup_rising``,           in the model
(stream, AHB, ``scan_in``)                    ``hold_rising``
Clock to output                func, shift    ``rising_edge``, a late     parent derates
(stream, AHB, ``scan_out``)                   and an early table
Combinational                  func, shift    ``rst_n`` to                parent derates
                                              ``spec_tready`` and
                                              ``res_tvalid``,
                                              ``hresetn`` to
                                              ``ahb_hreadyout``
``scan_en`` to either clock    shift          ``setup_rising``,           in the model
                                              ``hold_rising``
``rst_n``, ``hresetn`` to      shift          ``setup_rising``,           in the model
either clock                                  ``hold_rising``
``rst_n``, ``hresetn`` to      func           ``setup_rising``            no limit, see
either clock                                                              below
=============================  =============  ==========================  ===============

In each delay arc the early table is the group with an ``sdf_cond``. Both
tables are written without derate, so the parent's 0.95 applies to the
early table and 1.05 to the late one.

In ``func`` the reset pins are asynchronous. Each is asserted at any time
and released through its own synchronizer inside the block. The
constraints bound the reach of each pin that interface specification
section 9 gives, without clock latency (``set_max_delay
-ignore_clock_latency``). ``rst_n`` reaches its whole fan-out within
1,479.6 ps, the budgets of ``spec_tready`` and ``res_tvalid`` included, and
the clear pins of its synchronizer within one ``clk`` period. ``hresetn``
reaches its whole fan-out within 1,479.6 ps, the core's in-reset flag
synchronizer within 739.8 ps, and ``ahb_hreadyout`` with its budget within
one ``hclk`` period. The SDC views carry every one of these bounds, and at
the parent those that name no pin inside the block apply to the model's
arcs: the combinational arcs to the three ports, and the setup arcs that the
``func`` models carry on ``rst_n`` and ``hresetn``, which include the clock
latency. Through the setup arcs these paths therefore read 428.7 to
732.8 ps more slack than in the block at SS on both layouts (run 043), and
they are no limit. The parent treats both
pins as asynchronous in ``func`` and does not time them against the
block's clocks. The read-back marks them ``--`` for that reason. A parent
that times the block's netlist with the SDC views must turn on the timing
of the clear-to-output arcs of flip-flops, a setting of the timer that no
SDC command carries. Without it the bounds time only the synchronizers'
test-mode bypass, which is shorter.

The writer leaves out every exception given with ``-to`` or ``-through``
and warns of it. In this block those are the bounds between ``clk`` and
``hclk`` and the reset bounds given with ``-to``. In ``func`` they end
inside the block, except the bound from ``hresetn`` to ``ahb_hreadyout``,
which the SDC view carries to the parent. In ``shift`` they also cover the paths from ``scan_en`` into the registers of
the other clock, and from each reset pin into the registers of the other
domain. The model holds the capturing clock's latency inside its checks,
which a bound without clock latency cannot remove, so through the model
these paths read 209 to 412 ps better than in the block. They are bounded
in the block's own sign-off and need nothing from the parent. Within each
clock, ``scan_en`` is timed through the model as closely as any other
input.

``make readback`` checks the views as a parent reads them, at SS and FF, in
``func`` at each grade and in ``shift``, and ``make signoff`` runs it with
the project's checks because it takes a few seconds. The block is first
timed from ``prach_logic.v``, its SPEF and the mode's SDC view. A wrapper
netlist (``tests/cases/prach_parent.v``) then holds one instance as its
abstract and the mode's model, constrained by the same SDC view. The
neighbours are clocked by a virtual twin of each clock with the arrivals in
the table above, and the bounds between the clocks apply to the twins. The
check compares the worst slack of every port on its own, for setup and for
hold, on each kind of path: paths launched and captured by one clock,
paths from a reset pin through the block to an output, and paths from one
clock to the other. It fails on a missing or unreadable view, a pin off its
edge, a layer not blocked, a port or a kind of path timed on one side only,
a negative slack through the model, or a port on which the model gives more
than 5 ps of slack beyond the block's own on a path within one clock or
from a reset pin. Paths between the clocks, and the ``func`` paths from the
reset pins to registers (section above), are held to no miss only, since
a bound without latency keeps the two sides apart.

The model may be pessimistic, and each difference has one of the causes
below, which the read-back lists with every row:

- Clock reconvergence. The block credits the shared part of the clock tree
  between a launching register and the reference register of the port
  budget. The model starts its clock-to-output arcs at the clock pin and
  cannot carry the credit. This gives the outputs 9.7 to 14.0 ps less slack
  at SS and 4.5 to 9.0 ps at FF.
- Clock pin and pin load. The parent's drivers see the model's pins as
  lumped loads, where in the block they drive the wire from the pin. The
  clock thus reaches the model up to 2.4 ps late, so inputs gain up to
  that much setup slack and lose as much hold slack, and outputs the
  reverse. A data input with a long wire behind its pin is driven a little
  slower through the model. The largest such case, ``ahb_hwdata[15]`` with
  15 fF in the 4:1 block, gives 3.4 ps more hold slack at FF through the
  model. The interpolation of the model's tables adds under 1 ps.

Setup and hold arcs written as single values, which the plan expected as a
third cause, left no difference that these causes do not explain. The
largest gain of the model on any port is 3.4 ps, so the bound stays at
5 ps. An arc error on a port is found once the model's slack there exceeds
the block's by more than the bound. On an output at SS this takes an error
larger than the recorded pessimism of that port plus 5 ps, that is 15 to
19 ps.

The largest difference of any port of each group (parent minus block, in
ps) is given below for the 4:1 block, on paths within one clock. A negative
figure is pessimistic. The ``func`` figures hold at both grades, because
both read the same model.

===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================
Ports            func SS       func FF       shift SS      shift FF      Cause
---------------  ------------  ------------  ------------  ------------  --------------------------
..               setup  hold   setup  hold   setup  hold   setup  hold
===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================
spec inputs      0.4    -0.4   0.4    -0.4   0.4    -0.4   0.4    -0.4   none
``spec_tready``  -12.9  -11.4  -7.9   -6.5   -12.9  -11.5  -7.9   -6.5   clock pin, reconvergence
res outputs      -12.6  -11.5  -7.7   -6.5   -12.6  -11.5  -7.7   -6.5   clock pin, reconvergence
``res_tready``   0.4    -0.6   0.4    -0.6   0.4    -0.6   0.4    -0.6   pin load
AHB inputs       0.1    3.3    0.1    3.4    0.1    3.3    0.1    3.4    pin load
AHB outputs      -10.2  -9.7   -5.5   -5.2   -10.2  -9.7   -5.5   -5.2   reconvergence
resets           --     --     --     --     0.4    -0.6   0.4    -0.6   pin load
``scan_in``      0.4    -0.2   0.4    -0.1   0.4    -0.2   0.4    -0.1   none
``scan_out``     -10.1  -9.8   -5.5   -5.3   -10.1  -9.8   -5.5   -5.3   reconvergence
``scan_en``      --     --     --     --     0.4    -0.6   0.1    -0.6   pin load
===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================

``--`` marks a check that the mode does not have (the resets are
asynchronous in ``func``, and ``scan_en`` is constant there). The paths
from a reset pin differ by less than a picosecond, as listed below.

===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================
Ports            func SS       func FF       shift SS      shift FF      Cause
---------------  ------------  ------------  ------------  ------------  --------------------------
..               setup  hold   setup  hold   setup  hold   setup  hold
===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================
``spec_tready``  -0.4   --     -0.1   --     -0.4   0.0    -0.1   0.0    none
res outputs      -0.4   --     -0.1   --     -0.4   0.0    -0.1   0.0    none
AHB outputs      -0.4   --     -0.6   --     -0.4   0.1    -0.6   0.3    pin load
resets           -0.4   --     -0.1   --     -0.4   0.1    -0.1   0.3    none
===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================

The figures of derivative B are given below in the same form.

===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================
Ports            func SS       func FF       shift SS      shift FF      Cause
---------------  ------------  ------------  ------------  ------------  --------------------------
..               setup  hold   setup  hold   setup  hold   setup  hold
===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================
spec inputs      1.7    -2.1   1.9    -2.3   1.7    -2.1   1.9    -2.3   pin load
``spec_tready``  -14.0  -9.8   -9.0   -4.5   -14.0  -9.8   -9.0   -4.5   clock pin, reconvergence
res outputs      -13.8  -9.8   -8.9   -4.5   -13.8  -9.8   -8.9   -4.5   clock pin, reconvergence
``res_tready``   1.6    -2.1   1.9    -2.4   1.6    -2.1   1.9    -2.4   pin load
AHB inputs       0.1    0.3    0.0    0.5    0.1    0.2    0.0    0.5    pin load
AHB outputs      -9.7   -9.3   -5.3   -5.1   -9.7   -9.3   -5.3   -5.1   reconvergence
resets           --     --     --     --     1.6    -0.1   1.9    0.0    pin load
``scan_in``      1.7    -0.2   1.9    -0.1   1.7    -0.2   1.9    -0.1   pin load
``scan_out``     -9.8   -9.3   -5.3   -4.5   -9.8   -9.3   -5.3   -4.5   clock pin, reconvergence
``scan_en``      --     --     --     --     1.6    -2.1   1.9    -2.4   pin load
===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================


===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================
Ports            func SS       func FF       shift SS      shift FF      Cause
---------------  ------------  ------------  ------------  ------------  --------------------------
..               setup  hold   setup  hold   setup  hold   setup  hold
===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================
``spec_tready``  -0.4   --     -0.1   --     -0.4   0.0    -0.1   0.0    none
res outputs      -0.4   --     -0.2   --     -0.4   0.0    -0.2   0.0    none
AHB outputs      -0.3   --     -0.2   --     -0.3   -0.2   -0.3   0.1    none
resets           -0.3   --     -0.1   --     -0.3   0.0    -0.2   0.1    none
===============  =====  =====  =====  =====  =====  =====  =====  =====  ==========================

``make readback-selftest`` shows that the read-back finds an optimistic
model, an arc that one side does not time, a port outside every group and
a miss from a reset pin of the other clock. It runs the parent's session on
seven copies of the views, each with one fault, and on the clean views
beside each, as listed below. Where the fault lies in a mode view, the
block's session runs on the copy first. The target passes only when the
clean views pass and each copy fails with exactly the failures listed for
it.

================  ======================  ==================================  ==========================================
Case              Model                   Change                              Expected failure
================  ======================  ==================================  ==========================================
setup_check       ``prach_ss.lib``        ``res_tready`` setup check 20 ps    ``res_tready`` setup optimistic
                                          lower
hold_check        ``prach_ff.lib``        ``res_tready`` hold check 20 ps     ``res_tready`` hold optimistic
                                          lower
output_delay      ``prach_shift_ss.lib``  every delay table of                ``spec_tready`` setup optimistic
                                          ``spec_tready`` 20 ps lower
output_not_worst  ``prach_ss.lib``        the delay tables of                 ``res_tdata[0]`` setup optimistic
                                          ``res_tdata[0]``, which does not
                                          set its group's worst slack,
                                          20 ps lower
one_side_only     ``prach_ff.lib``        the hold group of ``res_tready``    ``res_tready`` hold timed on one side
                                          removed, its setup kept             only
no_port_group     block table at SS       ``test_mode`` timed, as if a mode   ``test_mode`` timed in the block but
                                          view left it free                   not through the model, and in no
                                                                              port group
reset_crossing    ``prach_shift.sdc``     a maximum output delay on           ``spec_tready`` and ``rst_n`` setup
                                          ``spec_tready`` of 8,000 ps on      from a reset pin of the other clock
                                          ``hclk``, beyond the reach of       miss
                                          ``rst_n``
================  ======================  ==================================  ==========================================

On the 4:1 block the read-back gives the changed arcs 20.4, 19.4, 8.1 and
8.3 ps beyond the block. The last two are outputs, whose pessimism of 11.9
to 12.7 ps the change first used up. On B the fourth case reads 7.2 ps.
The reset-crossing case misses by 2,249.4 ps on the 4:1 block and 2,241.4
ps on B. It needed a change to the parent's session, which had filed a
bound between the clocks that ends at an output as a path within one
clock, because the neighbours are virtual clocks and the bound has no
capture clock there. Such a path now takes the clock that the bound names,
and every read-back table of release 1.6's views stayed byte-identical.

7.3 What the parent provides
----------------------------

The parent keeps the conditions under which the block was signed off. They
are listed below. The figures of each row are given in the section named.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Condition
   * - Clocks
     - ``clk`` at 1105.92 MHz, or at 1351.68 MHz for the faster grade, and
       ``hclk`` at 250 MHz, all 100 MHz in shift (section 3). The ``hclk``
       period must be longer than one ``clk`` period plus the setup and
       hold window of a synchronizer flop. Each grade is signed off with
       its own functional constraints view. The block was closed with 27 ps
       of setup and 8 ps of hold uncertainty on ``clk``, and 120 ps and 8 ps
       on ``hclk``.
       Source jitter and the skew between the neighbours' registers and the
       block's reference register must fit within them.
   * - Port budgets
     - The time that the parent may take outside each port, counted from
       the mean clock arrival at the block's registers. North edge: 400 ps
       ahead of the ``spec_*`` inputs and 450 ps behind ``spec_tready``.
       South edge: 360 ps behind ``res_tdata`` and ``res_tvalid``, 500 ps
       ahead of ``res_tready``, and 1.8 ns on ``hclk`` at every ``ahb_*``
       port. West edge: 40% of their chain's period at the scan ports.
       Drivers and loads are those of the Murchison-PRACH specification,
       section 10.3.
   * - Static drop
     - The block's share is 2% of the supply on each rail, measured from
       its bump sites, and release 1.6 uses 1.14% on
       ``VDD`` and 0.84% on ``VSS`` at 1105.92 MHz, and
       1.31% and 0.97% at
       1351.68 MHz. Those figures rest on the SRAMs' typical views, so the
       margin is not lent to the parent, whose own drop to the sites must
       fit within the chip's limit less 2%.
   * - Bump sites
     - The sites and pads of section 5, on the block's M9 straps. Each rail
       has 27 straps, 1.6 um wide at a 10.8 um pitch, joined through M8 and
       M7 to the grid below.
   * - Routing layers
     - The block routes signals on M1 to M7 and power on M8 and M9, and
       leaves no layer free over its outline. The parent routes no wire
       across it and reaches its pins only at the edges.
   * - Four instances
     - The four copies share one supply, each through its own bump sites,
       and draw about 4 x 45.03 mW at the typical corner at
       1105.92 MHz, or 4 x 51.65 mW at 1351.68 MHz
       (estimates). Each copy gets its
       own branch of the ``clk`` tree, balanced to its own neighbours as in
       section 7.2. No path runs between copies. Placed side by side at a
       pitch of 302.4 um (seven site pitches of 43.2 um), the copies keep
       every site on one grid and leave 8.64 um at each west edge for the 38
       west pins, which lie on M4 between 32.89 and 40.57 um from the
       bottom edge (section 2).

7.4 Release 1.2
---------------

Release 1.2 changed the status rules of the AHB register block (the
Murchison-PRACH release notes) by an engineering change on release 1.1's
routed layout, and nothing changed for the parent at the pins. The outline,
the ports, the pin shapes and their order, the clock tree and the grid above
M7 were those of release 1.1, which the sign-off command's frozen check
compared with release 1.1's final DEF (run 022). At commit ``5b1cbdc``,
``make views-eco`` writes the views of the changed layout into
``build/eco/views``, with the same files and rules as section 7.1, and
``make signoff`` builds them. Their logic netlist holds 45,287 cells and
SRAMs, 13 more than release 1.1's. The clock arrivals and the conditions of
release 1.1 held unchanged.

From release 1.2 on, software reads VERSION as 0x0001_0102 (0x0001_0202
from release 1.4) and follows the status rules of the interface
specification, section 6.3. A driver written for release 1.1 works
unchanged, except that a START written in the first ``hclk`` cycle in which
BUSY reads 0 is refused with START_ERR, and DONE and ABORT are cleared by
the next accepted START.

The read-back of release 1.2's views gave the worst slacks below, in ps,
as seen through the models by the parent (run 023). Only the AHB inputs
moved by more than a picosecond: their worst path then ended at a flop that
the change added, four gates from ``ahb_hwdata[0]``.

==========================  ========  ===============  ===============
Ports                       Check     1105.92 parent   1351.68 parent
==========================  ========  ===============  ===============
``spec_*`` inputs           SS setup  184.5            20.1
                            FF hold   32.2             32.2
``spec_tready``             SS setup  211.0            46.6
                            FF hold   5.2              5.2
``res_tdata``,              SS setup  258.1            93.7
``res_tvalid``              FF hold   19.6             19.6
``res_tready``              SS setup  179.1            14.7
                            FF hold   22.4             22.4
``ahb_*`` inputs            SS setup  1,683.4          1,683.4
                            FF hold   14.2             14.2
``ahb_*`` outputs           SS setup  1,389.9          1,389.9
                            FF hold   40.4             40.4
==========================  ========  ===============  ===============

7.5 Release 1.3
---------------

Release 1.3 was a new build of the layout with less power, and nothing
changed for the parent at the pins. The outline, the ports, the pin shapes
and their order, the grid and the bump sites were those of release 1.2, and
the ports behaved as in release 1.2 in every cycle, which a project check
showed over every bench run at both periods. VERSION still read
0x0001_0102, so software could not tell the two releases apart and needed
no change. Its views came from the new layout, and its figures are those of
run 025 (the Murchison-PRACH release notes). The clock arrivals at the
reference register moved by up to 9 ps from release 1.2's.

The power fell from 50.9 to 44.8 mW at 1105.92 MHz and from 58.8 to 51.4 mW
at 1351.68 MHz. Below each unit's clock gate, the registers of each pipeline
stage were clocked only while that stage holds data, each result FIFO slot
only when it is written or the queue moves, and each ingest macro only for
the antenna that a pass reads. SLVT cells with setup slack to spare were
swapped to LVT, and the SLVT share fell from 29.9% to 20.7%. Every later
build keeps these measures.

From release 1.3 on, the layout carries 44 clusters of spare cells for later
changes in the metal layers alone, at the places that the specification
lists (section 8.4). Each holds two NAND2, two NOR2, an AOI21, an OAI21, two
inverters, a buffer and a scan flop, with every input tied low through a
tie cell and every output open. They appear in ``prach_logic.v`` and
``prach_physical.v`` as cells named ``spare_*``, have no timing arc, and
need nothing from the parent.

The clusters stood at the places below in release 1.3's final layout (run
025), with the distance from each to the nearest ``clk`` and ``hclk``
register. Each place is the centre of the box around the cluster's cells.

=======  ======  ======  ===========  ============
Cluster  x (um)  y (um)  To clk (um)  To hclk (um)
=======  ======  ======  ===========  ============
c00        10.2    10.1          1.3          70.5
c01        28.3    10.1          1.8          52.4
c02        46.8    10.1          0.9          33.9
c03        64.8    10.3          0.6          16.1
c04        81.2    10.3          0.7           1.2
c05       133.5    10.1          0.8          31.4
c06       155.7    10.1          0.8          53.6
c07       212.6    10.3          1.4         110.4
c08       228.8    10.1          0.6         126.8
c09       247.0    10.3          0.7         144.8
c10       265.3    10.0          1.0         163.3
c11       283.6    10.4          4.7         181.2
c12        10.2    28.2          1.8          69.9
c13        28.4    27.7          0.8          51.1
c14        45.3    26.3          0.6          35.4
c15        65.3    27.7          0.4          14.3
c16        81.2    27.7          0.6           0.5
c17       133.5    27.9          0.2          13.6
c18       155.9    27.9          0.5          36.0
c19       212.7    27.8          0.4          92.9
c20       228.4    27.7          0.6         108.7
c21       248.0    26.6          0.2         129.4
c22       265.5    27.8          1.6         145.7
c23       283.6    27.9          4.4         163.7
c24        10.0    45.8          1.6          87.6
c25        84.8    45.6          0.5          21.8
c26       101.3    45.8          1.2           6.2
c27       119.5    45.8          1.5           1.0
c28       137.8    45.6          0.1          13.5
c29       155.9    45.6          1.0          31.6
c30       174.2    45.8          0.7          50.1
c31       192.4    45.6          0.6          68.1
c32       208.9    45.8          1.3          84.8
c33       283.6    45.8          2.3         159.5
c34        10.2    63.6          0.6         105.2
c35        84.8    63.7          0.1          39.9
c36       101.3    63.7          1.4          24.1
c37       119.4    63.7          0.3          12.5
c38       137.7    63.7          0.6          26.9
c39       155.9    63.6          0.7          44.9
c40       174.2    63.6          0.4          63.2
c41       192.3    63.5          7.2          81.2
c42       209.2    63.6          0.5          98.2
c43       283.6    63.6          0.6         172.6
=======  ======  ======  ===========  ============


7.6 Release 1.4
---------------

Release 1.4 changed the core's start capture and VERSION in the metal layers
alone, on release 1.3's layout. At its release commit ``c4744eb``, ``make
views-eco`` writes the views of the changed layout into ``build/eco/views``,
and ``make signoff`` builds them. The outline, the ports, the pin shapes and
their order, every cell and its place, the fill, the clock tree and the grid
above M7 were those of release 1.3, which the sign-off command's frozen
check compared with release 1.3's final DEF. Nothing changed for the parent
at the pins except the two cases below, and the conditions of release 1.3
held unchanged.

- An AHB reset alone that reaches a captured START while it waits for its
  arm (a stall from ``res_tready`` or PAUSE, or the edge that would take the
  arm) drops that START. BUSY reads 0 after the release, and the next START
  runs with its own configuration and TAG (interface specification,
  sections 6.2 and 10).
- VERSION reads 0x0001_0202, REVISION 2.

A driver written for release 1.3 works unchanged. One that resets the AHB
side alone to recover may write the next START at once, without letting the
stall end first or resetting the core as well, while the clocks keep the
relation of section 3.

The change used eleven spare gates from three clusters, all beside the
control unit. The spares used and those left in release 1.4's layout are
listed below by cluster. Every other cluster kept its ten spare cells and
its tie cell.

=======  =====================================  =======================================
Cluster  Used in release 1.4                    Left
=======  =====================================  =======================================
c26      NOR2, AOI21, INV                       NAND2 x2, NOR2, OAI21, INV, BUF, SDFH
c27      NAND2 x2, NOR2 x2, OAI21, INV x2       AOI21, BUF, SDFH
c37      INV                                    NAND2 x2, NOR2 x2, AOI21, OAI21, INV,
                                                BUF, SDFH
=======  =====================================  =======================================

The used spares kept their names ``spare_cNN_KIND_I`` and carried function,
so release 1.4's ``prach_logic.v`` shows them connected. They needed nothing
from the parent.

The read-back of release 1.4's views (run 028) gave the figures of release
1.3 within a picosecond, except the setup of the AHB outputs, which fell
from 1,436.6 to 1,422.8 ps at SS and from 1,739.9 to 1,732.9 ps at FF as
seen by the parent, because read-data bit 9 passed three spare gates. Their
hold was unchanged.

From release 1.5 the change is part of the RTL, and the 4:1 block is built
anew from it. Its logic lies in ordinary cells, every spare is unused again,
and VERSION still reads 0x0001_0202. Sections 2 to 7 give the figures of
that build.

7.7 Release 1.7
---------------

Release 1.7 adds the ERROR response outside the register map and changes
VERSION, in the metal layers alone, on both of release 1.6's layouts. At
its release commit (``14a22a4``) ``make views-eco`` writes the views of the changed 4:1
block into ``build/eco/views``, and B's into ``build/b/eco/views``, beside
release 1.6's views, which ``make views`` still builds. ``make signoff``
builds both sets. The outline, the ports, the pin shapes and their order,
every cell and its place, the fill, the clock tree and the grid above M7
are those of release 1.6, which the sign-off command's frozen check
compares with release 1.6's final DEF of each layout. The abstract and the
pin tables of sections 2 and 8.2 are unchanged. A parent that integrated
release 1.6 must update the following.

- A transfer to a word address from 0x034 to 0xFFC gets the two-cycle
  ERROR response, in or out of the AHB reset (interface specification,
  section 5.1). A driver that read or wrote such addresses must expect the
  error, and an interconnect must pass ``ahb_hresp`` to the master.
- ``ahb_hresp`` switches. It is launched on ``hclk`` through the spare
  ``BUFx2`` of the cluster nearest its pin, and the timing models of both
  modes give it arcs from ``hclk`` where release 1.6's held it constant.
  The parent must time it as the other AHB outputs, with its output budget
  of 1.8 ns.
- VERSION reads 0x0001_0302, REVISION 3.
- Scan chain 15 holds 216 flops instead of 215, and its inversion count is
  even, so the tester's patterns for chain 15 take one more shift and no
  inversion. The other chains are unchanged.
- After power-up ``ahb_hready`` must be 1 at one ``hclk`` edge while
  ``hresetn`` is low and the bus is idle, and one more ``hclk`` edge must
  follow before release (interface specification, section 5).

The change used the spares listed below. Every other cluster kept its ten
spare cells and its tie cell.

============  =======  ===============================  ==============================================
Level         Cluster  Used in release 1.7              Left
============  =======  ===============================  ==============================================
4:1 block     c02      NAND2 x2, NOR2 x2, AOI21,        OAI21
                       INV x2, BUF, SDFH
4:1 block     c03      NAND2, AOI21                     NAND2, NOR2 x2, OAI21, INV x2, BUF, SDFH
B             c01      NAND2 x2, NOR2 x2, AOI21,        OAI21
                       INV x2, BUF, SDFH
B             c02      NAND2, AOI21                     NAND2, NOR2 x2, OAI21, INV x2, BUF, SDFH
B             c25      AOI21                            NAND2 x2, NOR2 x2, OAI21, INV x2, BUF, SDFH
============  =======  ===============================  ==============================================

The used spares keep their names ``spare_cNN_KIND_I``, so the changed
``prach_logic.v`` shows them connected. The spare flop
(``spare_c02_sdfh_0`` on the 4:1 block, ``spare_c01_sdfh_0`` on B) is the
register that marks the second ERROR cycle. Synthesis's old port buffer of
``ahb_hresp`` stays in place with its input on a tie cell and its output
open.

The read-back of release 1.7's views (run 037) gives the figures of release
1.6 within a picosecond, except the AHB response outputs. Through the 4:1
block's SS model ``ahb_hresp`` has 1,732.0 ps of setup and 135.2 ps of hold
against its budget (1,762.6 and 132.3 ps on B), and ``ahb_hreadyout``'s
setup fell from 1,744.6 to 1,567.9 ps (B 1,784.7 to 1,622.8 ps) and its
hold rose from 112.6 to 175.0 ps (B 121.1 to 166.1 ps), because it passes
two spare gates. The published clock arrivals of section 7.2 hold for the
changed layouts within the check's 10 ps. The leaf that clocks the new flop
moved by 0.4 ps on the 4:1 block and 1.4 ps on B (specification, section
13.3), and no reference register of the table sits on it.

7.8 Release 1.8
---------------

Release 1.8 is a new build of both layouts at both grades with release
1.7's function, VERSION (0x0001_0302) and cycle figures, and with clock
gates shared (specification, section 14). ``make views`` writes the views of
the 4:1 block into ``build/views`` and B's into ``build/b/views``, all of them
rebuilt: GDS, abstract LEF, netlists, SPEF, the SDC of each grade and mode,
and the SS and FF Liberty models of ``func`` and ``shift``. Release 1.7's
views are built from its release commit (``git checkout 14a22a4`` followed
by ``make signoff``). The outline, the ports, their pins and order and the
abstract's pins are release 1.6's, which ``pin-table-check`` holds against
sections 2 and 8.2, and the bump sites of section 5 and B's generated list
are unchanged. A parent that integrated release 1.6 or 1.7 must update the
following.

- Every view, and with it the netlist, the parasitics and the models. The
  read-back of the new models passes in both modes at both grades.
- The scan patterns. The flops are stitched anew on the new placement, so
  every chain holds other flops in another order. Chains 0 to 14 hold 434
  or 435 flops and chain 15 holds 216 on both layouts, and each pattern is
  inverted at each flop as before.
- The power figures: 43.11 and 49.30 mW for the 4:1 block, 42.96 and 49.18
  mW for B, at 1105.92 and 1351.68 MHz (section 5 and 8.5).
- The spare cells, which stand in new clusters of the same kinds and
  counts, all unused. The spare tables of the final stage list them.

The published clock arrivals of section 7.2 hold for both layouts within
the check's 10 ps. Each view names its own reference register of the same
role, because both published ``clk`` references now sit behind shared gates
and lost their enables. Buffers at each clock pin bring the new trees to the
table (specification, section 14.5).

8 Derivative B
==============

8.1 Outline
-----------

Derivative B has the function, ports, registers, port budgets and
conditions of the 4:1 block (section 7.3) in an outline twice as wide as
tall, which the specification derives (section 12). It is signed off at
both grades on one layout under the levels ``prach_b`` and ``prach_b_fast``.
Its outline and figures are listed in the following table.

==========================  ==============================  ==================
Item                        Rule                            Figure
==========================  ==============================  ==================
Core width x height         2:1, 376 rows of 3,800 sites    205.20 x 101.52 um
Die width x height          core plus 1.08 um margin        207.36 x 103.68 um
Die area                    fixed in B's limits             21,499.08 um2
Utilization                 54% of the core area            54.2%
Routing layers              M1 to M7 signals, M8 and M9     as specified
                            power only
==========================  ==============================  ==================

8.2 Pins
--------

B's pins keep the groups, order, pitch and layers of the 4:1 block
(section 2). Each pair's 64 spectrum bits start 3.0 um off its ingest
macro's pin edge and run towards the center, over the pair's input
registers, since the macros stand in the corners. The west pins stand
below the west ingest macro. The table below is written by ``make
pin-table`` from B's abstract LEF.

.. include:: pins_b.rst

8.3 Bump sites
--------------

The parent feeds B's grid at the sites listed in
``signoff/prach_b_power.toml``, under the rules of section 5. Each site is a
16 um pad in one of three rows, fed at four points on the M9 strap of its
rail under the pad, as listed below.

======  ===========  ================================  ==============
Rail    Row y (um)   x of the pad centres (um)         y (um)
======  ===========  ================================  ==============
VDD     17.28        7.68 + 43.2 k, k = 0 to 4         11.28 to 23.28
VDD     51.84        29.28 + 43.2 k, k = 0 to 4        45.84 to 57.84
VDD     86.40        7.68 + 43.2 k, k = 0 to 4         80.40 to 92.40
VSS     17.28        26.68 + 43.2 k, k = 0 to 4        11.28 to 23.28
VSS     51.84        5.08 + 43.2 k, k = 0 to 4         45.84 to 57.84
VSS     86.40        26.68 + 43.2 k, k = 0 to 4        80.40 to 92.40
======  ===========  ================================  ==============

Sites of one rail stand 43.2 um apart in a row and about 40.8 um apart
between rows. Each rail has 19 M9 straps, 1.6 um wide at a 10.8 um pitch,
joined through M8 and M7 to the grid below. The static drop in release
1.8 is 1.05% on VDD and 0.88% on VSS at 1105.92 MHz, and 1.22% and 1.05% at
1351.68 MHz, an estimate that rests on the SRAMs' typical views, and
the block's share of 2% on each rail applies as in section 7.3.

8.4 Clock arrivals
------------------

The port budgets count from the clock arrival at B's reference registers,
as in section 7.2, whose table gives B's arrivals beside those of the 4:1
block. Release 1.6 moved them from release 1.5 as listed below (ps, late
arrival at SS and FF).

=========  ==============  ==============  =================================
Clock      Release 1.5     Release 1.6     Cause
=========  ==============  ==============  =================================
``clk``    303.8, 186.6    279.4, 164.5    The tree was rebuilt on the new
                                           floorplan. The ``clk`` pin moved
                                           from y = 53.1 to 12.1 um, below
                                           the west ingest macro, and the
                                           tree has 282 buffers in place
                                           of 337.
``hclk``   130.3, 75.2     141.3, 86.5     The ``hclk`` pin moved from
                                           y = 57.5 to 11.9 um, further
                                           from the AHB registers, which
                                           stand about 71 um from the west
                                           edge.
=========  ==============  ==============  =================================

The early arrivals moved alike (256.6 to 237.3 ps and 159.2 to 140.9 ps on
``clk``, 112.0 to 121.0 ps and 65.1 to 74.8 ps on ``hclk``). A parent
planned on release 1.5's figures must take the new ones, which ``make
signoff`` holds within 10 ps.

8.5 Power
---------

B's power at the typical corner over the sustained workload of the
testbench is 42.96 mW at 1105.92 MHz and 49.18 mW at 1351.68 MHz in release
1.8 (44.43 and 50.97 mW in releases 1.6 and 1.7). The static drop counts 3.0 mW for each
``fakeram_256x128`` and 1.5 mW for each ``fakeregfile_128x64``, 13.5 mW in
all as in the 4:1 block, added to what their Liberty views give.

8.6 Views
---------

``make LEVEL=prach_b BUILD_DIR=build/b views`` writes B's views into
``build/b/views``, and ``make signoff`` builds them and reads them back as in
section 7.2. They are the files of section 7.1 under the top name ``prach``,
so that B's netlist runs in the same testbench and the views delivered are
those that were signed off. ``build/views`` holds the 4:1 block's views.
The file names are the same in both folders, so a parent takes every view
of an instance from the folder of the layout that it places.

8.7 Differences from the 4:1 block
----------------------------------

B differs from the 4:1 block only in the items below. The ports, registers,
behaviour at the ports in every cycle, port budgets, constraint files,
clocks and their relation, resets, scan chains and routing layers are the
same. The SDC views differ in the reference registers that each layout's
budgets count from, and so in the published arrivals (section 7.2).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 4:1 block
     - Derivative B
   * - Outline
     - 293.76 x 73.44 um, 4:1
     - 207.36 x 103.68 um, 2:1
   * - Ingest memories
     - four ``fakeram_256x64``, one for each antenna
     - two ``fakeram_256x128``, one for each antenna pair
   * - Macros
     - nine
     - seven
   * - West pins
     - M4, y = 32.89 to 40.57 um
     - M4, y = 4.38 to 12.06 um
   * - Reference registers of the port budgets
     - ``clk``: a lane 0 store register, ``hclk``: an AHB configuration
       register
     - ``clk``: a peak search register, ``hclk``: another AHB configuration
       register
   * - Outer ingest macros
     - at the channel width from the inner ones
     - in the corners
   * - M9 straps of each rail
     - 27
     - 19
   * - Bump rows
     - two, section 5
     - three, section 8.3
   * - Spare clusters
     - 44, on a grid of 16 by 4
     - 50, on a grid of 11 by 6
   * - Stall and broadcast span
     - about 292 um
     - about 205 um
   * - Sign-off configurations
     - ``prach``, ``prach_fast``
     - ``prach_b``, ``prach_b_fast``
   * - Views
     - ``build/views``
     - ``build/b/views``
