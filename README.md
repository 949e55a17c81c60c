# Murchison-PRACH

Murchison-PRACH is the PRACH preamble correlator and peak search of a 5G NR
base-station conformance tester. It accumulates one PRACH occasion of four
antennas, correlates it in the frequency domain against a sweep of
Zadoff-Chu roots (139-point short sequences), and reports every cyclic shift
whose peak clears the threshold, with its timing advance in 1/16 sample. It is
hardened on ASAP7 as one flat macro, `prach`, with seven SRAMs (nine macros)
and a 1105.92 MHz core clock.

![Routed layout](runs/layout.png)

*Routed design of run 011 (293.76 x 73.44 um): ingest SRAMs along the north
edge, transform and power-delay SRAMs along the south edge.*

## Status

The design is **not signed off**. The whole sign-off run on the routed design
(run 011) ends SIGNOFF OPEN: 27 checks pass and the one open item is the
mutant bar (25 of 30 caught against 26), listed with its survivors in
`signoff/pending`. Figures come from run 011, made from the RTL of commit
`730a470` with the flow of commit `51336a7`; that RTL is the candidate for
RTL freeze.

| Target | Specification | Measured (run 011) | State |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 904.2 ps, 27 ps uncertainty | WNS +55.0 ps, TNS 0 | met |
| Hold at FF | 8 ps uncertainty | WNS +10.7 ps (func and shift) | met |
| HCLK | 4.0 ns, asynchronous | met in func and shift; crossings bounded and listed | met |
| Modes | func, and scan shift at 100 MHz | both timed at SS, TT and FF | met |
| Scan | 16 chains, clock gating throughout | 16 chains of up to 434 flops (15 on clk, 1 on hclk), shift simulation clean | met |
| Input and output delays | as specified by port group | checked by the sign-off timing | met |
| Utilization | 54% in a 4:1 outline | 53.7% in 293.76 x 73.44 um | met, within the 1-point band of the floorplan check |
| Layers | M1 to M7 signals, M8 and M9 power | no signal above M7 | met |
| SLVT share | at most 32% of cells | 30.6% | met |
| Static IR drop | 2% per rail | VDD 1.46%, VSS 1.05% (estimate: SRAM views are typical only) | met |
| Stall path, worst slack and slew | reported | +399 ps, 110 ps | reported |
| Broadcast path, worst slack and slew | reported | +435 ps, 136 ps | reported |
| Correlation time per lane | at most 1,152 cycles | 773 cycles (bench run workload) | met |
| 16-root sweep | under 40,000 cycles | 29,087 cycles (bench run workload) | met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 | open |
| Cell count | about 50,000 | 36,688 synthesized, 46,147 routed | 20% below the plan before routing, not padded |

Power at TT is 50.2 mW, of which 30.9 mW are the SRAMs (13.5 mW of them
added by the specification's macro figures). Figures that rest on the SRAMs'
typical-only views are estimates. The run table and records are in `runs/`.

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
bench and mutant checks, takes the design through synthesis and placement,
checks the floorplan and scan targets, proves the placed netlist equal to the
RTL, and runs the early sign-off on the placed design. `make units` runs the
unit benches, `make bench` the top-level bench in the four-state simulator,
and `make project-checks` the project's own checks. `make signoff` rebuilds
the design from synthesis to GDS and the hand-off views (GDS, abstract LEF,
SS and FF Liberty, netlist, SPEF, SDC) and runs the whole sign-off and the
project's own checks; it takes about an hour on 8 cores.
