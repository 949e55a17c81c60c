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

*Run 020, whose layout run 021 rebuilt byte for byte, die 293.76 x 73.44 um:
ingest SRAMs along the north edge, lane and power-delay SRAMs along the south
edge, standard cells coloured by unit. The routed picture is
`runs/layout_routed.png`.*

## Status

Release 1.1 is **signed off at both grades**. Run 021 rebuilt release commit
`3f1a1a0` from a clean checkout with an empty build folder: `make signoff`
ended SIGNOFF PASS under `signoff/prach.toml` (1105.92 MHz) and under
`signoff/prach_fast.toml` (1351.68 MHz), with every project check passing at
each grade, and `make release` applied the release bars of both to the same
layout with SIGNOFF PASS. Every figure below comes from run 021. Release 1.1
is described in `doc/release.rst`, with the three steps that closed the
faster grade (runs 016 to 019). The commits after `3f1a1a0` change only
documents.

| Target | Specification | 1105.92 MHz (run 021) | 1351.68 MHz (run 021) | State |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 904.2 or 739.8 ps, 27 ps uncertainty | WNS +177.7 ps, TNS 0 | WNS +13.3 ps, TNS 0 | met |
| Hold at FF | 8 ps uncertainty | WNS +7.1 ps (func and shift) | the same layout | met |
| HCLK | 4.0 ns, asynchronous, 120 ps setup uncertainty | met in func and shift; every crossing listed and bounded | the same | met |
| Modes | func, and scan shift at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF | met |
| Scan | 16 chains, clock gating throughout | 16 chains (15 of 433 or 434 flops on clk, 213 on hclk), shift simulation clean | the same layout | met |
| Input and output delays | spectrum 400 / 450 ps, results 360 / 500 ps, AHB 1.8 ns | worst margin +177.7 ps (res_tready), +185.4 ps (spectrum in) | worst margin +13.3 ps (res_tready), +21.0 ps (spectrum in) | met |
| Utilization | 54%, fixing the 4:1 outline | 53.5% in the fixed die of 293.76 x 73.44 um (21,573.7 um2) | the same layout | met |
| Layers | M1 to M7 signals, M8 and M9 power | routed nets on M1 to M7 only | the same layout | met |
| SLVT share | at most 32% of cells | 29.9% of 45,265 cells | the same layout | met |
| Static IR drop | 2% per rail | VDD 1.35%, VSS 0.91% (estimate) | VDD 1.61%, VSS 1.07% (estimate) | met |
| Stall path, worst slack and slew | reported from the routed design | +499 ps, 106 ps | +335 ps, 106 ps | reported |
| Broadcast path, worst slack and slew | reported from the routed design | +557 ps, 119 ps | +392 ps, 119 ps | reported |
| Correlation time per lane | at most 1,152 cycles | 773 cycles (bench run workload) | 773 cycles | met |
| 16-root sweep | under 40,000 cycles | 29,087 cycles (26.3 us) | 29,087 cycles (21.5 us) | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | the same RTL | met |
| Cell count | about 50,000 | 40,030 synthesized, 45,265 placed | the same layout | 20% below the plan, not padded |

Power at TT on the workload is 50.9 mW at 1105.92 MHz and 58.8 mW at
1351.68 MHz, of which the SRAMs take about 31 and 35 mW (estimates). The whole run rebuilds
the design from synthesis to GDS and the views in about 3 minutes, and the
two sign-off runs side by side and the project's checks take about
37 minutes on 8 cores (run 021). The run table and records are in `runs/`.

Nothing is open against the specification at either grade. Known weaknesses,
listed with their reasons in `doc/release.rst`, sections 1.5 and 2.5: the
faster grade holds with 13.3 ps of setup slack and 7.1 ps of hold slack;
the SLVT share is 29.9% against a cap of 32%; three mutants survive that no
port or register can show, and two of the control draw, one of which the
control unit bench catches; the SRAMs are placeholder memories with typical-only
views, so power, drop and SRAM timing are estimates; the kit has no LVS
deck; the timing models leave out mode shift and the derate on delay arcs;
the locked testbench's `pause` run does not pass its coverage check at
739.8 ps, so the bench runs at 904.2 ps under both grades; and after
power-up `ahb_hready` must be high at one `hclk` edge while `hresetn` is
low.

Release 1.0 (1105.92 MHz only, run 015) is commit `33124bc`; `git checkout
33124bc` followed by `make signoff` rebuilds it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, releases |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model, own SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches, reset X check, scan shift bench |
| `constraints/` | SDC of modes func (one file for each grade) and shift |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, ECO and view stages |
| `scripts/` | table generator, floorplan check, project checks, hold budget, layout picture |
| `signoff/` | sign-off configurations of both grades, locked limits, pending items |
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
design and bench checks under `signoff/prach_fast.toml`, takes the design
through synthesis and placement, checks the floorplan and scan targets,
proves the placed netlist equal to the RTL, and runs the early sign-off on
the placed design under both configurations. `make units` runs the unit
benches, `make bench` the top-level bench in the four-state simulator, and
`make project-checks` the project's own checks. `make signoff` rebuilds the
design from synthesis to GDS and the hand-off views (GDS, abstract LEF, SS
and FF Liberty, netlists, SPEF, the SDC of each grade and mode) and runs the
whole sign-off under both configurations and the project's own checks, each
part even when another fails. `make release` then applies the release bars
of both configurations to the same layout, and `make hold-budget` gives the
hold deficit of the tree before repair. Stages are redone when the content
of their inputs changes (`tools/README.rst`, section 3).
