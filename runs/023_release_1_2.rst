.. =============================================================================
.. 023_release_1_2.rst : release run of release 1.2
.. =============================================================================

Run 023: release 1.2
====================

Release commit ``5b1cbdc`` was cloned afresh into a folder beside the locked
limits, with an empty build folder. ``make signoff`` ran in it: it rebuilt
release 1.1 from synthesis to GDS and its views, signed it off under both of
its configurations side by side on 4 cores each and ran every project check
on it, then applied release 1.2's change, built its views, signed the
changed layout off under both release 1.2 configurations and ran every
project check on it. Once the first sign-off runs had begun, ``make
release`` applied the release bars of both release 1.2 configurations to
the changed layout, beside them. ``make signoff`` took 65 minutes
and ``make release`` 30. The verdicts were these:

::

    make signoff, release 1.1:
    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS: 0 unknown of 4962 output samples        (RTL and netlist, res_tready high and low)
    SCAN PASS: 16 chains, 160 bits each, longest 434 flops
    STALL BROADCAST PASS                                   (904.2 ps and 739.8 ps)
    VT SHARE PASS: 29.9% SLVT of 45265 cells, limit 32%
    FLOORPLAN PASS
    Verdict: EQUIVALENT (exit 0)
    WORST PATHS PASS                                       (SS and FF, at each grade)

    make signoff, release 1.2:
    SIGNOFF PASS prach_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    XCHECK PASS: 0 unknown of 4962 output samples        (patched RTL and changed netlist, res_tready high and low)
    SCAN PASS: 16 chains, 160 bits each, longest 434 flops
    STALL BROADCAST PASS                                   (904.2 ps and 739.8 ps)
    VT SHARE PASS: 29.9% SLVT of 45278 cells, limit 32%
    FLOORPLAN PASS
    Verdict: EQUIVALENT (exit 0)                           (changed netlist against the patched RTL)
    read-back: 299 ports timed in the block, 299 through the model (SS and FF, at each grade)
    WORST PATHS PASS                                       (SS and FF, at each grade)
    signoff: every part passed

    make release:
    SIGNOFF PASS prach_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF of release 1.1 equals run 021's byte for byte, and the
changed layout equals run 022's. The record check compared each
configuration with its rows in ``runs/signoff.csv`` and passed. The frozen
check of both release 1.2 configurations gave 35 cells added, 22 removed,
none resized or moved and 119 nets rerouted, within the goals of the plan.

1 Figures beside release 1.1
----------------------------

The sign-off figures of both layouts are listed below.

====================  =================  =================  =================  =================
Figure                ``prach``          ``prach_eco``      ``prach_fast``     ``prach_fast_eco``
====================  =================  =================  =================  =================
Setup WNS at SS       +177.71 ps         +177.55 ps         +13.31 ps          +13.15 ps
Hold WNS at FF        +7.12 ps           +7.12 ps           +7.12 ps           +7.12 ps
Placed cells          45,265             45,278             45,265             45,278
Synthesized cells     40,030             39,165             40,030             39,165
Wire length           299,600 um         300,402 um         299,600 um         300,402 um
Power at TT           50.90 mW           50.90 mW           58.81 mW           58.81 mW
Coverage              98.5%, 97.0%       99.4%, 98.8%       98.5%, 97.0%       99.4%, 98.8%
Mutants               27/30, 18/20       27/30, 18/20       27/30, 18/20       27/30, 18/20
====================  =================  =================  =================  =================

The synthesized count of release 1.2 is that of the patched copy through
the same script, which restructures every unit a little. The layout keeps
release 1.1's cells but the 22 removed and the 35 added.

2 Not run
---------

The worst-path script was not run in mode ``shift``. The order-free case
of the window in which a core reset loses DONE is not reached in
simulation. The release bars of release 1.1 (``make release-1.1``) were not
applied in this run. Run 021 applied them to the same layout.
