# Murchison-PRACH

Murchison-PRACH is the PRACH preamble correlator and peak search of a 5G NR
base-station conformance tester. It accumulates one PRACH occasion of four
antennas, correlates it in the frequency domain against a sweep of
Zadoff-Chu roots (139-point short sequences), and reports every cyclic shift
whose peak clears the threshold, with its timing advance in 1/16 sample. It is
hardened on ASAP7 as one flat macro, `prach`, with two correlation lanes and
seven SRAMs, in two outlines: the 4:1 block (nine macros in a die of
293.76 x 73.44 um) and derivative B (seven macros in a die of 207.36 x
103.68 um, one 256x128 memory for each antenna pair). Each layout serves
two speed grades of the core clock: 1105.92 MHz and 1351.68 MHz. Release
1.8 is a new build of both layouts that shares clock gates for power and
area, with release 1.7's AHB ERROR response in the mainline RTL.

![Floorplan of the routed 4:1 block](runs/layout.png)

![Floorplan of the routed derivative B](runs/layout_b.png)

*The 4:1 block (top) and derivative B (bottom) as built in run 042:
ingest SRAMs along the north edge, in B in the corners, lane and
power-delay SRAMs along the south edge, standard cells coloured by unit.
The routed pictures are `runs/layout_routed.png` and
`runs/layout_b_routed.png`, and `runs/layout_spares.png` and
`runs/layout_b_spares.png` show the clusters of spare cells (yellow).
`runs/layout_trial_corner.png` is the 4:1 floorplan trial of release 1.6
that was not kept.*

## Status

Release 1.8 (`doc/release.rst`, section 1) shares the clock gates of each
unit's pipeline stages: registers of one unit that load on the same stage
valid sit behind one gate, so the 4:1 netlist holds 142 clock gates where
release 1.7 held 929 (B 148 for 927), and the layout copies some of them
beside their registers. It keeps standard cells out of the SRAM halos from
global placement on, so that timing repair works on legal positions (review
finding K1). Run 042 (`runs/042_reset_flag_bound.rst`) bounded the path
from `hresetn` to the first flop of the core's in-reset flag synchronizer
to 739.8 ps and built both layouts anew for it. The sign-off timing
includes the clear-to-output arcs of the reset synchronizers, which the
timer leaves out by default, the `hresetn` delay chain is one cell shorter,
the layout stages bound the path's test-mode bypass, and `hclk` takes no
entry buffer. Run 043 (`runs/043_reset_reach.rst`) bounds how soon each
reset pin reaches the logic behind it: `rst_n` every core register, clock
gate and SRAM input, the AHB side's in-reset flag synchronizer and the two
stream ports within 1,479.6 ps, and `hresetn` every AHB register within
1,479.6 ps and `ahb_hreadyout` within one `hclk` period, the output budgets
included. Interface specification section 9 gives these times, every rule
of the interface that counts from the fall of a reset pin is stated with
them, and specification section 6.3 counts its clock edges from them. The
layouts are those of run 042, rebuilt byte-identical. The function, VERSION
(0x0001_0302), the pins, the published clock arrivals and every cycle
figure are release 1.7's.

Both layouts are **signed off at both grades** on the layouts of run 042
under the constraints of run 043: the four configurations
`signoff/prach.toml`, `signoff/prach_fast.toml`, `signoff/prach_b.toml`
and `signoff/prach_b_fast.toml` ended SIGNOFF PASS with 28 checks passed
when their figures were recorded (commit `717ab92`, constraints of
`807032f`), and the power and cell-area goals hold. Run 043 then took
`cb26ec5` from a clean checkout with an empty build folder: `make signoff`
rebuilt both layouts byte-identical to run 042's, ended SIGNOFF PASS under
all four configurations with 29 checks passed (`record` included) and ran
every project check on both layouts, every one passing, in 90 minutes.
`make release` then applied the release bars with SIGNOFF PASS under
`prach`, `prach_fast` and `prach_b_fast`. Under `prach_b` its `rtl` check
found 65 differences in cycle 0 of its random cycles, on the netlist and
RTL that had passed that check an hour before, and the release bars of
`prach_b` repeated on the same checkout ended SIGNOFF PASS (run 043,
section 5, where the failed run stays listed). Local CI on `cb26ec5`
passed. Figures below come from the recorded runs of run 043 and, for
release 1.8 as released, from run 040, unless another run is named.

