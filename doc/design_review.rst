.. =============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. =============================================================================

=============================
Murchison-PRACH design review
=============================

1 Findings
==========

Before design work the architecture plan, whose settled form is the
Murchison-PRACH specification, was reviewed against the Murchison-PRACH
requirements in independent reviews. They worked concrete cases through it
and recomputed its budgets, and findings R1 to R11 come from them. A second
review of the settled control and interface rules gave cases S1 to S6, and a
review of the first routed design and its flow gave C1 to C4. The ingest and
the result FIFO, changed for the 1351.68 MHz grade, were reviewed again
against the specifications by a reviewer who had no part in the change, and
F1 to F4 come from that review. It found no fault at the ports. Each
fault is listed below with its failing case, its severity, the fix or the
reason for none, and the test or run that covers it. The status stays open
until that test or run has passed. Bench runs were read from the sign-off
command's bench check on the RTL, and layout runs from the records in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 18 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - ``N_CS`` = 13, shift 3, delay 0. The peak lies at lag 100 (bin
       184.17), so bin 184 falls in zone 4 and shift 4 is reported, while
       zone 3's maximum sits beside a larger bin and fits to -65 bins. At
       shift 0 and delay 0 the last bin of zone 1 is reported as shift 1.
     - serious
     - A zone starts at the floor of its first lag's bin and is half-open.
       It detects only at a local maximum over its cyclic neighbours. The
       offset is clamped to 8/16 either way, and a negative timing advance
       is reported as 0.
     - bench run zones
     - met
   * - R2
     - ``N_CS`` = 0 is legal, but the zone was lag 0 alone and the zone
       count ``floor(139 / N_CS)`` divided by zero. A preamble at delay 20
       was missed.
     - serious
     - ``N_CS`` = 0 is one zone of all 256 bins.
     - bench run zones
     - met
   * - R3
     - Shift 3, delay 5 samples. The timing advance came out as 145 in 1/16
       bin, where 80 in 1/16 sample is required.
     - serious
     - The advance is ``floor((16 b + offset) 139 / 256) - 16 s_v`` in
       1/16 sample, 12 bits.
     - bench runs zones and random
     - met
   * - R4
     - Pause set during accumulation with ``res_tready`` high.
       ``spec_tready`` followed only ``res_tready``, so beats were accepted
       at held edges and lost, and the occasion was dropped at its last
       beat.
     - serious
     - ``spec_tready`` is reloaded from the combined stall term of
       ``res_tready`` and the synchronized pause.
     - bench run pause
     - met
   * - R5
     - The unit estimates gave 38,000 cells at two lanes and 49,000 at three,
       so a rule of the count nearest 50,000 chose three lanes. Three lanes
       still need two passes and leave two lanes idle. One lane needs 49,728
       cycles for 16 roots.
     - serious
     - ``LANES`` = 2, fixed by throughput. The first synthesis counts 1, 2
       and 3 lanes, and a count far from plan corrects the planned size.
     - first synthesis run record
     - met
   * - R6
     - ``rst_n`` asserted while ``res_tready`` is low. The stall kept every
       clock gate off, so the synchronous resets saw no edge, the old sweep
       resumed after release and ``spec_tready`` was unknown.
     - serious
     - In reset the clock gates are forced on, the SRAM enables off and the
       stall registers reset to run. The minimum reset length counts these
       stages.
     - bench run resets, four-state reset simulation
     - met
   * - R7
     - An AHB write arriving in the cycle after ``hresetn`` release completed
       with OKAY while the synchronizer still held the address phase in
       reset, and was lost. ``rst_n`` falling between edges left
       ``spec_tready`` high at the next edge, so a beat was accepted during
       reset.
     - serious
     - ``spec_tready`` and ``res_tvalid`` are gated by the asynchronously
       asserted core reset. An AHB transfer before release is held with
       ``ahb_hreadyout`` low and completed after release.
     - bench runs resets and reset_cdc
     - met
   * - R8
     - The 256x128 macro is 84 um tall against a core of about 68 um. Turned
       by 90 degrees, its M4 pins lie inside its own M4 obstruction on a
       horizontal edge. Upright it needs a 336 x 84 um core, 35%
       utilization.
     - serious
     - Each 256x128 memory is two upright 256x64 macros behind one wrapper.
       Seven SRAMs use nine macros.
     - first full route
     - met
   * - R9
     - 73.5 mW over 272 x 68 um is 4 W/mm2. Scaled from a recorded ASAP7 case,
       the static drop is 6.7% with one source point a bump, and 3.2% with
       the sources spread over the pad area.
     - serious
     - Sources spread over the straps under each pad, an M7 to M9 mesh sized
       by analysis at placement, SRAM clocks gated when idle, and the logic
       power estimate revised to 20 to 60 mW.
     - placement trial, sign-off ir
     - met, 1.26% on VDD and 0.93% on VSS in run 015
   * - R10
     - A 12-repetition occasion in every 0.5 ms slot ends accumulation at
       415 us, and the 194 us sweep holds the buffer until 609 us, so the
       next occasion waits about 60 us upstream.
     - serious
     - No change to the buffer, since the memories hold one occasion. The
       interface specification, section 3.2, states that spectrum beats
       wait upstream until the START that follows DONE, and the
       specification, section 4, estimates the sweep time.
     - bench run occasions
     - met
   * - R11
     - SRAM read data leaves 240 ps after the clock with its 10% derate,
       which leaves about 570 ps of logic where 700 ps were planned.
     - minor
     - 650 ps of logic between flops and 550 ps at SRAM pins. Read data is
       registered at the macro, and the ingest's read-add-write takes two
       cycles.
     - placement trial
     - met
   * - S1
     - A strong preamble near zero delay hides a weaker one in the adjacent
       zone, because the flank of the strong peak is that zone's largest
       bin.
     - serious
     - The zone maximum is taken over local maxima only.
     - bench run zones
     - met
   * - S2
     - The block hangs if the result receiver waits for ``res_tvalid``
       before raising ``res_tready``.
     - serious
     - No design change, because the stall from ``res_tready`` is required.
       The interface specification, section 4.3, requires the receiver to
       assert ``res_tready`` independently.
     - bench run backpressure, which drives ``res_tready`` independently
     - met
   * - S3
     - A bad symbol or a core reset misaligns every later occasion.
     - serious
     - ``spec_tuser`` marks the first beat of an occasion. After reset or an
       error, beats are discarded until the next mark, and a mark at an
       unexpected beat is flagged.
     - bench run framing
     - met
   * - S4
     - An AHB reset during a start launches a sweep with a torn
       configuration.
     - serious
     - The core waits 4 cycles after the capture and discards it if the
       synchronized AHB in-reset flag appears.
     - bench run reset_cdc
     - met
   * - S5
     - The next occasion is accumulated with the previous repetition count.
     - serious
     - START arms one occasion, ``spec_tready`` stays low until then, and
       that START's configuration serves both the accumulation and the
       sweep.
     - bench run occasions
     - met
   * - S6
     - The done interrupt can come before the last result beat has been
       accepted.
     - serious
     - DONE means that the search has finished and the last beat has been
       accepted.
     - bench run occasions
     - met
   * - C1
     - A multi-slave AHB bus drives ``ahb_hready`` from the slave that owns
       the current data phase. An address phase to this block while its AHB
       reset synchronizer is asserted then completes on the bus, the block
       clears it, and the data phase ends when ``ahb_hreadyout`` rises with
       no access made. A write is lost and a read returns 0.
     - serious
     - The address-phase registers have no reset and load at every edge
       with ``ahb_hready`` high, also in reset. ``ahb_hreadyout`` is low only
       in the data phase of a transfer to the block while its AHB reset is
       asserted, and the access is made at the first edge after release.
     - bench run ahb_reset, control unit bench, reset X check
     - met
   * - C2
     - The equivalence proof took every X of the RTL as any value, because
       the reference generator reads its 139-entry tables with an 8-bit
       index. The relaxation applies to the whole design and can hide a real
       difference elsewhere.
     - moderate
     - The tables hold 256 entries, zero past index 138, and the proof
       takes every X strictly.
     - equivalence of the placed and the final netlist (run 014)
     - met
   * - C3
     - The ``clk`` trunk was the tree builder's own, from the west pin
       towards the sinks' centre, in a block whose halves mirror about a
       centre column. No designed trunk had been tried.
     - minor
     - A trunk from the west pin to the center column and one tap in each
       half was built and measured. It gained 12 ps of setup slack but added
       76 ps of insertion delay and 1,393 hold cells, so the builder's trunk
       is kept and the designed one stays behind a setting that is off.
     - run 012
     - kept, with figures
   * - C4
     - The build was keyed on file dates. A checkout laid anew rebuilt every
       stage, and a restored build folder newer than a changed source could
       go stale.
     - moderate
     - Each stage depends on a key file that holds a digest of its inputs'
       content, its program's version and the key of the stage before it.
     - rebuild cases of run 014
     - met
   * - F1
     - After a beat is taken, ``res_tdata`` shows slot 1 while ``res_tvalid``
       is low, which can be an old result or unknown after power-up (8
       cycles in the reviewer's run, against none before the change).
     - minor
     - None needed. AXI4-Stream leaves data free while valid is low, and
       data is never unknown while valid is high.
     - formal comparison with the previous FIFO (abc pdr, unbounded), the
       testbench's unknown-while-valid check
     - met
   * - F2
     - The ingest's input register loads in every cycle with ready high,
       also when ``spec_tvalid`` is low, so it takes whatever the bus holds,
       X included. At the ports nothing changes (946 armed cycles with an
       unknown ``beat_user``, no difference in outputs), but the netlist
       four-state check never arms the ingest, so the pessimism of X through
       gates is not exercised. The 130 registers also toggle every second
       cycle while an occasion is armed and the bus is idle.
     - minor
     - Kept, because the load enable must not come from ``spec_tvalid``
       (run 019). The power of an idle armed ingest is not in the workload
       figure. The reset X check now arms the block with unknown data on an
       idle bus and fails unless STATUS shows the ingest armed.
     - ingest side-by-side comparison with X on the bus (review); reset X
       check on the RTL and final netlists of both layouts
     - met
   * - F3
     - The interface specification spoke of an output register that drives
       ``res_tdata``, which now comes from a slot through a multiplexer.
     - minor
     - Worded as behaviour at the ports (interface specification,
       section 4.2).
     - formal comparison with the previous FIFO
     - met
   * - F4
     - The locked top-level testbench run with ``+period_ns=0.7398`` fails
       the coverage check of its ``pause`` run ("0 holds began on the edge
       that issues DONE"), on the previous RTL as well. The bench's stimulus
       is timed for the 904.2 ps period.
     - minor
     - None in the design. Release 1.1 keeps its locked bench at 0.9042 ns
       under both configurations. The release 1.2 bench times the ``pause``
       run's stimulus from the period, and ``prach_fast_eco`` runs the whole
       bench at 0.7398 ns (E4).
     - bench under both configurations of release 1.2 (``make function``)
     - open for release 1.1, met for release 1.2

2 Release 1.2 change
====================

Release 1.2 changes the status rules of the AHB register block as an
engineering change on release 1.1's routed layout (Murchison-PRACH release
notes, release 1.2). Before the change, its plan was reviewed by a reviewer who was
given the requirements, the plan, the released interface specification and
the register RTL, and who worked the change through by hand. E1 to E5 come
from that review. After the RTL and test patches were written, a second
reviewer who had no part in them reviewed both against the specification,
and G1 onwards come from that review. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 18 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - E1
     - Sweep 1 ends in ABORT and software starts again without clearing it.
       Sweep 2 completes, and STATUS reads DONE and ABORT together, which
       the programming sequence takes as a lost occasion. A stale DONE
       beside a later ABORT is read the same way.
     - serious
     - An accepted START clears DONE and ABORT, so both describe the latest
       accepted START. The rule is stated on the bits: after an accepted
       START exactly one of them is set before the next START is accepted.
     - bench run ``resets`` (sweeps started with DONE or ABORT left set),
       the status rule followed in every bench run
     - met
   * - E2
     - BUSY and CORE_RESET cross in separate synchronizer flops and resolve
       one ``hclk`` cycle apart. In the cycle in which BUSY reads 0 and
       CORE_RESET still 0, a START is accepted. The reset then sets one
       ABORT, and the lost sweep has no event of its own. The top-level
       bench cannot produce this, because both resolve together in a
       zero-delay simulation.
     - serious
     - A START is refused in the first cycle in which BUSY reads 0. A START
       written after a read of BUSY 0 lies beyond that cycle and is
       accepted.
     - unit bench of the register block (BUSY and CORE_RESET one cycle
       apart in either order, START in each cycle around them)
     - met
   * - E3
     - A core reset after the core has issued DONE but before the request is
       sampled in ``hclk`` loses the DONE, so ABORT is set alone for a sweep
       whose beats were all accepted.
     - minor
     - The interface specification (section 6.3) gives the window in
       ``clk`` and ``hclk`` edges and its outcome: ABORT alone, the figures
       of the sweep before, the results of that TAG incomplete.
     - bench run ``reset_cdc`` (a core reset after each ``clk`` edge from
       three before the last beat to eleven after it, at both periods)
     - met
   * - E4
     - The bench runs at 904.2 ps under both grades, so the crossings are
       never simulated at the fast grade's ratio of 5.4 ``clk`` cycles an
       ``hclk`` cycle.
     - serious
     - The release 1.2 bench times the ``pause`` run from the period, and
       ``prach_fast_eco`` runs the whole bench at 739.8 ps. The sign-off
       must end PASS, so no test of the rule stands as pending. From
       release 1.3, whose bench is release 1.2's, ``prach_fast`` runs it at
       739.8 ps (P2).
     - bench under ``prach_fast_eco`` (release 1.2) and under
       ``prach_fast`` (release 1.3, runs 025 and 026)
     - met
   * - E5
     - A ``test_mode`` reset may span two edges of its clock, shorter than
       the 4 ``hclk`` edges that the handshake needs, so a start can be both
       aborted and armed.
     - minor
     - The rule is stated for ``func`` mode, and ``test_mode`` resets stay
       as specified (interface specification, section 9).
     - the specification's statement; no test, since sweeps are not run in
       ``test_mode``
     - not claimed
   * - G1
     - A START is accepted, and the core's acknowledge and BUSY rise on one
       ``clk`` edge. The acknowledge's flop resolves 1 at an ``hclk`` edge
       and BUSY's resolves 0. A core reset then clears both before the next
       edge. The acknowledge ends the flight, BUSY is never seen, and
       CORE_RESET rises with no start in flight and no sweep running, so
       neither DONE nor ABORT follows the START.
     - moderate
     - An accepted START counts for ABORT until BUSY has read 1 for it
       (flop ``busy_awaited`` in the patch, interface specification,
       section 6.3).
     - unit bench of the register block, case of an acknowledge without
       BUSY (4 errors on the patch before the fix)
     - met
   * - G2
     - ``res_tready`` is low while idle. START A is captured by the core,
       passes its 4-cycle window and waits for the stall to end before its
       arm. An AHB reset follows, BUSY reads 0 after release, and START B
       is accepted. When the stall ends the core arms A's configuration,
       and its acknowledge ends B's flight, so B's configuration is never
       used. Release 1.1 behaves the same.
     - moderate
     - None in release 1.2, because the core domain stayed as released.
       Release 1.4 drops a capture that the AHB reset reaches while it
       waits for its arm, and withholds the arm request while the AHB reset
       flag is high (section 4, interface specification, section 6.2).
     - the patched bench run ``ahb_reset`` (B's configuration and TAG, no
       arm of A's) and the unit bench of the start capture under
       ``prach_eco`` and ``prach_fast_eco`` (run 028)
     - met in release 1.4
   * - G3
     - The tests passed two wrong register blocks: one in which a START
       refused with CFG_ERR clears DONE and ABORT, and one in which a START
       refused with START_ERR clears the sweep's own DONE, so that a later
       core reset sets ABORT beside DONE.
     - moderate
     - Cases added to the unit bench of the register block.
     - unit bench, cases of a START refused with CFG_ERR while DONE or
       ABORT is set (16 errors on the first wrong block) and of a refused
       START followed by a core reset (5 errors on the second)
     - met
   * - G4
     - Section 6.2 said that a START written after a read of BUSY 0 is
       accepted, while section 10 refuses it when CORE_RESET has risen in
       the meantime or a start is in flight.
     - minor
     - Reworded: the fall of BUSY alone does not refuse it.
     - unit bench, START in each cycle around BUSY and CORE_RESET
     - met
   * - G5
     - The table of the window in which a core reset loses DONE counted
       from the first ``hclk`` edge after ``clk`` edge ``A + 2``. Where that
       edge meets the request in its setup window, the request may be
       captured one edge later, and a reset between the two loses it.
     - minor
     - The table counts from the ``hclk`` edge that first captures the
       request, and the case between two such edges is order free.
     - bench run ``reset_cdc`` (a reset after each ``clk`` edge across the
       window, outcomes as the table gives); the order-free edge itself is
       not reached in simulation
     - met

3 Release 1.3 power recovery
============================

Release 1.3 is a new build whose job is power, with release 1.2's behaviour
at the ports. Before the work its plan was reviewed by a reviewer who was
given the requirements, the plan and release 1.2's measured figures, and
who worked it through by hand. P1 to P7 come from that review, and P3 was
checked and found not to be a fault. After the RTL, the constraints and the
flow were changed, a second reviewer who had no part in them reviewed the
changes against the specification, and R13-1 onwards come from that
review. It found no fault in the RTL: the port traces of release 1.2 and
release 1.3 were equal in 120 random runs at both periods, in runs with
other seeds, in builds with one and three lanes, with a core reset at each
of 3,800 cycle offsets and with ``res_tready`` low at each of 1,900. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The power figure is the energy of the whole workload over its
       length, so changes that save 3% of the energy and lengthen the run
       by 3.5% read 47.7 and 55.1 mW and meet a 6% goal with half the
       saving.
     - serious
     - Goals on ``workload_ns`` at release 1.2's run length (26,770 and
       21,950 ns), so that the power goal is an energy goal.
     - sign-off under ``prach`` and ``prach_fast``: 26,761.7 and
       21,942.9 ns (runs 025 and 026)
     - met
   * - P2
     - The status rule of release 1.2 is simulated at 739.8 ps only under
       ``prach_fast_eco``, which leaves main, so release 1.3 could pass
       with the rule never simulated at the fast grade's clock ratio on a
       build whose enables have changed.
     - serious
     - ``prach_fast`` runs the whole bench at 739.8 ps (``design_fast.json``),
       and the line of E4 names it.
     - bench under ``prach_fast`` (``make test``, runs 025 and 026)
     - met
   * - P3
     - The sweep window would end on ``hclk``, so the fast grade would count
       about three cycles more against one goal.
     - not a fault
     - None. PERF_SWEEP counts ``clk`` cycles and reads 29,087 at both
       periods.
     - ``bench_sweep_cycles`` under both configurations
     - checked
   * - P4
     - The kept engineering-change stage places new cells, removes
       unloaded gates and joins added flops to an ``hclk`` chain, each of
       which breaks a frozen check of the base layers, so it cannot make a
       change in the metal layers alone.
     - moderate
     - The kept stage is for changes that may add cells. A metal-only
       change gets a stage of its own, which maps its cone onto the spare
       cells, leaves unloaded gates in place and joins each flop to a chain
       of its own clock.
     - the metal-only stage of release 1.4 (runs 027 and 028), which uses
       spare gates alone and refuses a spare flop, since it joins no chain
     - met for gates
   * - P5
     - Spare cells placed and fixed before the clock tree, flops included,
       stop the tree builder, which refuses a ``dont_touch`` register.
     - moderate
     - Spares are created after global placement. Gates and tie cells are
       set ``dont_touch`` then, and the flops after the tree is built.
     - run 025 (the tree built with 484 spare cells, none of them a sink)
     - met
   * - P6
     - 58.81 x 0.94 = 55.28 mW, so a bound of 55.3 mW accepted a saving of
       5.95%.
     - minor
     - 55.2 mW in the limits.
     - the locked limits
     - met
   * - P7
     - About 1,000 LVT spare cells dilute the SLVT share from 29.9% to
       29.3% of all cells, which admits some 320 more functional SLVT
       cells under the cap.
     - minor
     - The share is reported over the functional cells beside all cells,
       and both must meet 32%.
     - ``vt-share`` on the final layout: 20.7% of all cells, 21.1% of
       functional cells (run 025); seen to fail on a layout at 31.5% and
       32.1%
     - met
   * - R13-1
     - The threshold recovery guarded setup alone. It did not compare hold
       or count electrical violations after the swaps, and 541 of its
       4,479 swaps are registers, chosen by the slack at their outputs
       although the swap also moves their hold requirement. With the swaps
       undone, 774 endpoints within 40 ps of hold gain up to 2.6 ps at FF.
       Nothing failed, and the comment that the swaps could not cost WNS
       was wrong where the WNS is above 10 ps.
     - minor
     - Swaps on paths below the hold floor (the hold margin, or the WNS
       before the swaps where that is lower) are undone as well, a rise in
       electrical violations undoes every swap, and the comment names both
       floors.
     - the final stage's log of run 026 (hold WNS and violations after the
       swaps); the same swaps as run 025, whose guards were not reached
     - met
   * - R13-2
     - The scan, floorplan and share checks know a spare cell by its name
       ``spare_*``. The metal-only stage of P4 joins a used spare flop to a
       chain, and both scan checks would then fail, while the share would
       leave used spare gates out of the functional cells.
     - minor
     - None in release 1.3, which uses no spare. In release 1.4 the checks
       count a spare as unused only while every input sits on a tie net and
       its output drives nothing, as used once no input is tied and its
       output drives a load, and fail on any other state.
     - ``spare-checks-selftest`` (five copies of the layout, each check
       fails where a spare is misused) and the three checks on release
       1.4's layout, 11 used and 429 unused (run 028)
     - met
   * - R13-3
     - The integration notes gave release 1.1's chain lengths (433 or 434
       flops, 213 on ``hclk``), while release 1.3's chains hold 434 or 435
       and 215.
     - minor
     - Figures taken from run 025.
     - ``scan-chains`` on the final netlist (run 025)
     - met
   * - R13-4
     - A comment line of the power breakdown script was repeated.
     - minor
     - Removed.
     - none needed
     - met

