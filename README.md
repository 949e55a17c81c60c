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

*Release 1.4's layout (run 028), die 293.76 x 73.44 um: ingest SRAMs along
the north edge, lane and power-delay SRAMs along the south edge, standard
cells coloured by unit. The routed picture is `runs/layout_routed.png`,
`runs/layout_spares.png` shows the 44 clusters of spare cells (yellow), and
`runs/layout_change.png` the eleven spares that release 1.4 uses, beside the
control unit.*

## Status

Release 1.4 is **signed off at both grades**. It closes review finding G2
by a change in the metal layers alone on release 1.3's layout: an AHB reset
alone now drops a captured START that waits for its arm, and VERSION reads
0x0001_0202 (`doc/release.rst`, section 1). Eleven spare gates and one
rewired pin carry the change, and no cell is added, removed, moved or
resized. Run 028 took commit `c4744eb` from a clean checkout with an empty
build folder. `make signoff` rebuilt release 1.3's layout, signed it off
under `signoff/prach.toml` and `signoff/prach_fast.toml`, applied the change,
signed the changed layout off under `signoff/prach_eco.toml` (1105.92 MHz)
and `signoff/prach_fast_eco.toml` (1351.68 MHz), all four ending SIGNOFF PASS, and ran
every project check on both layouts at both grades, every one passing. `make release`
applied the release bars of all four with SIGNOFF PASS. Local CI on that commit passed in 16.5 minutes. Every figure below comes
from run 028 unless another run is named.

| Target | Specification | Release 1.4, 1105.92 MHz | Release 1.4, 1351.68 MHz | Release 1.3 (run 026) | State |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 904.2 or 739.8 ps, 27 ps uncertainty | WNS +178.5 ps, TNS 0 | WNS +14.1 ps, TNS 0 | +178.6 and +14.2 ps | met |
| Hold at FF | 8 ps uncertainty | WNS +7.8 ps (func and shift) | the same layout | +7.8 ps | met |
| HCLK | 4.0 ns, asynchronous, 120 ps setup uncertainty | met in func and shift; every crossing listed and bounded | the same | met | met |
| Modes | func, and scan shift at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF | the same | met |
| Scan | 16 chains, clock gating throughout | 16 chains (15 of 434 or 435 flops on clk, 215 on hclk), shift simulation clean, no spare flop in a chain | the same layout | the same | met |
| Input and output delays | spectrum 400 / 450 ps, results 360 / 500 ps, AHB 1.8 ns | worst margin +178.5 ps | worst margin +14.1 ps | +178.6 and +14.2 ps | met |
| Utilization | 54%, fixing the 4:1 outline | 54.3% in the fixed die of 293.76 x 73.44 um, spare cells included | the same layout | 54.3% | met |
| Layers | M1 to M7 signals, M8 and M9 power | routed nets on M1 to M7 only, the change on M2 to M4 | the same layout | the same | met |
| SLVT share | at most 32% of cells | 20.7% of 46,048 cells, 21.1% of the 45,312 functional cells | the same layout | 20.7% and 21.1% | met |
| Static IR drop | 2% per rail | VDD 1.24% (estimate) | VDD 1.50% (estimate) | the same | met |
| Power at TT on the workload | at most 47.8 and 55.2 mW | 44.81 mW over 26,762 ns | 51.38 mW over 21,943 ns | the same | met |
| Metal-only change | cells added, removed, moved, resized 0; nets rerouted at most the trial's 24 | 0, 0, 0, 0; 24 nets | the same layout | \- | met |
| Stall and broadcast paths, worst slack and slew | reported from the routed design | stall +358 ps, 122 ps; broadcast +587 ps, 176 ps (trial, run 027) | stall +194 ps, 122 ps; broadcast +422 ps, 176 ps (run 027) | +358 / +587 ps and +194 / +422 ps | reported |
| Correlation time per lane | at most 1,152 cycles, no more than 773 | 773 cycles (bench run workload) | 773 cycles | 773 cycles | met |
| 16-root sweep | under 40,000 cycles, no more than 29,087 | 29,087 cycles (26.3 us) | 29,087 cycles (21.5 us) | the same | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 27 of 30, 18 of 20 | met |
| Cell count | about 50,000 | 39,507 synthesized (patched copy), 46,048 placed | the same layout | 40,482 and 46,048 | 20% below the plan, not padded |

The power breakdown by class of release 1.3, which release 1.4 keeps to
within 0.001 mW, is in `doc/release.rst`, section 2, and run 025.

