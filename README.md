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

*The 4:1 block (run 029, top) and derivative B (run 030, bottom): ingest
SRAMs along the north edge, lane and power-delay SRAMs along the south edge,
standard cells coloured by unit. The routed pictures are
`runs/layout_routed.png` and `runs/layout_b_routed.png`, and
`runs/layout_spares.png` and `runs/layout_b_spares.png` show the clusters of
spare cells (yellow).*

## Status

Release 1.5 makes release 1.4's change the mainline RTL, rebuilds the 4:1
block from it, and adds derivative B (`doc/release.rst`, section 1). Both
layouts are **signed off at both grades**. Run 031 took the release commit
`50b3169` from a clean checkout with an empty build folder: `make signoff`
built both layouts, ended SIGNOFF PASS under `signoff/prach.toml`,
`signoff/prach_fast.toml`, `signoff/prach_b.toml` and
`signoff/prach_b_fast.toml` (29 checks passed each), and ran every project
check on both layouts at both grades, every one passing, in 69 minutes.
`make release` applied the release bars of all four with SIGNOFF PASS. Its
final DEFs equal those of runs 029 (4:1 block) and 030 (B) byte for byte,
and every figure below comes from those runs, built at commit `c3ffff5`,
unless another run is named. Local CI on the release commit passed in 17.8 minutes.

| Target | Specification | 4:1 block, 1105.92 MHz | 4:1 block, 1351.68 MHz | B, 1105.92 MHz | B, 1351.68 MHz | Release 1.4 (run 028) | State |
|---|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 904.2 or 739.8 ps, 27 ps uncertainty | WNS +190.0 ps, TNS 0 | WNS +32.9 ps, TNS 0 | WNS +202.4 ps, TNS 0 | WNS +38.2 ps, TNS 0 | +178.5 and +14.1 ps | met |
| Hold at FF | 8 ps uncertainty | WNS +8.7 ps (func and shift) | the same layout | WNS +7.3 ps | the same layout | +7.8 ps | met |
| HCLK | 4.0 ns, asynchronous, 120 ps setup uncertainty | met in func and shift; every crossing listed and bounded | the same | the same | the same | met | met |
| Modes | func, and scan shift at 100 MHz | both timed at SS, TT and FF | the same | the same | the same | the same | met |
| Scan | 16 chains, clock gating throughout | 16 chains (15 of 434 or 435 flops on clk, 215 on hclk), shift simulation clean | the same layout | the same | the same layout | the same | met |
| Input and output delays | spectrum 400 / 450 ps, results 360 / 500 ps, AHB 1.8 ns | worst margin +190.0 ps | worst margin +32.9 ps | worst margin +202.4 ps | worst margin +38.2 ps | +178.5 and +14.1 ps | met |
| Outline and utilization | 54%; 4:1 die 21,573.7 um2, B's 2:1 die 21,499.1 um2 | 54.6% in 293.76 x 73.44 um | the same layout | 54.4% in 207.36 x 103.68 um | the same layout | 54.3% | met |
| Layers | M1 to M7 signals, M8 and M9 power | routed nets on M1 to M7 only | the same layout | the same | the same layout | the same | met |
| SLVT share | at most 32% of cells | 19.9% of 46,541 cells, 20.2% of functional cells | the same layout | 21.3% of 46,506, 21.7% | the same layout | 20.7% and 21.1% | met |
| Static IR drop | 2% per rail | VDD 1.14%, VSS 0.94% (estimate) | 1.32%, 1.12% | 1.17%, 0.92% | 1.39%, 1.10% | 1.24% and 1.50% | met |
| Power at TT on the workload | at most 47.8 and 55.2 mW | 45.51 mW | 52.23 mW | 44.98 mW | 51.64 mW | 44.81 and 51.38 mW | met |
| Stall path, worst slack and slew | reported from the routed design | +370 ps, 131 ps | +205 ps, 131 ps | +295 ps, 106 ps | +131 ps, 106 ps | +358 and +194 ps | reported |
| Broadcast path, worst slack and slew | reported from the routed design | +598 ps, 146 ps | +434 ps, 146 ps | +618 ps, 113 ps | +453 ps, 113 ps | +587 and +422 ps | reported |
| Correlation time per lane | at most 1,152 cycles, no more than 773 | 773 cycles | 773 cycles | 773 cycles | 773 cycles | 773 cycles | met |
| 16-root sweep | under 40,000 cycles, no more than 29,087 | 29,087 cycles (26.3 us) | 29,087 cycles (21.5 us) | 29,087 cycles | 29,087 cycles | the same | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | the same | met |
| Cell count | about 50,000 | 39,507 synthesized, 46,541 placed | the same layout | 40,514 and 46,506 | the same layout | 39,507 and 46,048 | 20% below the plan, not padded |

