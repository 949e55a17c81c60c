.. =============================================================================
.. release.rst : releases of the prach hard macro
.. =============================================================================

==============================
Murchison-PRACH releases
==============================

The ``prach`` hard macro on ASAP7 is the PRACH preamble correlator and peak
search of the conformance tester's analyzer, with two correlation lanes and
seven SRAMs, in nine macros in a die of 293.76 x 73.44 um. Release 1.0 runs
its core clock at 1105.92 MHz. Release 1.1 is a new layout of the same block,
built for 1351.68 MHz and signed off at both clocks, so that a sweep of the
same cycle count takes 18% less time at the faster grade. Release 1.2 changes
the status rules of the AHB register block as an engineering change on
release 1.1's routed layout, at both grades. Release 1.3 is a new build with
release 1.2's behaviour at every port, 12% less power and spare cells for
later changes in the metal layers. Release 1.4 closes review finding G2 by
a change in the metal layers alone, on eleven of those spare cells.
Release 1.5 makes that change the mainline RTL, rebuilds the 4:1 block from
it, and adds derivative B, the same block in a 2:1 die of 207.36 x
103.68 um with one 256x128 memory for each antenna pair, signed off at both
grades on one layout.
Release 1.6 gives chip integration both layouts with a fixed bit order at
every edge, timing of ``scan_en`` and models of modes ``func`` and
``shift``, a limit on clock slew, and published clock arrivals, and moves
B's ingest macros to the corners, with the RTL and testbench unchanged.
Release 1.7 adds an AHB ERROR response outside the register map to both
of release 1.6's layouts in the metal layers alone, with a spare scan flop
as its one new register. Release 1.8 makes that response the mainline and
rebuilds both layouts with the clock gates of each unit's stages shared, for
power and area.

1 Release 1.8
=============

1.1 Content
-----------

The changes from release 1.7 are listed below.

=====================  ===========================================================
Item                   Change from release 1.7
=====================  ===========================================================
Function               None at any port. The ERROR response and VERSION
                       0x0001_0302 are part of ``rtl/``, and every cycle
                       figure is release 1.7's
RTL                    Registers of one unit that load on the same stage valid
                       share one clock gate, written in the RTL where the
                       valid is formed (specification, section 14): 142 gates
                       in the 4:1 netlist for 929, 146 in B's for 927. B's
                       memory wrapper takes the same read-data gates
Tests                  The ERROR bench with a written read-back of each folded
                       address (finding L1) and a decode fault, the result
                       stall bench with a FIFO fault (R18-1), the lane reset
                       case on the lane netlist with a gate fault (R18-3), the
                       gate reset check with two faults (F18-1), B's wrapper
                       bench under ``scan_en``
Flow                   SRAM halos closed to placement and the cells legalized
                       before repair (finding K1, run 039); gate copies and
                       entry buffers for the published clock arrivals, which
                       the clock-tree stage checks (R18-4, run 040); the
                       floorplan stage and check stop only above the band of
                       the fixed outline
Checks                 The gating table of each layout at both grades, its
                       expected and measured saving, the gate reset check and
                       the merge of gate copies for the equivalence proof
Sign-off               ``prach``, ``prach_fast``, ``prach_b`` and
                       ``prach_b_fast`` with goals on power and cell area. The
                       four ECO configurations, the patches, the reconnection
                       lists and the allow for a constant ``ahb_hresp`` leave
Review                 Findings R18-1 to R18-8 of the plan, L1 of release 1.7
                       as released, and F18-1 to F18-5 of the change
=====================  ===========================================================

Release 1.7 is rebuilt from its release commit: ``git checkout 14a22a4``
followed by ``make signoff`` (run 038).

1.2 Verdict
-----------

The release commit is ``5aa15dd``. Run 041 rebuilt it from a clean checkout
with an empty build folder: ``make signoff`` built both layouts from
synthesis to GDS and views, byte-identical to run 040's, signed both off
under the four configurations and ran every project check on both, and
``make release`` applied the release bars of all four. The verdicts are
listed below.

========================================  ================================================
Part                                      Verdict
========================================  ================================================
Sign-off command, ``prach``               SIGNOFF PASS, 29 checks passed, 5 not applicable
                                          (frozen, antenna, rebuilt, levels, faults)
Sign-off command, ``prach_fast``          SIGNOFF PASS, the same
Sign-off command, ``prach_b``             SIGNOFF PASS, the same
Sign-off command, ``prach_b_fast``        SIGNOFF PASS, the same
Release bars                              SIGNOFF PASS under each of the four
Project checks, both layouts              every one passed
Continuous integration                    passed in 25.6 minutes on the release commit
========================================  ================================================

The project checks on each layout are those of release 1.6, with the gate
reset check, the gating table and the self-test of the gate-copy merge
added. The checks that serve both layouts gained the ERROR decode fault, the
result stall fault, the lane reset case with its fault and the gate reset
check's self-test, and lost release 1.7's checks of its patched copy.

1.3 Figures
-----------

The figures of both layouts are compared with release 1.7's below (runs 037
and 040).

===========================  ===========  ===========  ===========  ===========
Figure                       4:1, 1.7     4:1, 1.8     B, 1.7       B, 1.8
===========================  ===========  ===========  ===========  ===========
Setup at SS, 1105.92 MHz     +190.9 ps    +172.7 ps    +202.3 ps    +197.8 ps
Setup at SS, 1351.68 MHz     +26.5 ps     +31.9 ps     +37.9 ps     +36.5 ps
Hold at FF                   +5.7 ps      +4.6 ps      +7.4 ps      +7.2 ps
Setup in ``shift`` at SS     +1,483.3 ps  +1,332.0 ps  +1,492.8 ps  +1,410.1 ps
Power at TT, 1105.92 MHz     45.03 mW     43.11 mW     44.43 mW     42.96 mW
Power at TT, 1351.68 MHz     51.65 mW     49.30 mW     50.97 mW     49.18 mW
Cell area                    6,968.2 um2  6,860.2 um2  6,982.2 um2  6,795.5 um2
Clock gates, netlist         929          142          927          146
Clock gates, placed          929          485          927          477
Routed utilization           54.4%        53.8%        54.2%        53.3%
Static drop VDD, 1351.68     1.31%        1.33%        1.31%        1.22%
SLVT share of cells          19.4%        21.0%        19.6%        20.1%
Synthesized cells            39,632       38,970       40,482       38,782
Mutants, all                 26 of 30     27 of 30     26 of 30     27 of 30
Mutants, control             18 of 20     18 of 20     18 of 20     18 of 20
===========================  ===========  ===========  ===========  ===========

The goals hold on both layouts: at most 44.3 and 50.8 mW and 6,900 um2 on
the 4:1 block, 43.7 and 50.1 mW and 6,915 um2 on B. The 4:1 block's setup at
1105.92 MHz fell by 18.2 ps, to the functional-mode path from the tail of
chain 12 (``u_ingest.beat_data[94]``) to ``scan_out[12]``, whose clock
arrives at 297.3 ps through a copy of the ingest's gate and of its shared
beat gate. The setup of mode ``shift`` fell by 151 and 83 ps on the path
from ``hresetn`` to ``ahb_hreadyout``: a hold cell (``HB1xp67``, 60 ps) now
stands on the ``hresetn`` input, and the AHB reset net reaches its loads
through four buffers with 23, 46 and 21 loads where release 1.7 had two. It
keeps 1.33 ns to spare. Hold lost 1.1 ps on the 4:1 block. Power, drop and
SRAM timing remain estimates.

1.4 Open items and weaknesses
-----------------------------

No item of the specification is open at either grade on either layout. The
weaknesses of release 1.7 (section 2.4) that concern its metal-only change
end with it, and finding K1 is removed (run 039). The others hold, except
where they are restated below.

- The tree builder copies 343 of the 4:1 block's gates and 329 of B's beside
  groups of their registers, because without copies the shared trees made
  ``clk`` 73 ps later than the published arrivals. The layouts therefore
  hold about half as many clock gates as release 1.7, not a seventh.
- The equivalence checker did not pair the gate copies with their gates
  after 30 minutes, so ``equiv-final`` proves the final netlist with each
  copy merged into its gate, after a script has shown that the copy takes
  the gate's enable, test enable and clock.
- Synthesis left 53 AHB registers (``held_config``) ungated in the 4:1
  netlist, though it gated them in release 1.7 and in B (finding F18-4).
- Control's three ``pass_cycles`` gates have unknown enables after reset,
  because the count has no reset, as in release 1.7 (finding F18-5).
- A FIFO slot clocked below the stall cannot show at the block's ports, so
  the result stall bench alone guards finding R18-1, and slots 3 and 4 show
  in no bench.
- The expected saving of the change was computed from the base build after
  the trial build had started, not before it (run 040, section 5).
