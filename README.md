# Murchison-PRACH

Murchison-PRACH is the PRACH preamble correlator and peak search of a 5G NR
base-station conformance tester. It accumulates one PRACH occasion of four
antennas, correlates it in the frequency domain against a sweep of
Zadoff-Chu roots (139-point short sequences), and reports every cyclic shift
whose peak clears the threshold, with its timing advance in 1/16 sample. It is
hardened on ASAP7 as one flat macro, `prach`, with two correlation lanes,
seven SRAMs (nine macros) and a 1105.92 MHz core clock.

![Floorplan of the routed design](runs/layout.png)

*Run 015, die 293.76 x 73.44 um: ingest SRAMs along the north edge, lane and
power-delay SRAMs along the south edge, standard cells coloured by unit.
The routed picture is `runs/layout_routed.png`.*

## Status

The design is **signed off**. Run 015 rebuilt release commit `33124bc`
from a clean checkout with an empty build folder: `make signoff` ended
SIGNOFF PASS (29 checks passed, 5 not applicable) with every project check
passing, and `make release` applied the release bars to the same layout
with SIGNOFF PASS. Every figure below comes from run 015, whose final layout
equals that of the closure run 014 byte for byte. Release 1.0 is described
in `doc/release.rst`. The commits after `33124bc` change only documents.

| Target | Specification | Measured (run 015) | State |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 904.2 ps, 27 ps uncertainty | WNS +98.5 ps, TNS 0 | met |
| Hold at FF | 8 ps uncertainty | WNS +10.1 ps (func and shift) | met |
| HCLK | 4.0 ns, asynchronous, 120 ps setup uncertainty | met in func and shift; every crossing listed and bounded | met |
| Modes | func, and scan shift at 100 MHz | both timed at SS, TT and FF | met |
| Scan | 16 chains, clock gating throughout | 16 chains (15 of 433 or 434 flops on clk, 213 on hclk), shift simulation clean | met |
| Input and output delays | spectrum 400 / 450 ps, results 360 / 500 ps, AHB 1.8 ns | worst margins +98.5 ps (spectrum in), +116.7 ps (res_tready) | met |
| Utilization | 54%, fixing the 4:1 outline | 54.0% in the fixed die of 293.76 x 73.44 um (21,573.7 um2) | met |
| Layers | M1 to M7 signals, M8 and M9 power | routed nets on M1 to M7 only | met |
| SLVT share | at most 32% of cells | 29.6% of 46,676 cells | met |
| Static IR drop | 2% per rail | VDD 1.26%, VSS 0.93% (estimate: SRAM views are typical only) | met |
| Stall path, worst slack and slew | reported from the routed design | +362 ps, 142 ps | reported |
| Broadcast path, worst slack and slew | reported from the routed design | +489 ps, 195 ps | reported |
| Correlation time per lane | at most 1,152 cycles | 773 cycles (bench run workload) | met |
| 16-root sweep | under 40,000 cycles | 29,087 cycles (bench run workload) | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | met |
| Cell count | about 50,000 | 36,819 synthesized, 46,676 placed | 20% below the plan, not padded |

Power at TT on the workload is 50.5 mW, of which 30.9 mW are the SRAMs
(estimate). The whole run rebuilds the design from synthesis to GDS and the
views in about 3 minutes, and the sign-off command and the project's checks
take about 20 minutes on 8 cores. The run table and records are in `runs/`,
the release in `doc/release.rst`.

Nothing is open against the specification. Known weaknesses, listed with
their reasons in `doc/release.rst`, section 5: three mutants survive that
no port or register can show; the SRAMs are placeholder memories with
typical-only views, so power, drop and SRAM timing are estimates; the kit
has no LVS deck; the timing models leave out mode shift and the derate on
delay arcs; and after power-up `ahb_hready` must be high at one `hclk` edge
while `hresetn` is low.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model, own SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches, reset X check, scan shift bench |
| `constraints/` | SDC of modes func and shift |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, ECO and view stages |
| `scripts/` | table generator, floorplan check, project checks, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The project needs the `signoff` command, the synthesis, layout, simulation
and equivalence tools listed in `tools/README.rst`, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Results go to `build/`.

The test command, which CI runs, is:

    make test

It checks the generated tables, runs the sign-off command's lock, design,
bench, coverage and mutant checks, takes the design through synthesis and placement,
checks the floorplan and scan targets, proves the placed netlist equal to the
RTL, and runs the early sign-off on the placed design. `make units` runs the
unit benches, `make bench` the top-level bench in the four-state simulator,
and `make project-checks` the project's own checks. `make signoff` rebuilds
the design from synthesis to GDS and the hand-off views (GDS, abstract LEF,
SS and FF Liberty, netlist, SPEF, SDC) and runs the whole sign-off and the
project's own checks, each part even when another fails; it takes about
20 minutes on 8 cores. `make release` then applies the release bars to the
same layout. Stages are redone when the content of their inputs changes
(`tools/README.rst`, section 3).
