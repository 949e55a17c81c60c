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

*Release 1.3's layout (run 025), die 293.76 x 73.44 um: ingest SRAMs along
the north edge, lane and power-delay SRAMs along the south edge, standard
cells coloured by unit. The routed picture is `runs/layout_routed.png`, and
`runs/layout_spares.png` shows the 44 clusters of spare cells (yellow) among
the control unit's cells.*

## Status

Release 1.3 is **signed off at both grades**. It is a new build of the
layout with release 1.2's behaviour at every port in every cycle, 12% less
power on the sustained workload, and 44 clusters of spare cells for later
changes in the metal layers (`doc/release.rst`, section 1). Run 026 took
commit `554ca93` from a clean checkout with an empty build folder. `make
signoff` built the layout and ended SIGNOFF PASS under `signoff/prach.toml`
(1105.92 MHz) and `signoff/prach_fast.toml` (1351.68 MHz), with every
project check passing at each grade, and `make release` applied the release
bars of both with SIGNOFF PASS. Every figure below comes from run 025, whose
final DEF run 026 rebuilt byte for byte, unless another run is named. The
commits after `554ca93` change documents, CI's package list and the lane's
unit bench, which gained a case.

| Target | Specification | Release 1.3, 1105.92 MHz | Release 1.3, 1351.68 MHz | Release 1.2 (run 023) | State |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 904.2 or 739.8 ps, 27 ps uncertainty | WNS +178.6 ps, TNS 0 | WNS +14.2 ps, TNS 0 | +177.6 and +13.2 ps | met |
| Hold at FF | 8 ps uncertainty | WNS +7.8 ps (func and shift) | the same layout | +7.1 ps | met |
| HCLK | 4.0 ns, asynchronous, 120 ps setup uncertainty | met in func and shift; every crossing listed and bounded | the same | met | met |
| Modes | func, and scan shift at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF | the same | met |
| Scan | 16 chains, clock gating throughout | 16 chains (15 of 434 or 435 flops on clk, 215 on hclk), shift simulation clean, no spare flop in a chain | the same layout | 433 or 434, and 215 | met |
| Input and output delays | spectrum 400 / 450 ps, results 360 / 500 ps, AHB 1.8 ns | worst margin +178.6 ps (spec_tlast) | worst margin +14.2 ps (spec_tlast) | +177.6 and +13.2 ps (res_tready) | met |
| Utilization | 54%, fixing the 4:1 outline | 54.3% in the fixed die of 293.76 x 73.44 um, spare cells included | the same layout | 53.5% | met |
| Layers | M1 to M7 signals, M8 and M9 power | routed nets on M1 to M7 only | the same layout | the same | met |
| SLVT share | at most 32% of cells | 20.7% of 46,048 cells, 21.1% of the 45,301 functional cells | the same layout | 29.9% | met |
| Static IR drop | 2% per rail | VDD 1.24%, VSS 0.98% (estimate) | VDD 1.50%, VSS 1.19% (estimate) | 1.35% and 1.61% | met |
| Power at TT on the workload | at most 47.8 and 55.2 mW | 44.81 mW over 26,762 ns | 51.38 mW over 21,943 ns | 50.90 and 58.81 mW | met |
| Stall path, worst slack and slew | reported from the routed design | +358 ps, 122 ps | +194 ps, 122 ps | +500 and +336 ps, 106 ps | reported |
| Broadcast path, worst slack and slew | reported from the routed design | +587 ps, 176 ps | +422 ps, 176 ps | +556 and +392 ps, 119 ps | reported |
| Correlation time per lane | at most 1,152 cycles, no more than release 1.2's 773 | 773 cycles (bench run workload) | 773 cycles | 773 cycles | met |
| 16-root sweep | under 40,000 cycles, no more than release 1.2's 29,087 | 29,087 cycles (26.3 us) | 29,087 cycles (21.5 us) | the same | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | the same | met |
| Cell count | about 50,000 | 40,482 synthesized, 46,048 placed | the same layout | 40,030 and 45,278 | 20% below the plan, not padded |

The power by class before and after is listed below, in mW (runs 024 and
025, `make power-breakdown`). The SRAM figures rest on the macros' typical
views and the limits' fixed 13.5 mW, so all power figures are estimates.