- The published ``clk`` reference registers lost their enables, so each view
  names another register of the same role. The published figures hold.
- The utilization of both layouts fell below the band of one point that
  sized the outlines at RTL freeze (53.8% and 53.3%), since the outlines
  are fixed. The freed area is room for later changes.
- The 1105.92 MHz trial of the 4:1 block was killed for memory while eight
  sign-off runs shared the machine, and ran again alone.

2 Release 1.7
=============

2.1 Content
-----------

The changes from release 1.6 are listed below.

=====================  ===========================================================
Item                   Change from release 1.6
=====================  ===========================================================
Function               A transfer outside the register map (0x034 to 0xFFC)
                       gets the two-cycle ERROR response, in or out of the AHB
                       reset. VERSION reads 0x0001_0302 (interface
                       specification, sections 5.1 and 11)
RTL and tests          ``rtl/``, ``tb/`` and the unit benches as released in
                       1.6 and in the lock. The change is ``eco/rtl.patch`` to
                       a copy, with ``eco/tb.patch``, ``eco/tests.patch`` and
                       the ERROR bench ``eco/tests/prach_ahb_error_tb.sv``
Layouts                Release 1.6's two layouts, changed in metal by
                       ``flow/eco_metal.tcl`` with ``eco/reconnect.tcl`` and
                       ``eco/reconnect_b.tcl``: 11 and 12 spare cells, the
                       spare flop on an ``hclk`` leaf and at the tail of chain
                       15, ``ahb_hresp`` driven by a spare ``BUFx2`` (runs 036
                       and 037)
Sign-off               ``prach_eco``, ``prach_fast_eco``, ``prach_b_eco`` and
                       ``prach_b_fast_eco``, each with a frozen table on
                       release 1.6's final DEF, the flop's clock pin as its
                       one clock-tree exception, and goals of no cell added,
                       removed, moved or resized and 26 or 30 nets rerouted.
                       The allow for a constant ``ahb_hresp`` moves to
                       ``signoff/prach_base.toml`` (finding R17-4)
Checks                 The ERROR bench on the patched copy and on release
                       1.6's RTL, the port-trace comparison of the two, the
                       stage's checks of the flop's connections and of the
                       new wires' layers, and three read-back self-test cases
                       (findings R17-1, R17-2, K2, F17-1 to F17-3)
Flow                   A comment on the placement report (finding K1); the
                       layouts of release 1.6 rebuild unchanged
Review                 Findings R17-1 to R17-4 of the plan, K1 and K2 of
                       release 1.6 as released, and F17-1 to F17-4 of the
                       change
=====================  ===========================================================

Release 1.6's layouts stay buildable and signed off at the same commit, and
release 1.6 itself is rebuilt from its release commit: ``git checkout
1fa5be5`` followed by ``make signoff`` (run 035).

2.2 Verdict
-----------

The release commit is ``14a22a4``. Run 038 rebuilt it from a clean checkout
with an empty build folder: ``make signoff`` built both of release 1.6's
layouts from synthesis to GDS and views, applied the change to both, signed
all four layouts off under the eight configurations and ran every project
check on all four, and ``make release`` applied the release bars of all
eight. All four final DEFs equal those of runs 035 and 037. The verdicts
are listed below.

========================================  ================================================
Part                                      Verdict
========================================  ================================================
Sign-off command, ``prach_eco``           SIGNOFF PASS, 30 checks passed, 4 not applicable
                                          (antenna, rebuilt, levels, faults)
Sign-off command, ``prach_fast_eco``      SIGNOFF PASS, the same
Sign-off command, ``prach_b_eco``         SIGNOFF PASS, the same
Sign-off command, ``prach_b_fast_eco``    SIGNOFF PASS, the same
Sign-off command, release 1.6's four      SIGNOFF PASS, 29 checks passed, 5 not
configurations                            applicable (frozen, antenna, rebuilt, levels,
                                          faults)
Release bars                              SIGNOFF PASS under each of the eight
Project checks, all four layouts          every one passed
Continuous integration                    passed in 23.9 minutes on the release commit
========================================  ================================================

The project checks on each changed layout are those of release 1.6, with
``eco-verify`` and ``equiv-eco`` in place of ``equiv-final``. The checks
that serve both layouts gained the unit benches of the patched copy, the
ERROR bench on both RTLs and the trace comparison of release 1.6 and the
patched copy with its self-test.

2.3 Figures
-----------

The figures of both changed layouts are compared with release 1.6's below
(runs 034 and 037).

===========================  ===========  ===========  ===========  ===========
Figure                       4:1, 1.6     4:1, 1.7     B, 1.6       B, 1.7
===========================  ===========  ===========  ===========  ===========
Setup at SS, 1105.92 MHz     +190.6 ps    +190.9 ps    +202.3 ps    +202.3 ps
Setup at SS, 1351.68 MHz     +26.2 ps     +26.5 ps     +37.9 ps     +37.9 ps
Hold at FF, ``func``         +6.1 ps      +5.7 ps      +7.8 ps      +7.4 ps
Hold at FF, ``shift``        +5.7 ps      +5.7 ps      +7.8 ps      +7.4 ps
Setup in ``shift`` at SS     +1,559.0 ps  +1,483.3 ps  +1,564.3 ps  +1,492.8 ps
Worst clock-tree pin, SS     81.6 ps      81.6 ps      59.3 ps      59.3 ps
Power at TT, 1105.92 MHz     45.03 mW     45.03 mW     44.43 mW     44.43 mW
Power at TT, 1351.68 MHz     51.65 mW     51.65 mW     50.97 mW     50.97 mW
Static drop VDD, 1351.68     1.31%        1.31%        1.31%        1.31%
Routed utilization           54.4%        54.4%        54.2%        54.2%
Placed cells                 46,027       46,027       46,410       46,410
Spares used                  0            11           0            12
Chain 15                     215 flops    216 flops    215 flops    216 flops
Cells added, moved, resized  \-           0            \-           0
Nets rerouted                \-           26           \-           30
Mutants, all                 26 of 30     26 of 30     26 of 30     26 of 30
Mutants, control             18 of 20     18 of 20     18 of 20     18 of 20
===========================  ===========  ===========  ===========  ===========

The setup of mode ``shift`` fell by 75.7 ps and 71.5 ps, on the port path
from ``hresetn`` to ``ahb_hreadyout`` that passes two spare gates, and has
1.48 ns to spare (run 037, section 3). Hold fell by 0.4 ps in ``func`` on
both layouts. Every other figure is release 1.6's. Power, drop and SRAM
timing remain estimates.

2.4 Open items and weaknesses
-----------------------------

No item of the specification is open at either grade on either layout. The
weaknesses of release 1.6 (section 3.4) still hold, except where they are
restated below.

- The placement report's disagreement with the repair (finding K1) is
  explained, not removed. Legalizing before the repair would make them
  agree, but it changes the layout and waits for a new build.
- The read-back's three failure kinds that were never seen to fail now have
  self-test cases (finding K2). Reaching the reset-crossing row needed a
  change to the parent's session, which left every table of release 1.6
  unchanged.
- ``ahb_hresp``'s old port buffer from synthesis stays on its tie cell with
  its output open, beside the spare ``BUFx2`` that now drives the port.
- B's spare flop is in cluster c01, 12.2 um from the nearest ``hclk``
  register, because the cluster nearest an ``hclk`` register (c25) lies 60
  to 85 um from the AHB port logic and the pin.
- The equivalence checker did not pair the spare flop with the new
  register by itself, so ``equiv-eco`` gives it the spare's name in the
  synthesis hints, from the pairs that ``eco-verify`` proves.
- The port-trace comparison skips ports that are unknown on the patched
  side until the power-up rule is met, since ``ahb_hresp`` is undefined
  before the first ``hclk`` edge. No self-test shows an unknown after that
  point being caught.
- The ERROR bench catches a partial decode by its response alone: its
  addresses with one high bit fold onto ID, so a wrong write there changes
  no register.
- The stage's layer check reads the layers of each touched net's wire, not
  where on the port net the M5 segment lies. The reviewer's reading of the
  DEF found it only at the pin.
- Two of the four record runs of run 037 first failed, on a wrong mode
  file and on a run killed for memory, and were run again (run 037,
  section 1).

3 Release 1.6
=============

3.1 Content
-----------

The changes from release 1.5 are listed below.

=====================  ===========================================================
Item                   Change from release 1.5
=====================  ===========================================================
Function, RTL, tests   None. The lock now holds B's wrapper and memory model as
                       well, unchanged. The clock-relation bench hangs a START
                       beyond the ``hclk`` limit and ends it with each reset
                       (finding J3)