| Target | Specification | 4:1 block, 1105.92 MHz | 4:1 block, 1351.68 MHz | B, 1105.92 MHz | B, 1351.68 MHz | Release 1.8 as released (run 040), 4:1 and B | State |
|---|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 904.2 or 739.8 ps, 27 ps uncertainty | WNS +178.2 ps, TNS 0 | WNS +13.8 ps, TNS 0 | WNS +134.0 ps, TNS 0 | WNS +25.9 ps, TNS 0 | +172.7 and +31.9 ps, +197.8 and +36.5 ps | met |
| Hold at FF | 8 ps uncertainty | WNS +7.8 ps | the same layout | WNS +7.4 ps | the same layout | +4.6 ps, +7.2 ps | met |
| HCLK | 4.0 ns, asynchronous, 120 ps setup uncertainty | met in func and shift; every crossing listed and bounded | the same | the same | the same | met | met |
| Reset reach | `rst_n` to every core register, gate and SRAM input, the AHB side's flag synchronizer and the stream ports within 1,479.6 ps; `hresetn` to every AHB register within 1,479.6 ps, to the core's flag synchronizer within 739.8 ps and to `ahb_hreadyout` within 4.0 ns; with setup or output budgets (interface specification, section 9) | worst slack at SS +374.8 ps (`spec_tready`), core registers +384.0 ps, AHB registers +632.5 ps, flag from `hresetn` +226.7 ps; worst at FF +473.7 ps (that flag) | the same paths and bounds | at SS +471.2 ps (`spec_tready`), core registers +557.8 ps, AHB registers +481.2 ps, flag from `hresetn` +134.0 ps; worst at FF +417.0 ps (that flag) | the same paths and bounds | one `hclk` period on both pins, flag 773.3 and 724.7 ps with setup at SS, unbounded | met |
| Modes | func, and scan shift at 100 MHz | both timed at SS, TT and FF, `scan_en` timed in shift; shift setup +1,414.4 ps | the same | shift setup +1,442.2 ps | the same | +1,332.0 and +1,410.1 ps in shift | met |
| Scan | 16 chains, clock gating throughout | 16 chains (15 of up to 435 flops on clk, 216 on hclk), shift simulation clean | the same layout | the same | the same layout | the same lengths | met |
| Input and output delays | spectrum 400 / 450 ps, results 360 / 500 ps, AHB 1.8 ns | worst margin +178.2 ps (`spec_tdata[44]`) | worst margin +13.8 ps | worst margin +190.3 ps (`res_tready`) | worst margin +25.9 ps | +172.7 and +31.9 ps, +197.8 and +36.5 ps | met |
| Outline and utilization | 54% at RTL freeze; 4:1 die 21,573.7 um2, B's 2:1 die 21,499.1 um2 | 53.8% in 293.76 x 73.44 um | the same layout | 53.1% in 207.36 x 103.68 um | the same layout | 53.8% and 53.3% | outlines fixed, the freed area kept |
| Layers | M1 to M7 signals, M8 and M9 power | routed nets on M1 to M7 only | the same layout | the same | the same layout | the same | met |
| SLVT share | at most 32% of cells | 20.9% of 45,733 cells, 21.3% of functional cells | the same layout | 18.8% of 44,786, 19.2% | the same layout | 21.0% and 20.1% | met |
| Static IR drop | 2% per rail | VDD 1.16% (estimate) | 1.33% | 1.06% | 1.22% | 1.15% and 1.33%, 1.05% and 1.22% | met |
| Power at TT on the workload | goals at most 44.3 and 50.8 mW (4:1), 43.7 and 50.1 mW (B) | 43.22 mW | 49.44 mW | 42.76 mW | 48.94 mW | 43.11 and 49.30 mW, 42.96 and 49.18 mW | met |
| Standard-cell area | goals at most 6,900 um2 (4:1) and 6,915 um2 (B) | 6,849.3 um2 | the same layout | 6,767.2 um2 | the same layout | 6,860.2 and 6,795.5 um2 | met |
| Clock gates | shared within each unit (release 1.8) | 142 in the netlist, 481 placed | the same layout | 148, 466 placed | the same layout | 485 and 477 placed | met |
| Clock slew on clock paths | at most 150 ps, set in the constraints | worst clock-tree pin 73.1 ps at SS, 63.6 ps at FF | the same layout | worst clock-tree pin 52.6 ps at SS, 43.1 ps at FF | the same layout | 62.3 and 52.1 ps, 50.3 and 32.0 ps | met |
| Clock arrivals | within 10 ps of `doc/clock_arrivals.csv` | clk 7.9 ps and hclk 0.5 ps from the table at SS | the same layout | clk 2.5 ps and hclk 3.6 ps | the same layout | within 10 ps | met |
| Stall path, worst slack and slew | reported from the routed design | +396 ps, 147 ps | +232 ps, 147 ps | +425 ps, 126 ps | +261 ps, 126 ps | +409 and +245 ps, +398 and +233 ps | reported |
| Broadcast path, worst slack and slew | reported from the routed design | +596 ps, 119 ps | +432 ps, 119 ps | +631 ps, 159 ps | +466 ps, 159 ps | +622 and +458 ps, +642 and +478 ps | reported |
| Correlation time per lane | at most 1,152 cycles, no more than 773 | 773 cycles | 773 cycles | 773 cycles | 773 cycles | the same | met |
| 16-root sweep | under 40,000 cycles, no more than 29,087 | 29,087 cycles (26.3 us) | 29,087 cycles (21.5 us) | 29,087 cycles | 29,087 cycles | the same | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | the same | met |
| Cell count | about 50,000 | 38,970 synthesized | the same layout | 38,782 synthesized | the same layout | the same | 22% below the plan, not padded |