| Class | 1.2, 1105.92 MHz | 1.3, 1105.92 MHz | 1.2, 1351.68 MHz | 1.3, 1351.68 MHz |
|---|---|---|---|---|
| SRAMs, fixed in the limits | 13.50 | 13.50 | 13.50 | 13.50 |
| SRAMs, from their views | 17.47 | 16.60 | 21.05 | 19.99 |
| Register clock pins | 6.32 | 2.68 | 7.71 | 3.26 |
| Clock tree buffers | 4.82 | 3.09 | 5.88 | 3.76 |
| Datapath | 4.69 | 4.17 | 5.68 | 5.07 |
| Registers, data | 2.11 | 1.85 | 2.56 | 2.25 |
| Clock gates | 0.50 | 1.56 | 0.61 | 1.90 |
| Repair buffers | 1.03 | 0.79 | 1.25 | 0.96 |
| Hold and delay cells | 0.47 | 0.57 | 0.57 | 0.70 |
| Total | 50.90 | 44.81 | 58.81 | 51.38 |

The saving comes from clock gates at the grain of each lane pipeline
stage's valid, a gate for each result FIFO slot, ingest reads that clock
only the macro of the antenna in use, ingest registers that load only with
new data, and SLVT cells swapped to LVT where the fast grade's slack allows
(run 025, section 3). Nothing changes at the pins, and a project check
compares the port traces of release 1.2's RTL and the current RTL over every
bench run at both periods.

Nothing is open against the specification at either grade. Known weaknesses,
listed with their reasons in `doc/release.rst`, sections 1.4, 2.4, 3.5 and
4.5: an AHB reset alone while a captured start waits for a stall lets the
next START run with the earlier configuration (review finding G2, open and
specified); three mutants of the whole draw survive, one of which shows only
when BUSY and CORE_RESET cross a cycle apart (the register block's unit
bench catches it), and of the two survivors of the control draw, both in
the lanes, one cannot change an output and the other fails only a first
pass after power-up or after a reset inside a load (the lane's unit bench
catches it); the faster
grade holds with 14.2 ps of setup slack and 7.8 ps of hold slack; the spare
cells are known to the scan and share checks by their names; the SRAMs are
placeholder memories with typical-only views, so power, drop and SRAM
timing are estimates; the kit has no LVS deck; the timing models leave out
mode shift and the derate on delay arcs; and after power-up `ahb_hready`
must be high at one `hclk` edge while `hresetn` is low.

Earlier releases are rebuilt from their release commits: `git checkout
5b1cbdc` followed by `make signoff` rebuilds release 1.1's layout and
release 1.2's change on it (run 023), `git checkout 3f1a1a0` release 1.1
alone (run 021), and `git checkout 33124bc` release 1.0 (1105.92 MHz only,
run 015). The engineering-change stage of release 1.2
(`flow/eco_change.tcl`, `scripts/eco_cone.py`) stays for a later change
that adds cells, and was last run for release 1.2. A change in the metal
layers alone needs a stage of its own, which this release does not have.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, releases |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model, own SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches, reset X check, scan shift bench, port-trace module |
| `constraints/` | SDC of modes func (one file for each grade) and shift |
| `flow/` | floorplan, grid, pins, scan, spare cells, placement, clock tree, routing, final repairs and threshold recovery, engineering change and view stages |
| `scripts/` | table generator, floorplan check, project checks, port-trace comparison, power breakdown, hold budget, layout picture, cone of an engineering change |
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
design and bench checks under `signoff/prach_fast.toml` (the whole bench at
739.8 ps), runs every unit bench, compares the port traces of release 1.2's
RTL and the current RTL over the twelve bench runs at both periods, takes the
design through synthesis and placement, checks the floorplan and scan
targets, proves the placed netlist equal to the RTL, and runs the early
sign-off on the placed design under both grades. `make units` runs the unit
benches, `make bench` the top-level bench in the four-state simulator, `make
trace-compare` the port-trace comparison, `make full-sweep` the 138-root
sweep that the specification quotes, and `make project-checks` the project's
own checks.

`make signoff` builds the layout from synthesis to GDS and its hand-off
views (GDS, abstract LEF, SS and FF Liberty, netlists, SPEF, the SDC of each
grade and mode, in `build/views`), runs the sign-off command under both
configurations side by side, and then each project check: the power
breakdown of both runs, the port-trace comparison and its test on a
deliberate bug, the reset X check on the RTL and the final netlist, the scan
shift through all chains, the stall and broadcast figures and the worst
paths at each grade, the SLVT share, the floorplan and scan targets on the
routed layout, the equivalence of the final netlist with the RTL, and the
read-back of the views. Each part runs even when another fails. `make
release` then applies the release bars of both configurations, `make
picture` draws the pictures in `runs/`, and `make hold-budget` gives the
hold deficit of the tree before repair. Stages are redone when the content
of their inputs changes (`tools/README.rst`, section 3).