Pins                   Every port placed by the flow in a fixed order at a
                       0.192 um pitch, the same on both levels (specification,
                       section 8.3). The 4:1 block's east ingest pair stands in
                       antenna order (finding R16-2)
B's floorplan          Each ingest macro in its corner, pins to the center, and
                       each pair's bits off its pin edge (finding B15-3, runs
                       033 and 034)
Constraints            Clock-path transition limited to 150 ps in every mode
                       (specification, section 6.4). ``scan_en`` timed by an
                       input delay in ``shift`` (findings R16-3, R16-4, J2)
Flow                   The repair sessions behind the tree time ``scan_en``'s
                       hold as ``shift`` does (run 033)
Views                  ``prach_shift_ss.lib`` and ``prach_shift_ff.lib`` beside
                       the ``func`` models of each layout (finding J4)
Checks                 Pin order in the floorplan check and its swapped-pin
                       self-test (also in CI), the pin tables, the slew at every
                       clock-tree pin at SS and FF in each mode, the clock
                       arrivals of every SDC view within 10 ps of the published
                       ones, and the read-back of both modes by port, each
                       with a self-test (findings R16-1, R16-5, P16-1 to P16-4)
Sign-off               The crossings of mode ``shift`` through the
                       ``test_mode`` bypass are listed (run 034)
Review                 Findings R16-1 to R16-5 of the plan, J1 to J4 of release
                       1.5 as released, and P16-1 to P16-4 of the hand-off
=====================  ===========================================================

Release 1.5 is rebuilt from its release commit: ``git checkout 50b3169``
followed by ``make signoff`` (run 031).

3.2 Verdict
-----------

The release commit is ``1fa5be5``. Run 035 rebuilt it from a clean checkout
with an empty build folder: ``make signoff`` built both layouts from
synthesis to GDS and views, signed them off under the four configurations,
and ran every project check on both layouts at both grades, and ``make
release`` applied the release bars of all four. Both final DEFs equal those
of run 034. The verdicts are listed below.

=====================================  ================================================
Part                                   Verdict
=====================================  ================================================
Sign-off command, ``prach``            SIGNOFF PASS, 29 checks passed, 5 not
                                       applicable (frozen, antenna, rebuilt, levels,
                                       faults)
Sign-off command, ``prach_fast``       SIGNOFF PASS, the same
Sign-off command, ``prach_b``          SIGNOFF PASS, the same
Sign-off command, ``prach_b_fast``     SIGNOFF PASS, the same
Release bars                           SIGNOFF PASS under each of the four
Project checks, the 4:1 block          every one passed
Project checks, derivative B           every one passed
Continuous integration                 passed in 25.0 minutes
=====================================  ================================================

The project checks on each layout are those of release 1.5 (section 4.2)
with the clock-slew measurement, the clock arrivals, the pin table and the
read-back's self-test. The checks that serve both layouts gained the
floorplan check's swapped-pin copy and the self-tests of the clock-slew
measurement and the clock arrivals.

3.3 Figures
-----------

The figures of both layouts are compared with release 1.5's below (runs 029,
030 and 034).

===========================  ===========  ===========  ===========  ===========
Figure                       4:1, 1.5     4:1, 1.6     B, 1.5       B, 1.6
===========================  ===========  ===========  ===========  ===========
Setup at SS, 1105.92 MHz     +190.0 ps    +190.6 ps    +202.4 ps    +202.3 ps
Setup at SS, 1351.68 MHz     +32.9 ps     +26.2 ps     +38.2 ps     +37.9 ps
Hold at FF                   +8.7 ps      +5.7 ps      +7.3 ps      +7.8 ps
Worst clock-tree pin, SS     115.0 ps     81.6 ps      58.2 ps      59.3 ps
Worst clock-tree pin, FF     106.6 ps     73.1 ps      48.4 ps      47.6 ps
``clk`` late arrival, SS     294.5 ps     293.6 ps     303.8 ps     279.4 ps
``clk`` tree buffers         351          316          337          282
Power at TT, 1105.92 MHz     45.51 mW     45.03 mW     44.98 mW     44.43 mW
Power at TT, 1351.68 MHz     52.23 mW     51.65 mW     51.64 mW     50.97 mW
Static drop VDD, 1351.68     1.32%        1.31%        1.39%        1.31%
Routed utilization           54.6%        54.4%        54.4%        54.2%
Placed cells                 46,541       46,027       46,506       46,410
SLVT share, all cells        19.9%        19.4%        21.3%        19.6%
Mutants, all                 26 of 30     26 of 30     26 of 30     26 of 30
Mutants, control             18 of 20     18 of 20     18 of 20     18 of 20
===========================  ===========  ===========  ===========  ===========

Power, drop and SRAM timing remain estimates. The 4:1 block lost 6.7 ps of
setup at 1351.68 MHz, on the ``res_tready`` path into the result FIFO,
which now ends at a register with 5.0 ps more setup time on a leaf 4.3 ps
earlier (run 034, section 2). Hold lost 3.0 ps on the 4:1 block, on the
``scan_en`` path that release 1.6 times for the first time and on the AHB
address inputs, and stays above the flow's 5 ps margin. The clock slew
limit is 150 ps at every corner. The published arrivals moved by at most
5.1 ps on the 4:1 block and by 9 to 24 ps on B, whose ``clk`` pin now
stands below the west ingest macro and whose tree has 55 fewer buffers
(integration notes, section 8.4).

3.4 Open items and weaknesses
-----------------------------

No item of the specification is open at either grade on either layout. The
weaknesses of release 1.5 (section 4.4) still hold, except where they are
restated below.

- Either reset ends a START hung beyond the ``hclk`` limit, as the
  clock-relation bench now shows at both grades. The limit itself stays a
  requirement on the parent.
- B's ingest registers no longer stand behind the ingest macros. The same
  corner move on the 4:1 block cost 1.9 ps at global route and nearly three
  times the crowded edges, and was not kept (run 033).
- The AHB registers still lie where the placer draws them, about 71 um (B)
  and 110 um (4:1) from the west edge, although their pins now stand
  centred west of the west lane store (finding B15-5).
- The bit order along every edge is now fixed, and B's wrapper and model
  are in the lock.
- The 4:1 block's ``clk`` tree has 316 buffers. Its size follows the tree
  builder's look at the data paths, which turned off saved about 0.55 mW
  at the cost of skew, setup and hold cells (run 032, finding J1).
- The worst clock-tree pin of the 4:1 block is the clock input of an
  ingest SRAM gate on the ingest branch's root net, which spans the die
  (81.6 ps at SS against the limit of 150 ps).
- The models' ``func`` setup arcs on ``rst_n`` and ``hresetn`` include the
  clock latency and are no limit, since both pins are asynchronous in
  ``func`` (finding P16-2). The read-back holds those paths to no miss only.
- The read-back's bound of 5 ps finds an arc error on an output only once
  it exceeds that port's pessimism (10 to 14 ps at SS) plus the bound. Its
  cause column is derived from the clock reconvergence credit, and the
  pin-load cause was traced by hand on one port only.
- The placement report of the 4:1 block reads -82.6 ps on an ingest path
  after placement repair ended at +18.1 ps, and the clock tree stage closes
  it. Its cause was not studied (run 033).
- The record runs of run 034 read no lock, and the crossings check of mode
  ``shift`` was rerun alone under ``prach``. Run 035 ran both under all four
  configurations and passed.

4 Release 1.5
=============

4.1 Content
-----------

The release commit is ``50b3169``. Run 031 rebuilt it from a clean
checkout with an empty build folder: ``make signoff`` built both layouts
from synthesis to GDS and views, signed them off under the four
configurations, and ran every project check on both layouts at both grades,
and ``make release`` applied the release bars of all four. The changes from
release 1.4 are listed below.

=====================  ===========================================================
Item                   Change from release 1.4
=====================  ===========================================================
Function               None. Release 1.4's start capture and VERSION
                       0x0001_0202 are now the mainline RTL in ``rtl/``
RTL and tests          ``rtl/`` and ``tb/`` equal release 1.4's patched copies
                       and are locked. The start-capture bench joins the unit
                       benches, with a clock-relation bench (finding H1) and a
                       reset-at-DONE bench (finding H3). The patches, the
                       reconnection list and the configurations
                       ``prach_eco`` and ``prach_fast_eco`` are gone
4:1 block              Rebuilt from the mainline RTL with its own flow (run
                       029). Every spare cell is unused again
Derivative B           New level ``prach_b`` in a 2:1 outline with one
                       ``fakeram_256x128`` for each antenna pair
                       (``rtl_b/prach_ram_256x128.sv``,
                       ``model/macros_b/fakeram_256x128.sv``), seven macros,
                       delivered under the top name ``prach`` (run 030,
                       specification, section 12)