Nothing is open against the specification at either grade. Known
weaknesses, listed with their reasons in `doc/release.rst`, sections 1.4,
2.4, 3.4, 4.5 and 5.5: the reconnection list was written by hand from the
cone report and names nets of release 1.3's netlist, and its proof rests on
the cone script and the equivalence checker; the metal-only stage maps gates
only and refuses a spare flop; with G2 closed, mutant 12 of the whole draw
(the start capture loading `cfg` outside the capture cycle) can no longer
change an output, and four mutants of the whole draw survive, one of which
shows only when BUSY and CORE_RESET cross a cycle apart (the register
block's unit bench catches it); of the two survivors of the control draw,
both in the lanes, one cannot change an output and the other fails only a
first pass after power-up or after a reset inside a load (the lane's unit
bench catches it); the patched bench marks the `reset_cdc` trials of the
changed case by a band of offsets; the faster grade holds with 14.1 ps of
setup slack and 7.8 ps of hold slack; the SRAMs are placeholder memories
with typical-only views, so power, drop and SRAM timing are estimates; the
kit has no LVS deck; the timing models leave out mode shift and the derate
on delay arcs; and after power-up `ahb_hready` must be high at one `hclk`
edge while `hresetn` is low.

Release 1.3 is rebuilt and signed off by the same `make signoff`, and by
`git checkout 554ca93` followed by `make signoff` (run 026). Earlier
releases are rebuilt from their release commits: `git checkout 5b1cbdc`
followed by `make signoff` rebuilds release 1.1's layout and release 1.2's
change on it (run 023), `git checkout 3f1a1a0` release 1.1 alone (run 021),
and `git checkout 33124bc` release 1.0 (1105.92 MHz only, run 015). The
cell-adding change stage of release 1.2 (`flow/eco_change.tcl`) stays for a
later change that needs new cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, releases |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model, own SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `eco/` | release 1.4's RTL and test patches, the start-capture unit bench, the spare-cell reconnection list, the design files of the patched copy |
| `tests/` | unit benches, reset X check, scan shift bench, port-trace module |
| `constraints/` | SDC of modes func (one file for each grade) and shift |
| `flow/` | floorplan, grid, pins, scan, spare cells, placement, clock tree, routing, final repairs and threshold recovery, cell-adding and metal-only change stages, view stages |
| `scripts/` | table generator, floorplan check, project checks, port-trace comparison, power breakdown, hold budget, layout picture, cone of an engineering change |
| `signoff/` | sign-off configurations of both grades and both layouts, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The project needs the `signoff` command, the synthesis, layout, simulation
and equivalence tools listed in `tools/README.rst`, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Results go to `build/`.

The test command, which CI runs, is:

    make test

It checks the generated tables, makes the patched copy of release 1.4 in
`build/eco/src`, runs the sign-off command's lock, design, bench, coverage
and mutant checks under `signoff/prach.toml` and its lock, design and bench
checks under `signoff/prach_fast.toml`, `signoff/prach_eco.toml` and
`signoff/prach_fast_eco.toml` (the fast grades with the whole bench at 739.8
ps), runs every unit bench on the released and the patched sources, the
start-capture cases on both RTLs, compares the port traces of release 1.2's
RTL and the current RTL, and of release 1.3's RTL and the patched RTL, over
the twelve bench runs at both periods, takes the design through synthesis
and placement, checks the floorplan and scan targets, proves the placed
netlist equal to the RTL, and runs the early sign-off on the placed design
under both grades. `make units` runs the unit benches, `make bench` the
top-level bench in the four-state simulator, `make full-sweep` the 138-root
sweep that the specification quotes, and `make project-checks` the
project's own checks.

`make signoff` builds release 1.3's layout from synthesis to GDS, applies
release 1.4's metal-only change to it (`make eco-gds`: the cone of the
patched copy, `eco/reconnect.tcl` on release 1.3's final database, the
proof of the cone), builds the hand-off views of both layouts (GDS,
abstract LEF, SS and FF Liberty, netlists, SPEF, the SDC of each grade and
mode, in `build/views` and `build/eco/views`, the latter being release
1.4's), runs the sign-off command under the four configurations side by
side, and then each project check on both layouts: the power breakdown of
each run, the port-trace comparisons and their tests on bad inputs, the
start-capture cases, the reset X check on the RTL and the final netlist,
the scan shift through all chains, the stall and broadcast figures and the
worst paths at each grade, the SLVT share, the floorplan and scan targets
on the routed layout, the spare rule's self-test, the equivalence of each
final netlist with its RTL, and the read-back of the views. Each part runs
even when another fails. `make release` then applies the release bars of
the four configurations, `make picture` draws the pictures in `runs/`, and
`make hold-budget` gives the hold deficit of the tree before repair. Stages
are redone when the content of their inputs changes (`tools/README.rst`,
section 3).

