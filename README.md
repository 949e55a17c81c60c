# Murchison-PRACH

Murchison-PRACH is the PRACH preamble correlator and peak search of a 5G NR
base-station conformance tester. It accumulates one PRACH occasion of four
antennas, correlates it in the frequency domain against a sweep of
Zadoff-Chu roots (139-point short sequences), and reports every cyclic shift
whose peak clears the threshold, with its timing advance in 1/16 sample. It is
hardened on ASAP7 as one flat macro, `prach`, with two correlation lanes and
seven SRAMs (nine macros). One layout serves two speed grades of the core
clock: 1105.92 MHz and 1351.68 MHz.

![Floorplan of the routed design](runs/layout.png)

*Release 1.2's layout (run 023), die 293.76 x 73.44 um: ingest SRAMs along
the north edge, lane and power-delay SRAMs along the south edge, standard
cells coloured by unit. The routed picture is `runs/layout_routed.png`, and
`runs/layout_change.png` shows the 35 cells that release 1.2's change added
(yellow) among the control unit's.*

## Status

Release 1.2 is **signed off at both grades**. It changes the status rules of
the AHB register block (DONE and ABORT exclusive after each accepted START,
a revision field in VERSION; interface specification, section 11) as an
engineering change on release 1.1's routed layout: 35 cells added, 22
removed, none moved (run 022). Run 023 took commit `5b1cbdc` from a clean
checkout with an empty build folder. `make signoff` rebuilt release 1.1's
layout and ended SIGNOFF PASS under `signoff/prach.toml` and
`signoff/prach_fast.toml`, applied the change and ended SIGNOFF PASS under
`signoff/prach_eco.toml` (1105.92 MHz) and `signoff/prach_fast_eco.toml`
(1351.68 MHz), with every project check passing on both layouts at each
grade. `make release` then applied the release bars of both release 1.2
configurations with SIGNOFF PASS. Every figure below comes from run 023
unless another run is named. The commits after `5b1cbdc` change only
documents. Release 1.2 is described in `doc/release.rst`, section 1.

| Target | Specification | Release 1.2, 1105.92 MHz | Release 1.2, 1351.68 MHz | Release 1.1 (run 021) | State |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 904.2 or 739.8 ps, 27 ps uncertainty | WNS +177.6 ps, TNS 0 | WNS +13.2 ps, TNS 0 | +177.7 and +13.3 ps | met |
| Hold at FF | 8 ps uncertainty | WNS +7.1 ps (func and shift) | the same layout | +7.1 ps | met |
| HCLK | 4.0 ns, asynchronous, 120 ps setup uncertainty | met in func and shift; every crossing listed and bounded | the same | met | met |
| Modes | func, and scan shift at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF | the same | met |
| Scan | 16 chains, clock gating throughout | 16 chains (15 of 433 or 434 flops on clk, 215 on hclk), shift simulation clean | the same layout | 213 on hclk | met |
| Input and output delays | spectrum 400 / 450 ps, results 360 / 500 ps, AHB 1.8 ns | worst margin +177.6 ps (res_tready) | worst margin +13.2 ps (res_tready) | +177.7 and +13.3 ps | met |
| Utilization | 54%, fixing the 4:1 outline | 53.5% in the fixed die of 293.76 x 73.44 um | the same layout | 53.5% | met |
| Layers | M1 to M7 signals, M8 and M9 power | routed nets on M1 to M7 only, grid above M7 unchanged | the same layout | the same | met |
| SLVT share | at most 32% of cells | 29.9% of 45,278 cells | the same layout | 29.9% of 45,265 | met |
| Static IR drop | 2% per rail | VDD 1.35% (estimate) | VDD 1.61% (estimate) | the same | met |
| Stall path, worst slack and slew | reported from the routed design | +500 ps, 106 ps | +336 ps, 106 ps | +499 and +335 ps, 106 ps | reported |
| Broadcast path, worst slack and slew | reported from the routed design | +556 ps, 119 ps | +392 ps, 119 ps | +557 and +392 ps, 119 ps | reported |
| Correlation time per lane | at most 1,152 cycles | 773 cycles (bench run workload) | 773 cycles | 773 cycles | met |
| 16-root sweep | under 40,000 cycles | 29,087 cycles (26.3 us) | 29,087 cycles (21.5 us) | the same | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | met |
| Cell count | about 50,000 | 39,165 synthesized (patched copy), 45,278 placed | the same layout | 40,030 and 45,265 | 20% below the plan, not padded |