Flow                   One settings file for each level (``flow/levels/``),
                       from which every layout script finds its macros by
                       role. An SRAM clock gate no longer hangs on a clock
                       gate's own output (run 029)
Sign-off               ``prach``, ``prach_fast``, ``prach_b`` and
                       ``prach_b_fast``, each with its locked limits
Checks                 The port traces of the 4:1 RTL and B's RTL over every
                       bench run at both periods, B's wrapper bench, the
                       directed cases at both grades, B's bump sites against
                       the committed list, and every project check on both
                       layouts. The comparisons against releases 1.2 and 1.3
                       and the cone script's verify mode are gone (findings D1
                       and H2)
Views                  ``build/views`` for the 4:1 block and ``build/b/views``
                       for B
Review                 Findings D1 to D5 of the plan, H1 to H4 of release 1.4
                       as released, and B15-1 to B15-6 of B's floorplan,
                       settings and wrapper
=====================  ===========================================================

Release 1.4 is rebuilt from its release commit: ``git checkout c4744eb``
followed by ``make signoff`` (run 028).

4.2 Verdict
-----------

The verdicts of run 031 are listed below.

=====================================  ================================================
Part                                   Verdict
=====================================  ================================================
Sign-off command, ``prach``            SIGNOFF PASS, 29 checks passed, 5 not
                                       applicable (frozen, antenna, rebuilt, levels,
                                       faults)
Sign-off command, ``prach_fast``       SIGNOFF PASS, the same
Sign-off command, ``prach_b``          SIGNOFF PASS, the same
Sign-off command, ``prach_b_fast``     SIGNOFF PASS, the same
Release bars                           SIGNOFF PASS under each of the four
Project checks, the 4:1 block          every one passed
Project checks, derivative B           every one passed
=====================================  ================================================

The project checks on each layout are the power breakdown of both grades,
the reset X check on the RTL and the final netlist, the scan shift through
every chain, the stall and broadcast paths at each grade, the SLVT share,
the floorplan and scan targets on the routed layout, the equivalence of the
final netlist with the RTL, the read-back of the views and the worst paths
at each grade. Once for both layouts run the unit benches, B's wrapper
bench, the directed cases at both grades, the port traces of the 4:1 RTL
and B's RTL with their self-test, and the spare rule's self-test.

4.3 Figures
-----------

The figures of both layouts are compared with release 1.4's below (runs
028, 029 and 030). Run 031 rebuilt both final DEFs byte for byte and gave
the same sign-off figures. Both grades share each layout, so hold, area and the
drop's layout are one for both.

===========================  ==================  ==================  ==================
Figure                       Release 1.4         4:1 block           Derivative B
===========================  ==================  ==================  ==================
Setup at SS, 1105.92 MHz     +178.5 ps           +190.0 ps           +202.4 ps
Setup at SS, 1351.68 MHz     +14.1 ps            +32.9 ps            +38.2 ps
Hold at FF                   +7.8 ps             +8.7 ps             +7.3 ps
Power at TT, 1105.92 MHz     44.81 mW (est.)     45.51 mW (est.)     44.98 mW (est.)
Power at TT, 1351.68 MHz     51.38 mW (est.)     52.23 mW (est.)     51.64 mW (est.)
Static drop VDD, 1105.92     1.24% (est.)        1.14% (est.)        1.17% (est.)
Static drop VDD, 1351.68     1.50% (est.)        1.32% (est.)        1.39% (est.)
Die                          293.76 x 73.44 um   293.76 x 73.44 um   207.36 x 103.68 um
Routed utilization           54.3%               54.6%               54.4%
Macros                       9                   9                   7
Synthesized cells            39,507              39,507              40,514
Placed cells                 46,048              46,541              46,506
SLVT share, all cells        20.7%               19.9%               21.3%
16-root sweep                29,087 cycles       29,087 cycles       29,087 cycles
Mutants, all and control     26 of 30, 18 of 20  26 of 30, 18 of 20  26 of 30, 18 of 20
===========================  ==================  ==================  ==================

No setup or hold figure lost against release 1.4. B keeps 1.4 ps less
hold slack than the 4:1 block, and both stay above the 8 ps uncertainty.
Power rose by 0.70 and 0.86 mW in the 4:1 block, in its clock tree, which
the tree builder gave 351 buffers on the new placement against 239 (run
029, section 5). It stays within the goals of 47.8 and 55.2 mW.

4.4 Open items and weaknesses
-----------------------------

No item of the specification is open at either grade on either layout. The
weaknesses of release 1.4 (section 5.4) still hold, except where they are
restated below, and release 1.5 adds the following.

- The start capture's limit on the ``hclk`` period is one ``clk`` period
  and a flop's window, not three ``clk`` periods as release 1.4 said
  (interface specification, section 9). Beyond it a START in the first
  ``hclk`` cycle after an AHB reset may be accepted and never armed, until
  a core reset ends it with ABORT. That the AHB reset also ends it rests on
  the RTL alone, since no bench simulates it.
- The reconnection list, the patched bench's band of ``reset_cdc`` offsets
  and its race fix left with the patches. The metal-only stage and the cone
  report stay for a later change and ran last in release 1.4.
- The resets at DONE are now covered by a directed unit bench at both
  grades. The locked top-level bench still reaches them with its seed 2
  only.
- In B the ingest's input and write-data registers lie mostly behind the
  ingest macros, and the margin above each macro's outer corner is the most
  crowded place of global routing (46 edges over the adjusted capacity,
  every one with free tracks). Two trials that moved the pins and the AHB
  logic were not kept (run 030).
- The AHB registers lie where the placer puts them, 76 um (B) and 113 um
  (4:1) from the west edge, not at the west end as the plan placed them.
- The bit order of each bus along its edge is the pin placer's, which the
  abstract LEF gives.
- B's wrapper and model are not in the lock yet. The port traces, the
  wrapper bench and the equivalence check hold their function.
- The mutants that survive the sign-off's draw are those of release 1.4 on
  both layouts: four of the whole draw and two of the control draw. The
  locked top-level bench cannot see them, and unit benches now catch five:
  the event bench catches a sender that never releases its request
  (mutant 1), the start-capture bench a ``cfg`` loaded outside the capture
  (12), the SRAM and lane benches a store's read gate held open (21), the
  register bench ``core_busy_before`` stuck at 0 (29) and the lane bench
  the inverted ``partial_last_q`` load (107). Mutant 106 changes only the
  lane sequencer's read address while its store is not read, and the first
  load overwrites it, so no stimulus shows it.
- The 4:1 block's clock tree has 112 more buffers than release 1.3's,
  0.93 mW at 1105.92 MHz, which no goal asks back.
- The constraints set no slew limit on clock paths, so no clock-pin slew
  check of the project's own runs. The sign-off's clocks check reads a
  worst clock slew of 34.5 ps in the 4:1 block and 31.2 ps in B.

5 Release 1.4
=============

5.1 Content
-----------

The release commit is ``c4744eb``. Run 028 rebuilt it from a clean checkout
with an empty build folder: ``make signoff`` built release 1.3's layout,
applied the metal-only change to it, signed both layouts off under the four
configurations, and ran every project check on both layouts at both
grades, and ``make release`` applied the release bars of all four. The
changes from release 1.3 are listed below.

=====================  ===========================================================
Item                   Change from release 1.3
=====================  ===========================================================
Function               An AHB reset alone that reaches a captured START while it
                       waits for its arm drops it, and the arm request is
                       withheld while the AHB reset flag is high. VERSION reads
                       0x0001_0202 (interface specification of release 1.4, section 11)
RTL and tests          ``rtl/`` and ``tb/`` stay as released in the lock. The
                       change is ``eco/rtl.patch`` with ``eco/tb.patch``,
                       ``eco/tests.patch`` and the unit bench of the start
                       capture, applied to copies under ``build/eco/src``
Layout                 Release 1.3's final layout with one rewired pin and
                       eleven spare gates of clusters c26, c27 and c37 joined
                       to the logic (``eco/reconnect.tcl``, specification,
                       section 8.5, of release 1.4). No cell is added, removed, moved or
                       resized, and 24 nets are rerouted on M2 to M4
Sign-off               ``prach_eco`` and ``prach_fast_eco`` with the locked
                       limits of release 1.3 and a frozen table against release
                       1.3's final DEF. ``prach`` and ``prach_fast`` still sign
                       off release 1.3's layout
Checks                 The port traces of release 1.3's RTL and the patched RTL
                       under the patched bench, the start-capture cases on both
                       RTLs, the cone's proof, and the spare rule of the scan,
                       share and floorplan checks with its self-test
Views                  Built from the changed layout (``make views-eco``)
Review                 Findings M1 to M4 of the plan and R14-1 and R14-2 of the
                       change
=====================  ===========================================================

5.2 Verdict
-----------