4 Release 1.4 metal-only change
===============================

Release 1.4 changes the start capture and VERSION in the metal layers alone,
on release 1.3's spare cells (Murchison-PRACH release notes, release 1.4). Before
the work its plan was reviewed by a reviewer who was given the requirements,
the plan and release 1.3 as released, and who worked cases through it by
reading. No serious fault was found, and M1 to M4 come from that review. It
did not check the timing of the changed paths, the distances to the
clusters, whether the router reconnects pins of ``dont_touch`` spares, or
DRC on the rerouted nets, which runs 027 and 028 cover. After the RTL
patch, the reconnection list and the stage were written, a second reviewer
who had no part in them reviewed them against the interface specification
and release 1.3's netlist, and R14-1 onwards come from that review. It found
no fault in the patch, which it worked through every order of AHB reset,
stall end, arm and START, nor in the list, which it compared with the
patched RTL over all 8,192 states of the 13 register bits that feed the
changed endpoints, unreachable state codes included, and over every address
for read-data bits 8 and 9. It found the layout metal-only by its own
comparison of the two DEFs (every component, pin and special net equal, 24
nets changed) and every path through the spares at least 127 ps from setup
and 52.8 ps from hold. It did not run the floorplan check, look at DRC or
LVS, or review the test patches. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The port-trace comparison builds both sides with one bench and stops
       at the first difference. The config run reads VERSION early, so the
       rest of that run, the writes around START included, is never
       compared.
     - moderate
     - The patched bench runs on both RTLs. VERSION bits 9:8 are masked in
       the data phase of its reads, release 1.3's failures are accepted only
       for checks with the prefix of the new expectations, and a run's
       comparison ends only inside a marked G2 case: the ``ahb_reset`` run's
       case and the ``reset_cdc`` trials whose AHB reset meets a capture
       that waits for its arm.
     - ``trace-compare-eco``: 24 runs, 2,689,769 edges, 4 VERSION reads
       masked, 6 failures accepted, 4 runs ended by a G2 case, and its
       self-test on three bad inputs
     - met
   * - M2
     - An AHB reset inside the capture window, one seen after the arm, and
       one together with a core reset give the same outcome on both
       releases, so the rule that each new case fails on release 1.3 would
       push them out of the bench.
     - moderate
     - The cases whose outcome changes fail on release 1.3's RTL, and every
       other case passes on both.
     - ``capture-cases``: 34 cases a period, the 8 changed ones failing on
       release 1.3 and the 26 others passing on both, every case passing on
       the patched RTL, at both periods
     - met
   * - M3
     - The cone comparison counts every data input of a register as an
       endpoint, so the 44 spare flops of release 1.3, whose D pins sit on
       tie nets, stop it before it reaches a changed register.
     - minor
     - Cells whose inputs all sit on tie nets and whose outputs drive
       nothing are left out of the comparison.
     - ``eco-cone`` on release 1.3's netlist (7 changed endpoints of 461
       compared) and ``eco-verify`` on the changed netlist
     - met
   * - M4
     - With the old wires fixed the router left about 19,800 violations in
       release 1.2's change, and with them free it shifted 9 untouched nets,
       so the count of rerouted nets is not the count of touched nets.
     - minor
     - The router may shift untouched wires, and the trial's count, which
       includes them, bounds ``nets_rerouted``.
     - run 027: 24 nets rerouted, all of them touched, none shifted, and the
       sign-off's frozen figure of 24
     - met
   * - R14-1
     - The verify mode of the cone script proved only the endpoints reached
       from the three changed instances in the patched netlist, and its
       message and the documents claimed a proof at every endpoint. A
       changed netlist with ``u_ingest.acc_data[0]`` inverted under a
       32-bit AND of other accumulator bits passed it, since 8,192 random
       patterns never hit the AND.
     - minor
     - The mode also proves every endpoint reached from a used spare in the
       changed netlist, and the message and documents say which endpoints
       are proved and which rest on the patterns. A difference elsewhere
       needs a cell that a metal-only change cannot add, which the frozen
       check refuses, and the equivalence checker proves the whole netlist.
     - ``eco-verify`` on release 1.3's netlist (7 endpoints differ) and
       ``equiv-eco`` on the changed netlist (run 028)
     - met
   * - R14-2
     - The spare-cell rule took an input on a net without a driver as
       connected, and the stage accepted such a net. A copy with a spare's
       input moved to a new net that nothing drives, and its output given a
       load, counted the spare as used, and the scan and share checks
       passed.
     - minor
     - An input on a net that nothing drives counts as open in the three
       checks, so such a spare is in neither state and fails them, and the
       stage refuses a reconnection to a net without a driver.
     - the reviewer's copy, on which ``scan_chains.py`` and ``vt_share.py``
       now fail naming the spare, and run 028
     - met