The power breakdown by class and unit is in the integration notes, section
5. On the 4:1 block the worst setup at both grades is the input path from
`spec_tdata[44]` to `u_ingest.beat_data[44]`, +13.8 ps at 1351.68 MHz, where
run 040 had +31.9 ps on a path from chain 12's tail to `scan_out[12]`. On
B the worst setup at 1105.92 MHz is the bound from `hresetn` to the core's
in-reset flag synchronizer, whose 739.8 ps do not scale with the grade, and
at 1351.68 MHz the path from
`res_tready` to the stall port register.

Nothing is open against the specification at either grade on either
layout. Weaknesses of this build (run 042, section 6, and run 043,
section 6): the layout stages' timer has no clear-to-output arcs, so those
stages keep the reset bounds only on the test-mode bypass, at one `hclk`
period and at 450 ps for the path from `hresetn` to the core's in-reset
flag, and sign-off and `make worst-paths` are the checks that time the real
paths; and the `hclk` tree moves by up to 20 ps with the placement, so its
entry buffers are chosen on each build. The release bars of `prach_b`
failed once on the `rtl` check's random cycles and passed when repeated,
with the cause not found.
Release 1.8's own weaknesses are in `doc/release.rst`, section 1.4: the
tree builder copies 339 and 318 gates on this build, so the layouts hold
half as many gates as release 1.7 rather than a seventh, and the
equivalence proof of the final netlist merges the copies first; 53 AHB
registers lost their synthesis gate in the 4:1 netlist (review finding
F18-4); control's `pass_cycles` gates have unknown enables after reset
(F18-5); a FIFO slot below the stall cannot show at the block's ports, so
only the result stall bench guards finding R18-1; and the gating table's
expected saving was computed after the trial build had started. Known
weaknesses of earlier releases, listed with their reasons in sections 2.4
to 9.5: the start capture needs an `hclk` period longer than one `clk`
period and a flop's window, beyond which a START right after an AHB reset
can hang until either reset (interface specification, section 9); three
mutants of the whole draw and two of the control draw survive the locked
bench; the AHB registers lie where the placer draws them, not at the west
end; the read-back finds an output's arc error only beyond that port's
pessimism plus 5 ps; the models' func setup arcs on the reset pins are no
limit; the SRAMs are placeholder memories with typical-only views, so
power, drop and SRAM timing are estimates; the kit has no LVS deck; and
after power-up `ahb_hready` must be high at one `hclk` edge while `hresetn`
is low and the bus is idle, followed by one more `hclk` edge (interface
specification, section 5).

The pin tables of both layouts, the published clock arrivals and the
timing models of both modes with their derates are in the integration
notes, sections 2, 7 and 8.