The verdicts of run 028 are listed below.

=====================================  ================================================
Part                                   Verdict
=====================================  ================================================
Sign-off command, ``prach_eco``        SIGNOFF PASS, 30 checks passed, 4 not applicable
                                       (antenna, rebuilt, levels, faults)
Sign-off command, ``prach_fast_eco``   SIGNOFF PASS, the same
Sign-off command, ``prach``,           SIGNOFF PASS each, 29 checks passed, 5 not
``prach_fast`` (release 1.3)           applicable (frozen, antenna, rebuilt, levels,
                                       faults)
Release bars                           SIGNOFF PASS under each of the four
Project checks, release 1.3's layout   every one passed
Project checks, release 1.4's layout   every one passed
=====================================  ================================================

The project checks on release 1.4's layout are the power breakdown of both
runs, the cone's proof against the patched copy, every unit bench of the
patched copy, the start-capture cases on both RTLs, the port traces of
release 1.3's RTL and the patched RTL with their self-test, the reset X
check, the scan shift, the stall and broadcast paths at each grade, the
SLVT share, the floorplan and scan targets, the spare rule's self-test, the
equivalence of the changed netlist with the patched RTL, the read-back of
the views and the worst paths at each grade.

5.3 Figures
-----------

The figures of release 1.4 are compared with release 1.3's below (runs 026
and 028).

===========================  ======================  =====================  ====================
Figure                       Release 1.3             Release 1.4,           Release 1.4,
                                                     1105.92 MHz            1351.68 MHz
===========================  ======================  =====================  ====================
Setup at SS                  +178.6 ps, +14.2 ps     +178.5 ps, TNS 0       +14.1 ps, TNS 0
Hold at FF                   +7.8 ps                 +7.8 ps, TNS 0         +7.8 ps, TNS 0
Power at TT on the workload  44.81, 51.38 mW (est.)  44.81 mW (est.)        51.38 mW (est.)
Cells added, removed,        \-                      0, 0, 0, 0             the same layout
moved, resized
Nets rerouted                \-                      24, bound 24           the same layout
Spares used                  none                    11 of 440              the same layout
Static drop VDD              1.24%, 1.50% (est.)     1.24% (est.)           1.50% (est.)
16-root sweep                29,087 cycles           29,087 cycles          29,087 cycles
Mutants, all and control     27 of 30, 18 of 20      26 of 30, 18 of 20     26 of 30, 18 of 20
===========================  ======================  =====================  ====================

No timing figure lost more than 0.2 ps. The paths through the spares keep
at least 127 ps of setup slack at 739.8 ps and 52.8 ps of hold slack (run
027).

5.4 Open items and weaknesses
-----------------------------

No item of the specification is open at either grade. The weaknesses of
release 1.3 (section 6.4) still hold, except where they are restated below,
and release 1.4 adds the following.

- Review findings R13-2 and P4 of release 1.3 are closed for spare gates:
  the checks tell a used spare from an unused one by its connections, and a
  metal-only stage exists.
- Review finding G2 is closed, and with it goes the only case that let the
  bench see mutant 12 of the whole draw, which makes the start capture load
  ``cfg`` from the held configuration outside the capture cycle. The held
  configuration changes only when a START is accepted, which now happens
  only while the core is idle with no capture standing, so no port shows
  the mutant, and the whole draw catches 26 of 30.
- The reconnection list was written by hand from the cone report, since no
  tool computes a patch onto spare cells. Its correctness rests on the
  cone's proof (every port and every endpoint reached from the changed
  modules or from a used spare) and on the equivalence checker's proof of
  the whole changed netlist against the patched RTL. The list names nets of
  release 1.3's netlist, so any rebuild of that layout that changes its net
  names needs a new list.
- The stage maps gates only. It refuses a spare flop, because it joins no
  scan chain, so a change that needs a register is not yet possible in the
  metal layers alone.
- The patched bench marks the ``reset_cdc`` trials whose AHB reset may meet
  a capture that waits for its arm by their offset from a measured arm
  time, a band chosen from 40 seeds at both periods, so a trial outside the
  band that still met the changed window would fail the trace comparison.
- The test patch mends a race of the released bench's reset check, which
  failed on the patched RTL once the random sequence shifted onto it: a
  fall of ``rst_n`` in the time step of the falling-edge check is judged at
  the next edge.
- In 40 seeds of ``reset_cdc`` at both periods, 10 of 160 runs failed a
  coverage check of the resets at DONE on both RTLs. The bench uses seed 2,
  which passes, and the locked bench was left as it is.
- The start capture's discard state lets a START in the first cycle after
  the AHB reset be captured only while three ``clk`` periods are shorter
  than one ``hclk`` period (1.29 ns of margin at 904.2 ps). Release 1.3 had
  the same limit on its window discard.

6 Release 1.3
=============

6.1 Content
-----------

The release commit is ``554ca93``. Run 026 rebuilt it from a clean
checkout with an empty build folder: ``make signoff`` built the layout,
signed it off under ``prach`` and ``prach_fast``, and ran every project
check at both grades, and ``make release`` applied the release bars of both
configurations. The final DEF of run 026 equals run 025's byte for byte,
and every figure below comes from run 025 unless another run is named. The
changes from release 1.2 are listed below.

=====================  ===========================================================
Item                   Change from release 1.2
=====================  ===========================================================
Function               None at the ports: the port traces of all twelve bench
                       runs at both periods equal release 1.2's in every
                       cycle, and VERSION reads 0x0001_0102
RTL and tests          Release 1.2's patches applied to ``rtl/``, ``tb/`` and
                       the unit benches, with the register block's unit bench
                       in ``tests/unit/``. Stage-grain enables in the lanes, a
                       clock gate for each result FIFO slot, per-antenna
                       ingest reads, and ingest registers that load only with
                       new data (runs 024 and 025)
Layout                 A new build in the fixed outline, with 44 clusters of
                       spare cells (specification, section 8.4) and SLVT cells
                       swapped to LVT where the 1351.68 MHz grade's slack
                       allows
Sign-off               ``prach.toml`` and ``prach_fast.toml`` with the locked
                       limits of release 1.3, which fix the power workload
                       and bound power, run length and cycle counts.
                       ``prach_fast`` runs the whole bench at 739.8 ps.
                       ``prach_eco`` and ``prach_fast_eco`` leave
Checks                 The port-trace comparison with release 1.2 and its test
                       on a deliberate bug, the power breakdown, and the SLVT
                       share over functional cells beside all cells
Views                  Built from the new layout (``make views``)
Review                 Findings P1 to P7 of the plan and R13-1 to R13-4 of the
                       changes
Runs                   Records 024 to 026
=====================  ===========================================================

Release 1.2 is rebuilt from its release commit ``5b1cbdc``, which builds
release 1.1's layout and the change on it.

6.2 Verdict
-----------

The verdicts of run 026 are listed below. The clean checkout stood in a
folder without the locked limits beside it, so the sign-off command found
no lock to compare and marked the lock check not applicable. The lock check
was then run on the same checkout with the locked limits beside it, and
passed under both configurations.

=====================================  ================================================
Part                                   Verdict
=====================================  ================================================
Sign-off command, ``prach``            SIGNOFF PASS, 28 checks passed, lock read apart
                                       (see below), 5 not applicable (frozen, antenna,
                                       rebuilt, levels, faults)
Sign-off command, ``prach_fast``       SIGNOFF PASS, the same
Release bars                           SIGNOFF PASS under each configuration
Port traces against release 1.2        pass, 24 runs, 4,104,858 edges; the deliberate
                                       bug fails as it should
Power breakdown                        both runs read, classes add to the totals
Reset X check, RTL and netlist         pass, with ``res_tready`` high and low
Scan shift simulation                  pass, 16 chains, no spare flop in a chain
Stall and broadcast paths              pass at each grade
SLVT share                             pass, 20.7% of all cells, 21.1% of functional
                                       cells
Floorplan and scan targets             pass, 54.3% routed
Equivalence, final netlist to RTL      EQUIVALENT
View read-back at SS and FF            pass at each grade
Worst paths, mode ``func``             pass at each grade
=====================================  ================================================

6.3 Figures
-----------

The figures of release 1.3 are compared with release 1.2's below.

===========================  ======================  =====================  ====================
Figure                       Release 1.2             Release 1.3,           Release 1.3,
                                                     1105.92 MHz            1351.68 MHz