5 Release 1.5 derivative B
==========================

Release 1.5 makes release 1.4's change the mainline RTL, rebuilds the 4:1
block from it, and adds derivative B, the same block in a 2:1 outline with
one ``fakeram_256x128`` for each antenna pair (specification, section 12).
Before the work its plan was reviewed by a reviewer who was given the
requirements, the plan and release 1.4 as released, and who worked cases
through it by reading. D1 to D5 come from that review. The same review read
release 1.4 as released, and H1 to H4 come from that reading. It did not
check B's static drop, CI's time, timing and congestion under the ingest
macros, B's clock tree and spare grid, or the mutants and coverage of B's
wrapper, which runs 029 to 031 cover.

After B's wrapper, model, settings and first layout were written, a second
reviewer who had no part in them reviewed them against the plan, the
4:1 block and the kit's views, and B15-1 onwards come from that review. It
found the wrapper, the model, the outline, the macro places, the bump sites
and the derates sound. It did not run the flow or any sign-off, and did
not check the static drop or the mutants. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 18 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - D1
     - With release 1.4's patches applied to ``rtl/`` and ``tb/``, ``make
       test`` still compared the current bench on release 1.2's RTL, which
       reads VERSION 0x0001_0102 and arms START A in the AHB-reset run, so
       CI would fail on every landing.
     - serious
     - The comparisons against releases 1.2 and 1.3 leave ``make test`` and
       ``make signoff``. The port traces of the 4:1 RTL and B's RTL are
       compared instead, and the lock shows that ``rtl/`` and ``tb/`` equal
       release 1.4's patched copies.
     - CI on the merge, ``signoff lock`` under all four configurations,
       ``trace-compare-b``
     - met
   * - D2
     - Macro placement, pin placement, the SRAM grid, synthesis, the SRAM
       derate and the floorplan check knew only the 4:1 macros and outline,
       so B's 256x128 supply pins would stay open and its ingest memory
       would be timed at 5%.
     - moderate
     - Each level has one settings file (``flow/levels/``) with its outline,
       rows, aspect ratio, macro roles, bump rows and pitch and spare grid,
       and every script finds its macros by role from it. The derate covers
       every SRAM master by name.
     - B's placement and early sign-off in CI, ``check-floorplan`` on both
       layouts, and the slack check of ``prach_b`` and ``prach_b_fast``
     - met
   * - D3
     - The kit's ``fakeram_256x128`` model ORs a write into the old word and
       drives unknown read data on an idle clock, so the project's runs
       would fail while sign-off passes.
     - moderate
     - ``model/macros_b/fakeram_256x128.sv`` is written like the 256x64
       model, and B's macro entry and every B file list name it.
     - ``unit-wrapper-b``, ``trace-compare-b``, B's bench in sign-off
     - met
   * - D4
     - With only a maximum die area in B's limits and B's wrapper outside
       the lock, a closure run could move to a smaller 2:1 outline or edit
       the wrapper unseen.
     - moderate
     - B's die is fixed at 207.36 x 103.68 um (376 rows), locked as a
       minimum and maximum area, and the floorplan check holds the die, the
       rows and the ratio to the settings. Until B's wrapper and model join
       the lock, the port traces and the equivalence check hold their
       function.
     - ``die_area_um2`` under ``prach_b`` and ``prach_b_fast``,
       ``check-floorplan``, ``trace-compare-b``
     - met
   * - D5
     - A final database renamed ``prach_b`` gives a netlist that the bench,
       which instantiates ``prach``, cannot simulate, and renaming the views
       afterwards would deliver views that were never judged.
     - minor
     - B is signed off and delivered under the top name ``prach``, in
       ``build/b``, with its views in ``build/b/views``.
     - ``readback`` on B's views
     - met
   * - H1
     - The integration notes said that ``hclk`` needs no relation to
       ``clk``, while the start capture needs one, and a parent at 400 MHz
       beside 1105.92 MHz would meet an outcome that no document gave.
     - minor
     - The relation was measured: a START in the first ``hclk`` cycle after
       an AHB reset is captured at every phase while the ``hclk`` period is
       longer than one ``clk`` period and a flop's window (3.096 ns of
       margin at 1105.92 MHz, 3.260 ns at 1351.68 MHz). Beyond it the START
       may be accepted and never armed until a core reset. The interface
       specification (section 9) and the integration notes (section 3)
       state it as a requirement on the parent. The release notes of 1.4
       gave three ``clk`` periods, which was too strict.
     - ``prach_clock_relation_tb`` in ``capture-cases``, at 4.0 ns, at three
       ``clk`` periods less 0.1 ns and just above and below one ``clk``
       period, at both grades
     - met
   * - H2
     - The cone script's verify mode proved endpoints with its own solver,
       beside the sign-off's check and the equivalence checker, and its
       first version claimed a proof that it did not make.
     - minor
     - The verify mode is removed. The cone report stays for mapping a
       change, and equivalence rests on the sign-off's check and the
       equivalence checker.
     - ``equiv-final`` on both layouts and the sign-off's equiv check
     - met
   * - H3
     - In 40 seeds of the ``reset_cdc`` run at both periods, 10 of 160 runs
       missed the coverage of resets at DONE, so that coverage rests on the
       bench's seed.
     - minor
     - A directed unit bench puts ``rst_n``, ``hresetn`` and both at every
       ``clk`` edge from two before to nine after the last accepted beat,
       and just before and after the ``hclk`` edge that captures the DONE
       request, at the minimum length, with a START in the first cycle
       after each reset. The locked bench's dependence on its seed stays
       listed.
     - ``prach_reset_done_tb`` in ``capture-cases``, 42 cases at each
       grade
     - met
   * - H4
     - The README gave 39,507 synthesized cells for release 1.4's patched
       copy against 40,482 for release 1.3, with the same script, and no
       record explained the 975 cells.
     - minor
     - The synthesis builds each design at two efforts and keeps the one
       that rates better (its log says which). Release 1.3's RTL kept the
       effort 2 build (40,491 cells, effort 3 rated 0.8% worse), the merged
       RTL keeps the effort 3 build (39,516 cells, effort 2 rated 1.1%
       worse), with 574 fewer lane cells, 168 fewer in the peak search and
       129 fewer in the reference generator, units that the change does not
       touch. The sign-off counts 9 cells fewer than the log in both. The
       merged RTL's netlist is byte-identical to release 1.4's patched
       synthesis.
     - run 029
     - met
   * - B15-1
     - The reset X check and the scan shift simulation named only the 4:1
       block's ``fakeram_256x64`` model in their file lists, so both stopped
       at elaboration on B.
     - moderate
     - The file lists name no macro model, and make passes the level's
       models.
     - ``xcheck-rtl``, ``xcheck-netlist`` and ``scan-chains`` on B
     - met
   * - B15-2
     - The floorplan check tested only that macros stand upright, flush and
       mirrored. A copy of B's DEF with both ingest macros turned to face
       the die edges passed it, and overlapping macros were never looked
       for.
     - moderate
     - Each macro's pin edge must face the center when it stands alone in
       its half of a role, its twin across the channel in a pair, and west
       on the center line, and no two macro halos may overlap.
     - ``check-floorplan`` on both layouts, and the turned copy, which fails
       4 of 82 checks
     - met
   * - B15-3
     - In B the input and write-data registers of each pair sit mostly
       behind the ingest macro, away from its pins, since the
       ``spec_tdata`` pins above the macro pull them to both sides. The
       first global route had 46 gcell edges over the adjusted capacity, the
       worst in the margin over each macro's outer corner.
     - minor
     - None. A trial that put each antenna's bits over the pin-edge half of
       its macro, with the AHB logic held to the west end (B15-5), raised
       B's edges over the adjusted capacity from 46 to 74 and gained no
       setup (+10.4 against +10.6 ps in the flow's timing), and it was not
       kept. Every edge keeps free tracks, and detailed routing ends with no
       violation.
     - run 030, trial 2, and release 1.6 (section 6)
     - met in release 1.6
   * - B15-4
     - The result pins took a fixed 25 um either side of the center, which
       in B reaches 5 um under each inner lane store, and the floorplan
       check tested only their side.
     - minor
     - The check holds every result pin between the facing edges of the
       inner lane stores. The pins lie there on both layouts
       (86.6 to 121.3 um in B).
     - ``check-floorplan``, and a copy with ``res_tvalid`` moved to 60 um,
       which fails
     - met
   * - B15-5
     - The AHB logic is not at the west end as the specification stated. In
       B the mean place of the AHB registers is (76.5, 60.4) um, and in the
       4:1 block 113.4 um from the west edge, so each AHB net runs 30 to
       70 um.
     - minor
     - None in the layout. A region that held the AHB registers to the west
       end left the rest of B's strip west of the ingest macro empty, raised
       B's edges over the adjusted capacity from 46 to 62, and cost the 4:1
       block 2.5 ps of setup and 4.5 ps of hold in the flow's timing (run
       030, trial 3), so it was not kept. The AHB ports have 1.8 ns of the
       4 ns period and keep 1,435.6 ps in the 4:1 block and 1,419.7 ps in B of slack. The specification
       now says where the placer puts the AHB logic.
     - run 030, trials 2 and 3, and the slack of the AHB ports
     - met by the text, see section 6
   * - B15-6
     - The bit order of each bus along its edge is left to the pin placer:
       ``spec_tdata`` runs 0, 10 to 19, 1, 20 to 29 and so on, and
       ``res_tdata`` 63, 55, 54, 61, 36.
     - minor
     - None. The integration notes say that the order is the pin placer's
       and that the abstract LEF gives every position.
     - the read-back of the abstract LEF
     - met in release 1.6 (R16-2)

