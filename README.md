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
two speed grades of the core clock: 1105.92 MHz and 1351.68 MHz.

![Floorplan of the routed 4:1 block](runs/layout.png)

![Floorplan of the routed derivative B](runs/layout_b.png)

*The 4:1 block (top) and derivative B (bottom) of release 1.6 (run 034):
ingest SRAMs along the north edge, in B in the corners, lane and
power-delay SRAMs along the south edge, standard cells coloured by unit.
The routed pictures are `runs/layout_routed.png` and
`runs/layout_b_routed.png`, `runs/layout_spares.png` and
`runs/layout_b_spares.png` show the clusters of spare cells (yellow), and
`runs/layout_trial_corner.png` the 4:1 floorplan trial that was not kept.*

## Status

Release 1.6 fixes the pin order on both layouts, times `scan_en` in mode
shift and delivers models of both modes, limits the clock slew, publishes
the clock arrivals, and moves derivative B's ingest macros to the corners
(`doc/release.rst`, section 1). Both layouts are **signed off at both
grades**. Run 035 took the release commit `1fa5be5` from a clean checkout
with an empty build folder: `make signoff` built both layouts, ended
SIGNOFF PASS under `signoff/prach.toml`, `signoff/prach_fast.toml`,
`signoff/prach_b.toml` and `signoff/prach_b_fast.toml` (29 checks passed
each), and ran every project check on both layouts at both grades, every
one passing, in 70 minutes. `make release` applied the release bars of all
four with SIGNOFF PASS. Its final DEFs equal those of run 034 byte for
byte, and every figure below comes from run 034, whose layouts were built
at commit `ccf86ce`, unless another run is named. Local CI on the release
commit passed in 25.0 minutes while it shared the machine with the release
run.

| Target | Specification | 4:1 block, 1105.92 MHz | 4:1 block, 1351.68 MHz | B, 1105.92 MHz | B, 1351.68 MHz | Release 1.5 (runs 029, 030), 4:1 and B | State |
|---|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 904.2 or 739.8 ps, 27 ps uncertainty | WNS +190.6 ps, TNS 0 | WNS +26.2 ps, TNS 0 | WNS +202.3 ps, TNS 0 | WNS +37.9 ps, TNS 0 | +190.0 and +32.9 ps, +202.4 and +38.2 ps | met |
| Hold at FF | 8 ps uncertainty | WNS +6.1 ps (func), +5.7 ps (shift) | the same layout | WNS +7.8 ps | the same layout | +8.7 ps, +7.3 ps | met |
| HCLK | 4.0 ns, asynchronous, 120 ps setup uncertainty | met in func and shift; every crossing listed and bounded | the same | the same | the same | met | met |
| Modes | func, and scan shift at 100 MHz | both timed at SS, TT and FF, `scan_en` timed in shift | the same | the same | the same | `scan_en` held in both | met |
| Scan | 16 chains, clock gating throughout | 16 chains (15 of up to 435 flops on clk, 215 on hclk), shift simulation clean | the same layout | the same | the same layout | the same | met |
| Input and output delays | spectrum 400 / 450 ps, results 360 / 500 ps, AHB 1.8 ns | worst margin +190.6 ps | worst margin +26.2 ps | worst margin +202.3 ps | worst margin +37.9 ps | +190.0 and +32.9 ps, +202.4 and +38.2 ps | met |
| Outline and utilization | 54%; 4:1 die 21,573.7 um2, B's 2:1 die 21,499.1 um2 | 54.4% in 293.76 x 73.44 um | the same layout | 54.2% in 207.36 x 103.68 um | the same layout | 54.6%, 54.4% | met |
| Layers | M1 to M7 signals, M8 and M9 power | routed nets on M1 to M7 only | the same layout | the same | the same layout | the same | met |
| SLVT share | at most 32% of cells | 19.4% of 46,027 cells, 19.7% of functional cells | the same layout | 19.6% of 46,410, 19.9% | the same layout | 19.9%, 21.3% | met |
| Static IR drop | 2% per rail | VDD 1.14%, VSS 0.84% (estimate) | 1.31%, 0.97% | 1.12%, 0.86% | 1.31%, 1.02% | 1.14% and 1.32%, 1.17% and 1.39% (VDD) | met |
| Power at TT on the workload | at most 47.8 and 55.2 mW | 45.03 mW | 51.65 mW | 44.43 mW | 50.97 mW | 45.51 and 52.23 mW, 44.98 and 51.64 mW | met |
| Clock slew on clock paths | at most 150 ps, set in the constraints from run 032 | worst clock-tree pin 81.6 ps at SS, 73.1 ps at FF | the same layout | 59.3 ps, 47.6 ps | the same layout | 115.0 ps, 58.2 ps at SS (no limit) | met |
| Stall path, worst slack and slew | reported from the routed design | +427 ps, 128 ps | +263 ps, 128 ps | +466 ps, 104 ps | +302 ps, 104 ps | +205 ps, +131 ps at 1351.68 | reported |
| Broadcast path, worst slack and slew | reported from the routed design | +587 ps, 161 ps | +422 ps, 161 ps | +632 ps, 155 ps | +468 ps, 155 ps | +434 ps, +453 ps at 1351.68 | reported |
| Correlation time per lane | at most 1,152 cycles, no more than 773 | 773 cycles | 773 cycles | 773 cycles | 773 cycles | the same | met |
| 16-root sweep | under 40,000 cycles, no more than 29,087 | 29,087 cycles (26.3 us) | 29,087 cycles (21.5 us) | 29,087 cycles | 29,087 cycles | the same | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | the same | met |
| Cell count | about 50,000 | 39,507 synthesized, 46,027 placed | the same layout | 40,514 and 46,410 | the same layout | 46,541 and 46,506 placed | 20% below the plan, not padded |