===========================  ======================  =====================  ====================
Setup at SS                  +177.6 ps, +13.2 ps     +178.6 ps, TNS 0       +14.2 ps, TNS 0
Hold at FF                   +7.1 ps                 +7.8 ps, TNS 0         +7.8 ps, TNS 0
Power at TT on the workload  50.90, 58.81 mW (est.)  44.81 mW (est.)        51.38 mW (est.)
Workload run length          26,762, 21,943 ns       26,762 ns              21,943 ns
Placed cells                 45,278                  46,048                 the same
Utilization                  53.5%                   54.3%                  54.3%
SLVT share                   29.9%                   20.7%                  20.7%
Static drop VDD              1.35%, 1.61% (est.)     1.24% (est.)           1.50% (est.)
Stall path, slack and slew   +500, +336 ps; 106 ps   +358 ps, 122 ps        +194 ps, 122 ps
Broadcast path, slack, slew  +556, +392 ps; 119 ps   +587 ps, 176 ps        +422 ps, 176 ps
16-root sweep                29,087 cycles           29,087 cycles          29,087 cycles
Coverage, lines, branches    99.4%, 98.8%            99.4%, 99.2%           the same RTL
Mutants, all and control     27 of 30, 18 of 20      27 of 30, 18 of 20     27 of 30, 18 of 20
Testbench period             904.2, 739.8 ps         904.2 ps               739.8 ps
===========================  ======================  =====================  ====================

No timing figure lost more than 5 ps. The stall path lost 142 ps of slack,
because the result FIFO's new slot gates take the push, which the peak
search qualifies with its ``run``, so the peak search's ``stall_q`` reaches
five more gate enables at the south edge. The power by class and each
change's expected and measured saving are given in run 025, section 3.

6.4 Open items and weaknesses
-----------------------------

No item of the specification is open at either grade. The weaknesses of
release 1.2 (section 7.4) still hold, except where they are restated below,
and release 1.3 adds the following.

- Review finding G2 stays open: an AHB reset alone while a captured start
  waits for a stall lets a later START run with the earlier START's
  configuration. The outcome is specified and tested.
- The whole draw of mutants keeps its three survivors of earlier releases
  (a second DONE inside one handshake, a memory read gate's test pin held
  high, and ``core_busy_before`` stuck at 0). The control draw of the new
  RTL has two survivors, both in the lanes. Mutant 106 gives the lane
  sequencer's ``count_q`` another reset value, which the load's end
  overwrites before anything reads it, so it cannot change an output.
  Mutant 107 inverts the enable of ``partial_last_q``. A pass then ends
  only if the held ``last`` flag was 1, which it is after any complete
  pass. It fails the first pass after power-up or after a reset inside a
  load, which the sign-off's two-state draw with random start values did
  not meet. The lane unit bench catches it, since release 1.3 with a reset
  inside the load and a pass after it, but the sign-off counts only the
  top-level bench, which is locked.
- The clock gates tripled (412 to 929), because synthesis gives each
  enable of each module a gate of its own, about 6.6 registers a gate. A
  gate shared by a whole stage would save more of their 1.56 mW.
- The spare cells are known to the scan and share checks by their names
  ``spare_*``. A metal-only change that uses one must rename it, or the
  checks must learn to read its inputs (review finding R13-2). No stage for
  a metal-only change exists yet (review finding P4).
- The ingest's hold cells, 0.52 mW at 1105.92 MHz, sit on its SRAM input
  pins, where the macros ask for hold time, and were left.
- The power and the drop rest on the SRAMs' typical views and the limits'
  fixed macro power, so they are estimates. Activity comes from a zero-delay
  simulation, so glitch power is left out.


7 Release 1.2
=============

7.1 Content
-----------

The release commit is ``5b1cbdc``. Run 023 rebuilt it from a clean checkout
with an empty build folder: ``make signoff`` rebuilt release 1.1's layout
and signed it off under ``prach`` and ``prach_fast``, applied the change and
signed the changed layout off under ``prach_eco`` and ``prach_fast_eco``,
and ran every project check on both layouts. ``make release`` then applied
the release bars of both release 1.2 configurations to the changed layout.
Every figure below comes from run 023 unless another run is named. The
changes from release 1.1 are listed below.

=====================  ===========================================================
Item                   Change from release 1.1
=====================  ===========================================================
Function               DONE and ABORT exclusive after each accepted START, a
                       START refused in the first cycle in which BUSY reads 0,
                       REVISION 1 in VERSION (interface specification,
                       section 11, of release 1.2). Ports, datapath, core domain and cycle
                       counts are unchanged.
RTL and tests          ``eco/rtl.patch``, ``eco/tb.patch`` and
                       ``eco/tests.patch`` on copies of the released files,
                       and a unit bench of the register block in
                       ``eco/tests/``. ``rtl/`` and ``tb/`` stay as released.
Layout                 35 cells added, 22 removed, none moved, 119 nets
                       rerouted on release 1.1's routed database (run 022)
Sign-off               ``prach_eco.toml`` and ``prach_fast_eco.toml`` with the
                       locked limits of each grade, a frozen table against
                       release 1.1's final DEF and goals on the change
Views                  Built from the changed layout (``make views-eco``)
Specification          The 138-root sweep with a detection in every zone at
                       ``N_CS`` = 2 measured at 301,531 cycles (``make
                       full-sweep``), replacing the computed 298,633
Review                 Findings E1 to E5 of the plan, G1 to G5 of the patch
                       and its tests
Runs                   Records 022 and 023
=====================  ===========================================================

At commit ``5b1cbdc``, release 1.1 is rebuilt and signed off by the same
``make signoff``, and ``make release-1.1`` applies its release bars. The
patches, configurations and targets that this section names are those of
that commit, and release 1.3 folded them into ``rtl/`` and ``tb/``.

7.2 Verdict
-----------

The verdicts of run 023 are listed below. ``make signoff`` ran every part on
both layouts.

=====================================  ================================================
Part                                   Verdict
=====================================  ================================================
Sign-off command, ``prach_eco``        SIGNOFF PASS, 30 checks passed, 4 not applicable
                                       (antenna, rebuilt, levels, faults)
Sign-off command, ``prach_fast_eco``   SIGNOFF PASS, 30 checks passed, 4 not applicable
Sign-off of release 1.1                SIGNOFF PASS under ``prach`` and ``prach_fast``
Release bars of release 1.2            SIGNOFF PASS under each configuration
Reset X check, RTL and netlist         pass on both layouts, with the ingest armed on
                                       an idle bus of unknown data
Scan shift simulation                  pass on both layouts, 16 chains
Stall and broadcast paths              pass at each grade on both layouts
SLVT share                             pass, 29.9% of 45,278 cells
Floorplan and scan targets             pass on both layouts
Equivalence, final netlist to RTL      EQUIVALENT on both layouts, the changed one
                                       against the patched RTL
View read-back at SS and FF            pass at each grade on both layouts
Worst paths, mode ``func``             pass at each grade on both layouts
=====================================  ================================================

7.3 Figures
-----------

The figures of release 1.2 are compared with release 1.1's below. Only the
slack and the cells of the change differ, and every other figure of
section 8.3 holds for both.

===========================  =====================  =====================  ====================
Figure                       Release 1.1            Release 1.2,           Release 1.2,
                                                    1105.92 MHz            1351.68 MHz
===========================  =====================  =====================  ====================
Setup at SS                  +177.7 ps, +13.3 ps    +177.6 ps, TNS 0       +13.2 ps, TNS 0
Hold at FF                   +7.1 ps                +7.1 ps, TNS 0         +7.1 ps, TNS 0
Placed cells                 45,265                 45,278                 the same
Utilization                  53.5%                  53.5%                  53.5%
SLVT share                   29.9%                  29.9%                  29.9%
Static drop VDD              1.35%, 1.61% (est.)    1.35% (est.)           1.61% (est.)
Power at TT                  50.9, 58.8 mW (est.)   50.9 mW (est.)         58.8 mW (est.)
Stall path, slack and slew   +499, +335 ps; 106 ps  +500 ps, 106 ps        +336 ps, 106 ps
Broadcast path, slack, slew  +557, +392 ps; 119 ps  +556 ps, 119 ps        +392 ps, 119 ps
16-root sweep                29,087 cycles          29,087 cycles          29,087 cycles
Coverage, lines, branches    98.5%, 97.0%           99.4%, 98.8%           the same RTL
Mutants, all and control     27 of 30, 18 of 20     27 of 30, 18 of 20     27 of 30, 18 of 20
Testbench period             904.2 ps at both       904.2 ps               739.8 ps
===========================  =====================  =====================  ====================

The setup figures lose 0.16 ps at each grade, on ``res_tready``, a port path
that the change does not touch. The new wires run under the ``clk`` trunk on
M6 and move its load by a few tenths of a femtofarad (run 022, section 2).
The AHB input ports lose 116 ps of slack at SS (1,800.2 to 1,684.6 ps in
the read-back), because the worst of them, ``ahb_hwdata[0]``, now reaches
the new flop ``done_seen`` through the START acceptance, four gates deep,
where in release 1.1 it ended at a clock gate's enable. Their budget is
1.8 ns of the 4 ns ``hclk`` period.