6 Release 1.6 integration
=========================

Release 1.6 gives chip integration a fixed bit order at every edge, timing
of ``scan_en`` and models of both modes, a limit on clock slew, published
clock arrivals, and a third attempt at B's ingest floorplan, with the RTL
and testbench frozen. Before the work its plan was reviewed by a reviewer
who was given the requirements, the plan and release 1.5 as released, and
who worked cases through it by reading. R16-1 to R16-5 come from that
review, and J1 to J4 from its reading of release 1.5 as released. The
reviewer ran no flow and did not check the corner move of B's ingest
macros against the west pins, the spare grid and the bump sites, the static
drop after the move, or the new unit-bench case, which runs 033 and 034
cover. After the work, a second reviewer who had no part in it read the
hand-off as a parent would (the pin tables against the abstract, both
modes' models, the clock arrivals against the SDC views, and the
integration notes) and re-timed several cases from the views with a timer
of its own. It found the pin tables, the arc counts, the placement of the
derate and the published arrivals sound, and P16-1 to P16-4 come from that
review. It did not check the clock-slew measurement, B's reset arcs in
``func``, power, bumps or the GDS. The findings are listed in the following
table, with the state of B15-3 and B15-5 after the release.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 18 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R16-1
     - A tolerance of 2 ps or 1% both ways fails on release 1.5's own views,
       whose models give the outputs 11 to 15 ps less slack at SS than the
       block, and at 1% of a 1.4 ns slack an altered arc passes.
     - serious
     - The read-back stays one-sided (the model may never give more than
       5 ps of slack beyond the block's own), extends to mode ``shift``,
       lists each port's and each group's pessimism with its cause (the
       block's clock reconvergence credit, and pins seen as lumped loads),
       and compares paths within one clock apart from paths between the
       clocks, which a bound without latency keeps 209 to 412 ps apart. The
       integration notes state per arc type where the 5% derate sits.
     - ``readback`` at SS and FF in ``func`` at both grades and in
       ``shift`` on both layouts, and ``readback-selftest``, whose three
       models with one arc 20 ps optimistic each fail
     - met
   * - R16-2
     - Ascending ``spec_tdata`` bits with the east pair placed by instance
       name put antenna 2's bits over antenna 3's macro in the 4:1 block.
     - serious
     - The east pair stands in antenna order (antenna 2 inner), the flow
       places every port in the order of ``flow/pin_groups.tcl`` at a
       0.192 um pitch, and the bits of each antenna pair lie in the span
       that the level's settings give. The floorplan check holds the edge
       order and the bit order of every bus.
     - ``check-floorplan`` on both placed and routed layouts in CI and
       sign-off, ``check-floorplan-selftest`` (two bits swapped fail), and
       ``pin-table-check``
     - met
   * - R16-3
     - The only clock slew on record was the sign-off's typical figure at
       register clock pins, while a gate output had reached 280 ps on one
       layout, so a limit taken from the record could fail the tree.
     - moderate
     - Every clock-tree pin of release 1.5 was measured at SS and FF in
       both modes first (115.0 ps worst, on the 4:1 block's ingest root
       net). The limit of 150 ps follows from that and the kit's
       characterised range (specification, section 6.4). The trees of
       release 1.6 reach 81.6 ps (4:1) and 59.3 ps (B) at SS.
     - run 032, ``clock-slew`` on both layouts at SS and FF in each mode,
       ``clock-slew-selftest``
     - met
   * - R16-4
     - Both SDC views held ``scan_en`` by a case value, so its paths to
       about 6,730 scan flop and clock gate enables were timed nowhere.
     - moderate
     - Mode ``shift`` gives ``scan_en`` the mode's input delay on both
       clocks. Timed so on release 1.5's layout, one branch missed hold by
       33.9 ps at SS, so the flow's repair sessions behind the tree now
       time ``scan_en``'s hold too. The ``shift`` models carry its arcs. The
       plan's premise that the ``func`` models lacked scan arcs was wrong,
       since they carry ``scan_in`` and ``scan_out``.
     - the sign-off's timing of mode ``shift`` at SS, TT and FF on both
       layouts, and the read-back of the ``shift`` models
     - met
   * - R16-5
     - The neighbours are clocked at the reference register's arrival, and
       a rebuild moved it by up to 55 ps, more than the fast grade's 34 ps
       of port margin.
     - moderate
     - The arrival of each clock at each corner is published for each
       layout (integration notes, section 7.2), ``make signoff`` holds
       every SDC view to it within 10 ps, and the release notes state each
       move with its cause. Release 1.6 moved B's ``clk`` arrivals by 18 to
       24 ps and its ``hclk`` arrivals by 9 to 11 ps, and the 4:1 block's
       by at most 5.1 ps.
     - ``clock-arrivals`` on both layouts, ``clock-arrivals-selftest``
     - met
   * - J1
     - The rebuilt 4:1 block's ``clk`` tree had 351 buffers against 239 in
       release 1.3, 0.93 mW more, with no cause on record.
     - minor
     - The cause is the tree builder's look at the data paths, which
       sharpens the clock of gates whose registers have little setup slack
       (10.6 ps at placement against 25.0 ps in release 1.3). With it off
       the same placement took 262 buffers but 4.3 ps more skew, 1.9 ps
       less setup and 118 more hold cells, and release 1.3's own placement
       took 337, so the look stays. Release 1.6's tree has 316 buffers on
       its own placement, within the slew limit.
     - runs 032 and 034
     - met
   * - J2
     - The constraints set no clock slew limit.
     - minor
     - Every mode limits clock-path transition to 150 ps (R16-3).
     - ``clock-slew`` in ``make signoff``
     - met
   * - J3
     - An AHB reset after a START hung beyond the ``hclk`` limit of the
       start capture was not simulated.
     - minor
     - The clock-relation bench hangs a START for 2,000 ``clk`` cycles and
       ends it with each reset alone and with both: a core reset sets
       ABORT alone, an AHB reset alone or both return STATUS to 0, and a
       START after each arms with its own configuration.
     - ``prach_clock_relation_tb`` in ``capture-cases``, 7 cases at each
       grade
     - met
   * - J4
     - The timing models were written from mode ``func`` alone.
     - minor
     - Each layout delivers ``prach_shift_ss.lib`` and
       ``prach_shift_ff.lib`` beside the ``func`` models (R16-4).
     - ``readback`` of the ``shift`` models
     - met
   * - B15-3
     - In B the ingest's input and write-data registers stood mostly behind
       the ingest macros (1,748 of 2,836 ingest cells), where global
       routing was most crowded.
     - minor
     - Third attempt: each ingest macro stands in its corner with its pins
       facing the center and each pair's bits start off its pin edge. No
       ingest cell stands behind a macro, the gcell edges over the adjusted
       capacity fell from 20 (4 tracks over at worst, above the outer
       corners) to 16 (1 track over, beside the lane stores), and the
       global route's wire from 299 to 271 mm. Setup at 1105.92 MHz stays
       within 0.1 ps of release 1.5's. The same move on the 4:1 block cost
       1.9 ps at global route and nearly three times the crowded edges, and
       was not kept.
     - runs 033 and 034
     - met
   * - B15-5
     - The AHB logic is not at the west end.
     - minor
     - None in the layout. With the AHB pins centred west of the west lane
       store and the corner macro in B, the placer still draws the AHB
       registers towards the configuration crossing (about 71 um from the
       west edge in B, 110 um in the 4:1 block, 53 of 588 cells west of
       B's west lane store). A region was tried in run 030 and cost
       setup and hold.
     - run 033, and the slack of the AHB ports
     - met by the text
   * - P16-1
     - The read-back kept one path for each port group. With the late
       tables of ``res_tdata[0]`` lowered by 40 ps the model gave that port
       29 ps more than the block, but the group's row, set by
       ``res_tdata[6]``, did not move and the check passed. In ``shift``
       the setup rows of three output groups came from the reset pins, so
       no clock-to-output arc of them was compared.
     - moderate
     - The read-back compares every port on its own, for setup and hold,
       and keeps paths from the reset pins apart from clock-launched paths.
       A fourth self-test case lowers the tables of ``res_tdata[0]``, which
       does not set its group's worst slack, by 20 ps and must fail.
     - ``readback`` and ``readback-selftest`` (4 of 4) on both layouts
     - met
   * - P16-2
     - In ``func`` the models' setup arcs on ``rst_n`` and ``hresetn``
       include the clock latency, and with an input delay of 0 they gave
       241 ps and 114 ps more than the block's bound, while the notes
       listed them as derated in the model.
     - moderate
     - The notes state that both pins are asynchronous in ``func``, that
       the block bounds only the pin to its synchronizer, and that these
       arcs are no limit. The read-back compares the paths as
       ``unclocked``, held to no miss only, and the reset-to-output paths
       as ``reset``, held to the 5 ps rule.
     - integration notes, section 7.2, and ``readback``
     - met
   * - P16-3
     - The notes told the parent to clock its neighbours the published time
       after the clock pin, while the figures count from the edge ahead of
       the modelled clock driver (8.7 to 20.1 ps at SS on ``clk``) and carry
       the 5% derate, and neither was stated. The notes also called the
       reference register a port register, and said B's constraints were
       the same as the 4:1 block's.
     - moderate
     - The notes name the modelled driver and its delay, state the edge and
       the derate, and publish the arrivals without derate beside the
       derated ones, which the check holds within 10 ps too. The wording of
       sections 3 and 8.7 is corrected.
     - ``clock-arrivals`` and ``clock-arrivals-selftest`` (both columns) on
       both layouts
     - met
   * - P16-4
     - The notes gave the west pins of four instances side by side as lying
       between 2.1 and 71.3 um, the span before the fixed order.
     - minor
     - The span is taken from the pin table (32.89 to 40.57 um).
     - ``pin-table-check``
     - met

7 Release 1.7 metal-only change with a spare register
=====================================================

Release 1.7 adds the ERROR response outside the register map to both of
release 1.6's layouts in the metal layers alone, with a spare scan flop as
its one new register. Before the work its plan was reviewed by a reviewer
who was given the requirements, the plan and release 1.6 as released, and
who worked cases through it by reading. R17-1 to R17-4 come from that
review, and K1 and K2 from its reading of release 1.6 as released. After
the work, a second reviewer who had no part in the patch, the reconnection
lists or the stage read them against the interface specification, evaluated
the cone of both changed netlists for all 1,024 word addresses, and tried
RTL mutants on the ERROR bench. F17-1 to F17-4 come from that review. It
did not run the stage, the sign-off command, the scan shift simulation or
the four-state check, and sampled rather than enumerated the cone's other
nine inputs. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 18 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R17-1
     - A read of 0x034 gets its first ERROR cycle, and ``hresetn`` then
       falls. Release 1.6's rule of wait states in reset and a reset on the
       new register would give the master a first ERROR cycle, wait states
       and two ERROR cycles after release, or a first cycle that the
       register never follows.
     - serious
     - No term of the ERROR response comes from the AHB reset. The first
       cycle's ``ahb_hresp`` and the register's set term come from the same
       registered address phase, and the register has no reset and clears
       itself. The power-up rule in the interface specification, section
       5, defines it.
     - ``eco-cases``: ``hresetn`` falling at 16 points and rising at 11
       around the ERROR cycles, each followed by an access, and the
       power-up case; the four-state reset check on the patched RTL and
       both changed netlists
     - met
   * - R17-2
     - Each unmapped transfer takes one ``hclk`` cycle more with the patched
       RTL, so a comparison of port traces by time fails after the first
       one.
     - moderate
     - A run's comparison ends at its first ERROR response, and those runs
       are listed with the time. VERSION's bits 9:8 are masked and passed.
     - ``trace-compare-eco`` (24 runs, ``config`` ends at 239,337 ps at
       both periods) and ``trace-compare-eco-selftest``
     - met
   * - R17-3
     - ``ahb_hresp`` has no port buffer that switches, and its pin is an M5
       stub while the stage routes on M2 to M4.
     - moderate
     - The port net's driver moves to the spare ``BUFx2`` of the cluster
       nearest the pin, and the net is routed alone on M2 to M5. The port
       net in fact had a ``BUFx2`` on a tie cell from synthesis, which
       stays with its output open.
     - the sign-off's electrical and routing checks and ``frozen`` under
       the four ECO configurations, and the stage's layer check (F17-3)
     - met
   * - R17-4
     - The part that every configuration includes allows ``ahb_hresp`` as
       a constant output, which matches nothing under the ECO
       configurations.
     - minor
     - The entry moves to ``signoff/prach_base.toml``, which only the four
       base configurations include.
     - ``structure`` under all eight configurations
     - met
   * - K1
     - The 4:1 placement report read -82.6 ps on an ingest path after the
       placement repair had ended at +18.1 ps.
     - minor
     - Legalization causes it. The repair times cells where global
       placement left them, some over the SRAMs and their halos, and
       legalization then moves them off and lengthens the path by 119 ps.
       The report reads the legal database that the next stage repairs,
       which is the right figure, and the stage says so. Legalizing before
       the repair makes the two agree but changes the layout, so it waits
       for a new build.
     - run 036, section 1
     - met
   * - K2
     - The read-back's failures "timed on one side only" and "in no port
       group" and its reset-crossing row were never seen to fail.
     - minor
     - A self-test case for each. The reset-crossing row could not be
       reached, because the parent filed a bound between the clocks that
       ends at an output as a path within one clock. Such a path now takes
       the clock that the bound names, and every read-back table of release
       1.6 stayed the same.
     - ``readback-selftest`` (7 of 7) on all four layouts
     - met
   * - F17-1
     - An RTL that decodes "outside the map" without word-address bits 5
       and 7 passed all 77 cases of the ERROR bench, because no address
       that it used had one of those bits alone.
     - moderate
     - Twelve cases read and write each word-address bit from 4 to 9 alone.
       The same mutant now fails the four cases at 0x080 and 0x200.
     - ``eco-cases`` (89 cases, 82 of them changed)
     - met
   * - F17-2
     - The stage accepted a spare flop's clock from any buffered leaf, a
       ``clk`` leaf or an inverted one included, a scan enable through an
       inverter (``net120`` is the complement of ``scan_en`` on the 4:1
       block), and any scan input.
     - minor
     - The clock leaf must carry its port's polarity, the scan enable must
       come from ``scan_en`` with its polarity, and the scan input must be
       the tail of a chain whose flop is clocked from the same port.
     - run 036: a ``clk`` leaf and ``net120`` each fail the stage
     - met
   * - F17-3
     - Nothing held the new wires to M2 to M4 or ``ahb_hresp`` to M5, since
       the detailed router is not bound by the global routes' layers and
       ``frozen`` keeps only V7 to M9.
     - minor
     - After routing, the stage reads back the wire of every touched net
       and fails on new wire above M4, except the moved port net on its
       pin's layer and a clock net on its tree's layers. The reviewer found
       release 1.7's wires within the rule.
     - run 036: a bound of M3 fails the stage on 21 nets
     - met
   * - F17-4
     - The interface told a system with this block as its only slave to
       force ``ahb_hready`` to 1 while ``hresetn`` is low, which would cut
       short the ERROR response, and since release 1.6 the wait states,
       in an AHB reset of the block alone.
     - minor
     - The force holds at power-up alone, while the master is in reset.
     - interface specification, section 5
     - met

8 Release 1.8 clock-gate sharing on a new build
===============================================

Release 1.8 shares clock gates on a new build of both layouts at both
grades, with release 1.7 merged into the mainline. Before the work its plan
was reviewed by a reviewer who had no part in it and who read the
requirements, the plan, the earlier findings and release 1.7 as released,
for about ten minutes and with no tool run. R18-1 to R18-8 come from that
review, and L1 from a reading of release 1.7 as released. After the work, a
second reviewer who had no part in the RTL change or the gating table read
all 15 changed RTL files against the specification, compared every common
signal of release 1.7's RTL and the changed RTL over the twelve bench runs,
tried a faulty copy, and read the synthesized netlists and the gating table.
It did not check the enable slack, hold of the enables, the clock tree,
measured power or area, scan stitching or mutants. F18-1 to F18-5 come from
that review. Finding K1 of section 7 is removed by this build (run 039). The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 18 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R18-1
     - Result A is on offer with B and C queued. A FIFO slot clocked below
       the stall gets no edge at the first edge after ``res_tready`` rises,
       while the taken flag moves on, so B is offered twice and C never.
     - serious
     - The result FIFO's slots and flags, the output register, the
       performance counters and the event senders keep their gates on the
       free ``clk``. The block's own schedule never takes a beat at a held
       edge with another queued behind it, so the fault cannot show at the
       block's ports, and the top-level bench passes with it.
     - the result stall bench (8 cases at both periods, ``capture-cases``)
       and ``result-stall-fault`` (all 8 cases fail with slot 1 below the
       stall)
     - met
   * - R18-2
     - A rule that barred enables from stall and broadcast registers would
       remove the FIFO slot gates and the lanes' input register gates,
       about 0.78 mW, more than the power goal asks.
     - serious
     - Every enable is timed to its gate's clock pin, whatever its source,
       and both groups stay.
     - the sign-off command's setup at both grades; run 040, section 3 (FIFO
       slot gates +114.8 ps, lane input gates +210.1 ps at 739.8 ps)
     - met
   * - R18-3
     - The lane sequencer's stage registers, gated on ``transform_q |
       load_done`` without ``rst``, stay shut through reset in a lane that
       powers up with ``transform_q`` 0 and ``reading_q`` 1, and the lane
       then reads its store and sends bins after release.
     - serious
     - No shared gate holds a register with a synchronous reset. The
       sequencer's stage group stays under synthesis gating, whose enable
       holds ``rst``.
     - ``lane-reset-gates`` on the lane netlist and
       ``lane-reset-gates-fault`` (all four resets fail on a gate without
       ``rst``); ``gate-reset`` on both levels
     - met
   * - R18-4
     - Both published ``clk`` reference registers sit behind gates that the
       change replaces, and the tree builder takes no latency target, while
       smaller changes moved the arrivals by up to 24.4 ps.
     - moderate
     - The clock-tree stage compares each clock's mean register arrival at
       SS and FF with the table and stops beyond 10 ps, and buffers at each
       clock pin set the arrivals. The shared trees made ``clk`` 73 ps late,
       which gate copies removed. Each view names the reference register of
       the same role, and the published figures hold.
     - the stage's check; ``clock-arrivals`` in ``make signoff``; run 040,
       section 2
     - met
   * - R18-5
     - Timing on legal positions resized and buffered more cells in run
       036, which moves area and power that the goals credit to the gates.
     - moderate
     - The placement change was built alone first and signed off at both
       grades as the base of the gating change.
     - run 039 (4:1 block 45.76 and 52.54 mW, 6,985.7 um2)
     - met
   * - R18-6
     - The power goal's reason said two thirds of the gates' power, while
       0.73 and 0.85 mW are about half of 1.56 and 1.90 mW.
     - minor
     - The reason says close to half. The goals are unchanged.
     - the limits' comments
     - met
   * - R18-7
     - 68 um2 of 20,785 um2 of core is a third of a point of utilization,
       not half.
     - minor
     - The change saved more area than the goal asks, and utilization fell
       by about a point on each layout. The floorplan stage and check report
       the freed core below the band.
     - ``check-floorplan-final`` on both layouts (run 041)
     - met
   * - R18-8
     - The workload is almost all sweep, so a group left ungated at 95%
       workload duty would clock through the rest of a slot in service.
     - minor
     - The gating table gives each enable's duty over a 0.5 ms slot, with
       the sweep, the accumulation and the armed wait.
     - the gating table (run 039, section 4)
     - met
   * - L1
     - The ERROR bench's single-bit addresses fold onto ID, which is read
       only, so a decode that ignores one high bit and writes is caught by
       the response alone.
     - minor
     - Six cases write every writable register through each high
       word-address bit alone and read each back.
     - the ERROR bench (95 cases at both periods) and
       ``error-decode-fault``
     - met
   * - F18-1
     - ``u_peak.issuing``, a register with a synchronous reset, moved behind
       ``u_peak.u_address_gate`` (enable ``start | read``), passes every
       bench, and after reset the copy makes 400 SRAM reads where the design
       makes none. The lane case deposits the sequencer's registers alone.
     - moderate
     - A structural check on the synthesized netlist finds every gate below
       a unit gate that clocks a register whose reset sets its value, and
       fails unless the gate's enable is 1 in reset.
     - ``gate-reset`` on both levels and ``gate-reset-selftest`` (fails on
       both faults, naming the gate)
     - met
   * - F18-2
     - The gating table cannot give the expected saving of the change: only
       a gate's internal power leaves with it, the new gates and their trees
       add power, and the tree above the removed gates is booked to the
       unit gates.
     - moderate
     - A model of the clock network fitted to the base build gives the
       expected saving by unit from the new netlists, and the measured
       saving is set beside it.
     - ``gating-expect`` and ``gating-measure``; run 040, section 5
     - met
   * - F18-3
     - The slot duty took the plan's sweep share (0.39) and an idle rest,
       while the specification gives 0.453 and the block is armed between
       sweeps, and the 16-register threshold was not derived.
     - minor
     - The table takes the specification's sweep, the accumulation and the
       armed wait, and a break-even register count from its own figures.
     - the gating table's notes (run 039)
     - met
   * - F18-4
     - Synthesis left ``u_ctrl.u_ahb_regs.held_config`` (53 ``hclk``
       registers) ungated in the 4:1 netlist, though it gated them in
       release 1.7 and in B.
     - minor
     - None in release 1.8. The registers load through a hold multiplexer
       at 250 MHz, whose power was not measured apart, and the ``hclk``
       arrivals meet the table. An explicit gate would make the choice
       stable and waits for a later build.
     - \-
     - open
   * - F18-5
     - The enables of control's three ``pass_cycles`` gates are unknown
       after reset, because the count has no reset, as in release 1.7. The
       specification still said that synthesis gates each stage and that
       reset opens every gate.
     - minor
     - The specification says which gates reset opens (sections 5, 6.3 and
       14.2). The count keeps no reset in release 1.8, and the gating table
       reports its duty as unknown.
     - the gating table's idle sample
     - open
