# Murchison-PRACH

Murchison-PRACH is the PRACH preamble correlator and peak search of a 5G NR
base-station conformance tester. It accumulates one PRACH occasion of four
antennas, correlates it in the frequency domain against a sweep of
Zadoff-Chu roots (139-point short sequences), and reports every cyclic shift
whose peak clears the threshold, with its timing advance in 1/16 sample. It is
hardened on ASAP7 as one flat macro, `prach`, with seven SRAMs (nine macros)
and a 1105.92 MHz core clock.

![Placed layout](runs/layout.png)

*Placed design of run 002 (289.44 x 72.36 um): ingest SRAMs along the north
edge, transform and power-delay SRAMs along the south edge.*

## Status

The design is **not signed off**. The RTL, its reference model, the
testbench and the flow through placement are in place; clock trees, routing
and the full sign-off run are open. Figures come from commit `d73ebdb` unless
a row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 904.2 ps, 27 ps uncertainty | WNS +29.4 ps, ideal clocks | 002 placement | open (not routed) |
| Hold at FF | 8 ps uncertainty | not run | | open |
| HCLK | 4.0 ns, asynchronous | crossings bounded at 904.2 ps, met | 002 placement | open (not routed) |
| Modes | func and shift at 100 MHz | func placed; shift not timed | 002 | open |
| Scan | 16 chains, clock gating throughout | 16 chains (15 on clk, 1 on hclk) | 002 | met at placement |
| Utilization | 54% in a 4:1 outline | 52.4% placed (53.9% with tree and hold growth) | 002 | open |
| Layers | M1 to M7 signals, M8 and M9 power | not routed | | open |
| SLVT share | at most 32% of cells | 27.5% | 002 | met at placement |
| Static IR drop | 2% per rail | not run | | open |
| Correlation time per lane | at most 1,152 cycles | 773 cycles (unit bench) | lane unit bench | met in RTL |
| 16-root sweep | under 40,000 cycles | not yet from the top-level bench | | open |
| Cell count | about 50,000 | 36,978 synthesized, 39,609 placed | 001, 002 | 20% below the plan, not padded |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model, own SRAM and clock-gate simulation models |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches, reset X check, scan shift bench |
| `constraints/` | SDC of modes func and shift |
| `flow/` | floorplan, grid, pins, scan, placement stages |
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
bench and mutant checks, takes the design through synthesis and placement,
checks the floorplan and scan targets, proves the placed netlist equal to the
RTL, and runs the early sign-off on the placed design. `make units` runs the
unit benches, `make bench` the top-level bench in the four-state simulator,
and `make project-checks` the project's own checks.
