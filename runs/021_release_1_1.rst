.. =============================================================================
.. 021_release_1_1.rst : release run of both grades
.. =============================================================================

Run 021: release 1.1
====================

Release commit ``3f1a1a0``, which adds run 020's recorded figures and
documents to the sources of run 020, was cloned afresh into a folder beside
the locked limits. ``make signoff`` ran in it with an empty build folder,
the two sign-off runs side by side on 4 cores each, and then ``make
release`` applied the release bars of both configurations to the same
layout. ``make signoff`` took 37 minutes and ``make release`` 29.
The verdicts were these:

::

    make signoff:
    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS: 0 unknown of 2456 output samples        (RTL and netlist, res_tready high and low)
    SCAN PASS: 16 chains, 160 bits each, longest 434 flops
    STALL BROADCAST PASS                                   (904.2 ps and 739.8 ps)
    VT SHARE PASS: 29.9% SLVT of 45265 cells, limit 32%
    FLOORPLAN PASS
    Verdict: EQUIVALENT (exit 0)
    WORST PATHS PASS                                       (SS and FF, at each grade)
    signoff: every part passed

    make release:
    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF equals that of run 020 byte for byte, and every figure
equals run 020's (section 1 of its record). The record check compared both
configurations with the rows that run 020 wrote and passed.

1 Tried after the closure run
-----------------------------

An ECO step took the 729 hold cells of the port paths out of run 020's
routed database and repaired hold again on the extracted clock tree, to
win back the setup that they cost. The repair put 650 back, since the
flow's own timing of the extracted layout still asked for them, and the
rerouted layout read +4.1 ps at 739.8 ps against +13.3 ps. The flow picks
one reference register for both corners in one session, where the sign-off
command picks one for each corner, which may explain the difference; that
was not looked into further. The step was not taken.

2 Not run
---------

Both grades share the layout, so the scan shift simulation, the reset X
check, the SLVT count, the floorplan check and the equivalence proof ran
once. The worst-path script was not run in mode ``shift``. The testbench
runs at 904.2 ps under both configurations (review table, F4).