The power breakdown by class and unit is in the integration notes,
section 5, and the cell count's difference from release 1.3 is explained in
run 029, section 1.

Nothing is open against the specification at either grade on either
layout. Known weaknesses, listed with their reasons in `doc/release.rst`,
sections 1.4 to 6.5: the start capture needs an `hclk` period longer than
one `clk` period and a flop's window, beyond which a START right after an
AHB reset can hang until a core reset (interface specification, section 9);
four mutants of the whole draw and two of the control draw survive the
locked bench on both layouts, and unit benches catch five of them while the
sixth cannot change any output; in B
the ingest's input registers lie mostly behind the ingest macros and the
margin above their outer corners is the most crowded spot of global
routing; the AHB registers lie where the placer puts them, not at the west
end; the bit order along each edge is the pin placer's; B's wrapper and
model are not in the lock yet; the 4:1 block's new clock tree costs 0.93 mW
more than release 1.3's; the SRAMs are placeholder memories with
typical-only views, so power, drop and SRAM timing are estimates; the kit
has no LVS deck; the timing models leave out mode shift and the derate on
delay arcs; and after power-up `ahb_hready` must be high at one `hclk` edge
while `hresetn` is low.

Earlier releases are rebuilt from their release commits: `git checkout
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
| `tests/` | unit benches, B's wrapper bench, reset X check, scan shift bench, port-trace module |
| `constraints/` | SDC of modes func (one file for each grade) and shift |
| `flow/` | each level's settings (`flow/levels/`), floorplan, grid, pins, scan, spare cells, placement, clock tree, routing, final repairs and threshold recovery, cell-adding and metal-only change stages, view stages |
| `scripts/` | table generator, floorplan check, project checks, port-trace comparison, power breakdown, hold budget, layout picture, bump sites, cone of an engineering change |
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
placement, checks its floorplan and scan targets (and B's bump sites),
proves its placed netlist equal to the RTL, and runs the early sign-off on
it under both grades. `make units` runs the unit benches, `make bench` the
top-level bench in the four-state simulator, `make full-sweep` the 138-root
sweep that the specification quotes, and `make project-checks` the
project's own checks. `LEVEL=prach_b BUILD_DIR=build/b` gives any target on
derivative B.

`make signoff` builds both layouts from synthesis to GDS and their hand-off
views (GDS, abstract LEF, SS and FF Liberty, netlists, SPEF, the SDC of each
grade and mode, in `build/views` for the 4:1 block and `build/b/views` for
B, both under the top name `prach`), runs the sign-off command under the
four configurations side by side, the checks that serve both layouts once,
and then each project check on both layouts: the power breakdown of each
run, the reset X check on the RTL and the final netlist, the scan shift
through all chains, the stall and broadcast figures and the worst paths at
each grade, the SLVT share, the floorplan and scan targets on the routed
layout, the equivalence of each final netlist with its RTL, and the
read-back of the views. Each part runs even when another fails. `make
release` then applies the release bars of the four configurations, `make
picture` draws the pictures in `runs/`, and `make hold-budget` gives the
hold deficit of the tree before repair. Stages are redone when the content
of their inputs changes (`tools/README.rst`, section 3).