7.4 Open items and weaknesses
-----------------------------

No item of the specification is open at either grade. The weaknesses of
release 1.1 (section 8.5) still hold, except where they are restated below,
and release 1.2 adds the following.

- An AHB reset alone while a captured start waits for a stall lets a later
  START run with the earlier START's configuration (review finding G2,
  interface specification, section 10). The core domain stays as released,
  so the outcome is specified and tested but not changed.
- The whole draw of mutants catches 27 of 30. Two survivors are release
  1.0's (a second DONE inside one handshake, a memory read gate's test pin
  held high), and the third is ``core_busy_before`` stuck at 0, which shows
  only when BUSY crosses a cycle ahead of CORE_RESET. The top-level bench
  cannot resolve the two apart, and the register block's unit bench, which
  the sign-off command does not count, catches it. The inverted capture of
  the lanes' configuration, a survivor of release 1.0, is caught. It still
  survived run 022b's draw, whose bench lacked only the case of an AHB
  reset during a stalled arm.
- The control draw keeps the result FIFO's survivor of release 1.1
  (``taken_q`` stuck at 0 in the push). The release 1.2 bench adds a sweep
  with a detection in every zone under random ``res_tready``, and still
  does not catch it: the FIFO held at most one result in every run at both
  periods, because results come at least 5 running cycles apart and the
  stall follows ``res_tready`` within two edges. The control unit bench
  catches it.
- The order-free case of the window in which a core reset loses DONE, a
  request that meets an ``hclk`` edge, is specified but not reached in
  simulation.
- The status rule of every bench run follows a START only through STATUS
  reads, so it cannot judge STARTs written back to back without a read
  between them.
- The frozen table lists the removed gates and added flops by name. A
  change of the patch that moves the plan needs the table and the goals
  written again from the new plan.
- ABORT beside DONE, a weakness of release 1.0 and 1.1 (section 9.5), is
  removed by this release.


8 Release 1.1
=============

8.1 Content
-----------

The release commit is ``3f1a1a0``, and the commits after it change only
documents. Run 021 rebuilt it from a clean checkout with an empty build
folder (``make signoff``), which runs the sign-off command under both
configurations, ``signoff/prach.toml`` (1105.92 MHz) and
``signoff/prach_fast.toml`` (1351.68 MHz), and every project check, and then
applied the release bars of both (``make release``) to the same layout.
Every figure below comes from run 021 unless another run is named. The
items of release 1.0 are delivered again, with the changes listed below.

=====================  ===========================================================
Item                   Change from release 1.0
=====================  ===========================================================
RTL                    The ingest's input register and the result FIFO, so that
                       ``spec_tvalid`` and ``res_tready`` reach a few registers
                       through one gate (run 019). Cycle counts are unchanged.
Constraints            ``prach_fast_func.sdc`` (``clk`` at 739.8 ps) beside
                       ``prach_func.sdc``, both from ``func.tcl``
Flow                   Built for 739.8 ps, timed and repaired as the sign-off
                       command reads the layout (run 018), hold from the data
                       ports repaired on global routes (run 019)
Sign-off               ``prach_fast.toml`` with the locked limits of the faster
                       grade, ``prach_layout.toml`` shared by both
Views                  ``prach_fast_func.sdc``, read back at both grades
Review                 Findings F1 to F4 of the changed units
Runs                   Records 016 to 021
=====================  ===========================================================

Release 1.0's RTL and flow are rebuilt from commit ``33124bc`` (``git
checkout 33124bc``, then ``make signoff``).

8.2 Verdict
-----------

The verdicts of run 021 are listed below. ``make signoff`` ran every part.

=================================  ================================================
Part                               Verdict
=================================  ================================================
Sign-off command, ``prach``        SIGNOFF PASS, 29 checks passed, 5 not applicable
                                   (frozen, antenna, rebuilt, levels, faults)
Sign-off command, ``prach_fast``   SIGNOFF PASS, 29 checks passed, 5 not applicable
Release bars of both               SIGNOFF PASS under each, 29 passed, 5 not
                                   applicable
Reset X check, RTL and netlist     pass, no unknown control output, with
                                   ``res_tready`` high and low
Scan shift simulation              pass, 16 chains
Stall and broadcast paths          pass at each grade
SLVT share                         pass, 29.9%
Floorplan and scan targets         pass on the routed layout
Equivalence, final netlist to RTL  EQUIVALENT, every X taken strictly
View read-back at SS and FF        pass at each grade, 299 ports timed through
                                   the models
Worst paths, mode ``func``         pass at each grade
=================================  ================================================

8.3 Figures
-----------

The targets of the specification are compared with run 021 below, at each
grade. Setup is timed with 27 ps of uncertainty. Figures that rest on the
SRAMs' typical-only views are marked as estimates (est.).

===========================  ====================  =====================  ====================
Target                       Specification         1105.92 MHz            1351.68 MHz
===========================  ====================  =====================  ====================
Core clock, setup at SS      904.2 or 739.8 ps     +177.7 ps, TNS 0       +13.3 ps, TNS 0
Hold at FF                   8 ps uncertainty      +7.1 ps, TNS 0         +7.1 ps, TNS 0
``hclk``                     4.0 ns, asynchronous  met                    met
Modes                        ``func``, ``shift``   both at SS, TT, FF     both at SS, TT, FF
Port budgets, worst margin   by interface          +177.7 ps, res_tready  +13.3 ps, res_tready
Utilization                  54%                   53.5%                  53.5%
Die                          21,573.7 um2          293.76 x 73.44 um      293.76 x 73.44 um
Layers                       M1 to M7 signals      M1 to M7               M1 to M7
SLVT share                   at most 32%           29.9%                  29.9%
Static drop VDD, VSS         2% per rail           1.35%, 0.91% (est.)    1.61%, 1.07% (est.)
Power at TT                  none                  50.9 mW (est.)         58.8 mW (est.)
Stall path, slack and slew   reported              +499 ps, 106 ps        +335 ps, 106 ps
Broadcast path, slack, slew  reported              +557 ps, 119 ps        +392 ps, 119 ps
Correlation time per lane    at most 1,152 cycles  773 cycles, 0.70 us    773 cycles, 0.57 us
16-root sweep                under 40,000 cycles   29,087, 26.3 us        29,087, 21.5 us
Mutants, all and control     85% and 70%           27 of 30, 18 of 20     27 of 30, 18 of 20
Cells                        about 50,000          40,030 synthesized,    the same
                                                   45,265 placed
===========================  ====================  =====================  ====================

The layout carries 2,012 hold cells and 498 other delay cells (5.5% of all
cells), against 4,971 and 1,017 (12.8%) in release 1.0.

8.4 Attempts at the faster grade
--------------------------------

The faster grade was closed in three steps, each recorded in ``runs/``. The
release 1.0 layout missed 739.8 ps by 65.9 ps on 267 endpoints (run 016).
Built for 739.8 ps with the stock flow, it missed by 10.9 ps and left the
outline's band at 55.8% (run 017). Timed and repaired as sign-off reads it,
every path between registers kept 30 ps and only port paths missed, by
9.9 ps, at 53.1% (run 018). The port RTL and hold repair on global routes
closed those with 13.3 ps in hand at 53.5% (run 019). Restructured
multipliers, sums and dividers were written and left out, because no
failing path asked for them (run 019, section 3).

8.5 Open items and weaknesses
-----------------------------

No item of the specification is open at either grade. The weaknesses of
release 1.0 (section 9.5) still hold, except where they are restated below,
and release 1.1 adds the following.

- The whole draw of mutants keeps the three survivors of release 1.0 (27 of
  30 caught, one more proved equivalent). The control draw catches 18 of 20:
  the survivor of release 1.0 and a new one in the result FIFO, whose push
  ignores a take at the edge before (``taken_q`` held at 0 in the push
  index). The control unit bench catches the new one with 1,070 errors, and
  the locked top-level testbench, which this release leaves as it is, does
  not.
- The faster grade holds with 13.3 ps of setup slack at SS, on
  ``res_tready``, and hold with 7.1 ps at FF on a scan link. Both are
  smaller margins than release 1.0 had at 904.2 ps (98.5 ps and 10.1 ps).
- The SLVT share is 29.9% against the cap of 32%, so little of any further
  speed can come from the threshold voltage.
- The spectrum inputs still carry hold buffers that the routed tree does not
  need (seven on ``spec_tdata[69]``, 56 ps of hold slack at FF), because the
  global-route estimate of the ingest's clock lies some 50 ps from the
  routed one (run 019).
- The locked top-level testbench fails its ``pause`` run's coverage check
  when run at 739.8 ps. The sign-off command runs it at the design
  description's 904.2 ps under both configurations, and only the power
  workload at 739.8 ps (review table, F4).