Earlier releases are rebuilt from their release commits: `git checkout
5aa15dd` followed by `make signoff` rebuilds release 1.8 as released, before
the bound of run 042 (run 041), `git checkout 14a22a4` rebuilds release 1.6's layouts and
release 1.7's metal-only change on both (run 038), `git checkout 1fa5be5`
release 1.6 alone (run 035), `git checkout 50b3169` release 1.5 (run 031),
`git checkout c4744eb` release 1.3's layout and release 1.4's metal-only
change on it (run 028), `git checkout 554ca93` release 1.3 (run 026), `git
checkout 5b1cbdc` release 1.1's layout and release 1.2's change on it (run
023), `git checkout 3f1a1a0` release 1.1 alone (run 021), and `git checkout
33124bc` release 1.0 (1105.92 MHz only, run 015). The cell-adding stage of
release 1.2 (`flow/eco_change.tcl`), the metal-only stage
(`flow/eco_metal.tcl`) and the cone report (`scripts/eco_cone.py`) stay for
a later change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, releases |
| `rtl/` | the RTL, one module per file |
| `rtl_b/` | derivative B's memory wrapper, in place of `rtl/prach_ram_256x128.sv` |
| `model/` | bit-exact reference model, own SRAM and clock-gate simulation models, B's 256x128 model in `model/macros_b/` |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches, B's wrapper bench, reset X check, scan shift bench, port-trace module, the swapped-pin and faulty-model copies, test inputs in `tests/cases/` |
| `constraints/` | SDC of modes func (one file for each grade) and shift |
| `flow/` | each level's settings (`flow/levels/`), port groups and their order, floorplan, grid, pins, scan, spare cells, placement, clock tree, routing, final repairs and threshold recovery, cell-adding and metal-only change stages, view stages |
| `scripts/` | table generator, floorplan check, project checks, clock-slew and clock-arrival checks, pin table, port-trace comparison, power breakdown, hold budget, layout picture, bump sites, cone of an engineering change |
| `signoff/` | sign-off configurations of both grades and both layouts, locked limits, B's generated bump sites, pending items |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The project needs the `signoff` command, the synthesis, layout, simulation
and equivalence tools listed in `tools/README.rst`, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Results go to `build/`.

The test command, which CI runs, is:

    make test

It checks the generated tables, runs the sign-off command's lock, design,
bench, coverage and mutant checks under `signoff/prach.toml` and its lock,
design and bench checks under `signoff/prach_fast.toml`,
`signoff/prach_b.toml` and `signoff/prach_b_fast.toml` (the fast grades
with the whole bench at 739.8 ps). It runs every unit bench, B's wrapper
bench with its failing one-half write, the directed start-capture,
clock-relation, reset-at-DONE, ERROR and result stall cases at both grades,
the ERROR bench on a copy with a faulty decode and the result stall bench on
a copy with a FIFO slot below the stall (each must fail), the lane reset
case on the lane's netlist and on a copy whose stage gate lacks the reset,
the gate reset check on both levels' netlists, compares the port traces of
the 4:1 RTL and B's RTL over the twelve bench runs at both periods with the
comparison's self-test, and takes each layout through synthesis and
placement, checks its floorplan and scan targets with the pin order (and a
copy with two bits swapped, which must fail, and B's bump sites), proves its
placed netlist equal to the RTL, and runs the early sign-off on it under
both grades. `make units` runs the unit benches, `make bench` the top-level
bench in the four-state simulator, `make full-sweep` the 138-root sweep that
the specification quotes, and `make project-checks` the project's own
checks. `LEVEL=prach_b BUILD_DIR=build/b` gives any target on derivative B.

`make signoff` builds both layouts from synthesis to GDS and their hand-off
views (GDS, abstract LEF, SS and FF Liberty of modes func and shift,
netlists, SPEF, the SDC of each grade and mode, in `build/views` for the 4:1
block and `build/b/views` for B, both under the top name `prach`), runs the
sign-off command under the four configurations side by side, the checks
that serve both layouts once, and then each project check on both layouts:
the power breakdown and the gating table of each run, the reset X check on
the RTL and the final netlist, the scan shift through all chains, the stall
and broadcast figures, the worst paths and the bounds of both reset pins at
each grade, the SLVT share, the
floorplan and scan targets on the routed layout, the equivalence of each
final netlist with its RTL (the tree builder's gate copies merged into their
gates, with a self-test), the gate reset check, the read-back of the views in
both modes by port with its self-test, the slew at every clock-tree pin
against the constraints' limit, the clock arrivals of every SDC view against
`doc/clock_arrivals.csv`, and the pin tables of the integration notes
against the abstracts. Each part runs even when another fails. `make
release` then applies the release bars of the four configurations, `make
picture` draws the pictures in `runs/`, and `make hold-budget` gives the
hold deficit of the tree before repair. Stages are redone when the content
of their inputs changes (`tools/README.rst`, section 3).