The pin tables of both layouts, the published clock arrivals and the
timing models of both modes with their derates are in the integration
notes, sections 2, 7 and 8.

The power breakdown by class and unit is in the integration notes,
section 5, and the cell count's difference from release 1.3 is explained in
run 029, section 1.

Nothing is open against the specification at either grade on either
layout. Known weaknesses, listed with their reasons in `doc/release.rst`,
sections 1.4 to 7.5: the start capture needs an `hclk` period longer than
one `clk` period and a flop's window, beyond which a START right after an
AHB reset can hang until either reset (interface specification, section
9); four mutants of the whole draw and two of the control draw survive the
locked bench on both layouts, and unit benches catch five of them while the
sixth cannot change any output; the AHB registers lie where the placer
draws them, not at the west end; the 4:1 block lost 6.7 ps of setup at
1351.68 MHz and 3.0 ps of hold against release 1.5, on port paths (run
034); its worst clock-tree pin is an ingest SRAM gate on a root net that
spans the die; the read-back finds an output's arc error only beyond that
port's pessimism plus 5 ps; the models' func setup arcs on the reset pins
are no limit; the SRAMs are placeholder memories with typical-only views,
so power, drop and SRAM timing are estimates; the kit has no LVS deck; and
after power-up `ahb_hready` must be high at one `hclk` edge while
`hresetn` is low.

Earlier releases are rebuilt from their release commits: `git checkout
50b3169` followed by `make signoff` rebuilds release 1.5 (run 031), `git checkout
c4744eb` followed by `make signoff` rebuilds release 1.3's layout and
release 1.4's metal-only change on it (run 028), `git checkout 554ca93`
release 1.3 (run 026), `git checkout 5b1cbdc` release 1.1's layout and
release 1.2's change on it (run 023), `git checkout 3f1a1a0` release 1.1
alone (run 021), and `git checkout 33124bc` release 1.0 (1105.92 MHz only,
run 015). The cell-adding stage of release 1.2 (`flow/eco_change.tcl`), the
metal-only stage of release 1.4 (`flow/eco_metal.tcl`) and the cone report
(`scripts/eco_cone.py`) stay for a later change.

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
with the whole bench at 739.8 ps), runs every unit bench, B's wrapper bench
with its failing one-half write, the directed start-capture, clock-relation
and reset-at-DONE cases at both grades, compares the port traces of the 4:1
RTL and B's RTL over the twelve bench runs at both periods with the
comparison's self-test, and takes each layout through synthesis and
placement, checks its floorplan and scan targets with the pin order (and a
copy with two bits swapped, which must fail, and B's bump sites),
proves its placed netlist equal to the RTL, and runs the early sign-off on
it under both grades. `make units` runs the unit benches, `make bench` the
top-level bench in the four-state simulator, `make full-sweep` the 138-root
sweep that the specification quotes, and `make project-checks` the
project's own checks. `LEVEL=prach_b BUILD_DIR=build/b` gives any target on
derivative B.

`make signoff` builds both layouts from synthesis to GDS and their hand-off
views (GDS, abstract LEF, SS and FF Liberty of modes func and shift,
netlists, SPEF, the SDC of each grade and mode, in `build/views` for the 4:1 block and `build/b/views` for
B, both under the top name `prach`), runs the sign-off command under the
four configurations side by side, the checks that serve both layouts once,
and then each project check on both layouts: the power breakdown of each
run, the reset X check on the RTL and the final netlist, the scan shift
through all chains, the stall and broadcast figures and the worst paths at
each grade, the SLVT share, the floorplan and scan targets on the routed
layout, the equivalence of each final netlist with its RTL, the read-back
of the views in both modes by port with its self-test, the slew at every
clock-tree pin against the constraints' limit, the clock arrivals of every
SDC view against `doc/clock_arrivals.csv`, and the pin tables of the
integration notes against the abstracts. Each part runs even when another
fails. `make
release` then applies the release bars of the four configurations, `make
picture` draws the pictures in `runs/`, and `make hold-budget` gives the
hold deficit of the tree before repair. Stages are redone when the content
of their inputs changes (`tools/README.rst`, section 3).