- The ingest's input register loads the bus whenever ready is high, X
  included, and no netlist four-state run arms the ingest (review table,
  F2).
- The specification's 138-root figure for ``N_CS`` = 2 (298,633 cycles,
  section 4) assumes 5 cycles a detection. With zones of two bins a
  detection can also wait for the divide before it, which a trial of the
  peak search's unit bench put at 21 cycles more a root (about 301,500
  cycles, still within one slot). The rule has not been corrected.
- The worst-path script, the stall and broadcast check and the read-back
  run at each grade. The scan shift simulation, the reset X check, the SLVT
  count, the floorplan check and the equivalence proof run once, because
  both grades share the layout and the netlist.

9 Release 1.0
=============

9.1 Content
-----------

Release 1.0 is the ``prach`` hard macro on ASAP7: the PRACH preamble
correlator and peak search of the conformance tester's analyzer, with two
correlation lanes, seven SRAMs in nine macros and a 1105.92 MHz core clock,
in a die of 293.76 x 73.44 um. The release commit is ``33124bc``, and the commits after it change only
documents. Run 015
rebuilt it from a clean checkout with an empty build folder (``make
signoff``) and then applied the release bars (``make release``) to the same
layout. Every figure below comes from run 015 unless another run is named.

The release holds the items listed below. The views are not kept in the
repository. ``make views`` builds them from the release commit.

=====================  ===========================================================
Item                   Content
=====================  ===========================================================
Specification          Murchison-PRACH specification, with floorplan and clocking
Interface              Murchison-PRACH interface specification (ports, registers,
                       resets, concurrent requests)
Integration notes      Murchison-PRACH integration notes, with the hand-off views
                       in section 7
Review                 Murchison-PRACH design review (findings R1 to R11, S1 to
                       S6, C1 to C4)
RTL                    ``rtl/``, 27 modules, ``LANES`` = 2
Reference model        ``model/prach_model_pkg.sv``, bit-exact
Testbench              ``tb/``, 12 runs; unit benches, reset X check and scan
                       shift bench in ``tests/``
Constraints            ``constraints/``, modes ``func`` and ``shift``
Flow                   ``flow/``: floorplan, grid, pins, scan, placement, clock
                       tree, routing, ECO, views and read-back
Sign-off               ``signoff/``, the sign-off command's configuration and the
                       specification's limits
Runs                   ``runs/``, run table and records 001 to 015
=====================  ===========================================================

9.2 Verdict
-----------

The verdicts of run 015 are listed below. ``make signoff`` ran every part,
and each passed.

=================================  ==================================================
Part                               Verdict
=================================  ==================================================
Sign-off command, whole run        SIGNOFF PASS, 29 checks passed, 5 not applicable
                                   (frozen, antenna, rebuilt, levels, faults)
Release bars (``make release``)    SIGNOFF PASS with the release bars, 29 passed,
                                   5 not applicable
Reset X check, RTL and netlist     pass, no unknown control output, with
                                   ``res_tready`` high and low
Scan shift simulation              pass, 16 chains
Stall and broadcast paths          pass
SLVT share                         pass, 29.6%
Floorplan and scan targets         pass, 73 checks on the routed layout
Equivalence, final netlist to RTL  EQUIVALENT, every X taken strictly
View read-back at SS and FF        pass, 299 ports timed through the models
Worst paths, mode ``func``         pass
=================================  ==================================================

Run 015 gave the same final DEF, byte for byte, as the closure run 014, and
the same figures.

9.3 Figures
-----------

The targets of the specification are compared with run 015 below. Figures
that rest on the SRAMs' typical-only views are marked as estimates.

=====================================  ==========================  ============================
Target                                 Specification               Run 015
=====================================  ==========================  ============================
Core clock, setup at SS                904.2 ps, 27 ps             +98.5 ps, TNS 0
                                       uncertainty
Hold at FF                             8 ps uncertainty            +10.1 ps, TNS 0
``hclk``                               4.0 ns, asynchronous        met, every crossing listed
Modes                                  ``func``, ``shift``         both timed at SS, TT, FF
                                       at 100 MHz
Scan                                   16 chains                   15 of 433 or 434 flops on
                                                                   ``clk``, 213 on ``hclk``
Port budgets                           by interface                worst margin +98.5 ps
                                                                   (``spec_tdata``)
Utilization                            54%                         54.0%
Die                                    21,573.7 to 21,573.8 um2    293.76 x 73.44 um
Layers                                 M1 to M7 signals            routed nets on M1 to M7
SLVT share                             at most 32%                 29.6% of 46,676 cells
Static drop (estimate)                 2% per rail                 VDD 1.26%, VSS 0.93%
Power at TT (estimate)                 none                        50.5 mW, SRAMs 30.9 mW
Stall path                             reported                    +362 ps, 142 ps slew
Broadcast path                         reported                    +489 ps, 195 ps slew
Correlation time per lane              at most 1,152 cycles        773 cycles
16-root sweep                          under 40,000 cycles         29,087 cycles
Mutants, all and control               85% and 70%                 27 of 30, 19 of 20
Cells                                  about 50,000 (estimate)     36,819 synthesized,
                                                                   46,676 placed
=====================================  ==========================  ============================

9.4 Views
---------

The hand-off views are built by ``make views`` into ``build/views``. Their
content, their corners and what each leaves out are given in the
integration notes, section 7.1, and what the parent must provide in
section 7.3. The views are the items below.

=====================  ===================================================
File                   View
=====================  ===================================================
``prach.gds``          Layout, the SRAMs as empty cells
``prach.lef``          Abstract
``prach_ss.lib``       Timing model at SS, mode ``func``
``prach_ff.lib``       Timing model at FF, mode ``func``
``prach_logic.v``      Netlist without physical-only cells
``prach_physical.v``   Netlist with every cell and its supply connections
``prach_ss.spef``      Parasitics at SS
``prach_ff.spef``      Parasitics at FF
``prach_func.sdc``     Constraints of mode ``func``
``prach_shift.sdc``    Constraints of mode ``shift``
=====================  ===================================================

The models were read back under a small parent at SS and at FF in run
015. Inputs agree with the block's own timing within 2.4 ps, and outputs read
6 to 26 ps worse through the models, which cannot credit the clock path
shared inside the block (integration notes, section 7.2).

9.5 Open items and weaknesses
-----------------------------

No item of the specification is open. The weaknesses below are known and
stay as they are in this release.

- Three mutants survive (27 of 30 caught, bar 26): a second DONE inside one
  handshake, an inverted capture of the lanes' configuration, and a memory
  read gate's test pin held high. No legal stimulus shows them at a port or
  a register (run 014, section 3). One control mutant survives, a reset
  value that the count overwrites before use.
- The SRAMs are the PDK's placeholder memories with typical-only views.
  Power, static drop, SRAM path timing and the models' minimum period are
  estimates, and the SRAMs are empty cells in the GDS.
- The kit has no LVS deck. The sign-off command traced the GDS's metal and
  vias to the cells' pins and extracted no device. Its DRC deck ran on 48
  of the die's 240 windows, and it does not judge 33,993 markers in 13
  rules that stock blocks break as well.
- The sign-off command's own equivalence check of the final netlist rests
  on random simulation for 1,465 of 21,322 compare points. The project's
  proof of the placed and final netlists against the RTL is complete.
- The timing models leave out mode ``shift``, the path exceptions given
  with ``-to`` or ``-through`` (the crossing bounds, which reach no port)
  and the 5% derate on delay arcs, which the parent must apply.
- After power-up, ``ahb_hready`` must be high at one ``hclk`` edge while
  ``hresetn`` is low (interface specification, section 5). A bus on which
  the block is the only slave must not feed ``ahb_hreadyout`` back as
  ``ahb_hready`` during reset.
- ABORT can be set together with DONE when a core reset comes in the few
  ``hclk`` cycles between DONE and the fall of BUSY (interface
  specification, section 6.3). The bench checks ABORT only where the reads
  of STATUS decide it.
- The designed ``clk`` trunk of run 012 measured worse than the tree
  builder's and is not used.
- The worst-path script times mode ``func`` only. In mode ``shift`` its
  timer passes no rising edge through a clock gate whose test enable is
  held, and the sign-off command's figures stand.
- The stage keys leave out the platform files and the make recipes. After
  a change to either, the stage's key file must be deleted.
- The design holds about 20% fewer cells than the plan's estimate, and was
  neither padded nor cut.

10 Next steps
=============

The next work would rerun the sign-off with the production SRAMs' views at
every corner and replace every estimate above. It would time four instances
flat with their parasitics in the analyzer's channel, and run a DRC deck
over every window of the die.
