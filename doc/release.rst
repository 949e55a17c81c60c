.. =============================================================================
.. release.rst : release 1.0 of the prach hard macro
.. =============================================================================

==============================
Murchison-PRACH release 1.0
==============================

1 Release
=========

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

2 Verdict
=========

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

3 Figures
=========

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

4 Views
=======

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

5 Open items and weaknesses
===========================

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

6 Next steps
============

The next work would rerun the sign-off with the production SRAMs' views at
every corner and replace every estimate above. It would add a timing model
of mode ``shift`` for the parent's test timing, time four instances flat
with their parasitics in the analyzer's channel, and run a DRC deck over
every window of the die.