Power at TT on the workload is 50.9 mW at 1105.92 MHz and 58.8 mW at
1351.68 MHz, of which the SRAMs take about 31 and 35 mW (estimates). The
release 1.2 bench runs at 904.2 ps under `prach_eco` and at 739.8 ps under
`prach_fast_eco`. A clean `make signoff` of both releases took 65 minutes
on 15 cores, with `make release` beside it (run 023). The run table and records are in
`runs/`.

Nothing is open against the specification at either grade. Known weaknesses,
listed with their reasons in `doc/release.rst`, sections 1.4, 2.5 and 3.5:
an AHB reset alone while a captured start waits for a stall lets the next
START run with the earlier configuration (specified, not changed, because
the core domain stays as released); three mutants of the whole draw
survive, one of which shows only when BUSY and CORE_RESET cross a cycle
apart (the register block's unit bench catches it), and the result FIFO's
control survivor cannot be shown at the ports (the control unit bench
catches it); the faster grade holds with 13.2 ps of
setup slack and 7.1 ps of hold slack; the SLVT share is 29.9% against a cap
of 32%; the SRAMs are placeholder memories with typical-only views, so
power, drop and SRAM timing are estimates; the kit has no LVS deck; the
timing models leave out mode shift and the derate on delay arcs; and after
power-up `ahb_hready` must be high at one `hclk` edge while `hresetn` is
low.

Release 1.1 is built and signed off by the same `make signoff`, from the
released `rtl/` and `tb/`, and `make release-1.1` applies its release bars.
Release 1.0 (1105.92 MHz only, run 015) is commit `33124bc`; `git checkout
33124bc` followed by `make signoff` rebuilds it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, releases |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model, own SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `eco/` | release 1.2's patches of the RTL, the testbench and a unit bench, the register-block unit bench, and the design descriptions of its two configurations |
| `tests/` | unit benches, reset X check, scan shift bench |
| `constraints/` | SDC of modes func (one file for each grade) and shift |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, ECO, release 1.2 change and view stages |
| `scripts/` | table generator, floorplan check, project checks, hold budget, layout picture, cone of the release 1.2 change |
| `signoff/` | sign-off configurations of both grades of each release, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The project needs the `signoff` command, the synthesis, layout, simulation
and equivalence tools listed in `tools/README.rst`, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Results go to `build/`.

The test command, which CI runs, is:

    make test

It checks the generated tables, runs the sign-off command's lock, design,
bench, coverage and mutant checks under `signoff/prach.toml`, and its lock,
design and bench checks under `signoff/prach_fast.toml` and under both
release 1.2 configurations on the patched copies. It runs every unit bench
on the patched copy, takes the design through synthesis and placement,
checks the floorplan and scan targets, proves the placed netlist equal to
the RTL, and runs the early sign-off on the placed design under both
grades. `make units` runs the unit benches on the released RTL, `make
eco-units` on the patched copy, `make bench` the top-level bench in the
four-state simulator, `make full-sweep` the 138-root sweep that the
specification quotes, and `make project-checks` the project's own checks.

Release 1.2 is a set of patches in `eco/` that make applies to copies of
`rtl/`, `tb/` and `tests/` under `build/eco/src` (`make eco-sources`), and a
change stage on release 1.1's routed database (`make eco-gds`, section 3 of
`tools/README.rst`). `make signoff` rebuilds release 1.1 from synthesis to
GDS and its views, runs the whole sign-off under both of its configurations
and the project's own checks, then applies the change, builds release 1.2's
hand-off views (GDS, abstract LEF, SS and FF Liberty, netlists, SPEF, the
SDC of each grade and mode, in `build/eco/views`) and does the same under
both release 1.2 configurations, each part even when another fails. `make
release` then applies the release bars of release 1.2's configurations to
the changed layout, `make release-1.1` those of release 1.1, and `make
hold-budget` gives the hold deficit of the tree before repair. Stages are
redone when the content of their inputs changes (`tools/README.rst`,
section 3).
