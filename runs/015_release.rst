.. =============================================================================
.. 015_release.rst : release run of release 1.0
.. =============================================================================

Run 015: release run
====================

Commit ``33124bc`` was cloned afresh beside the locked limits, and ``make
signoff SIGNOFF_CORES=8`` was run in it with an empty build folder, followed
by ``make release`` on the same layout. The flow took 2 minutes from
synthesis to the views, the sign-off command 15 minutes, and the project's
checks, the read-back and the worst paths 3 minutes, 20 minutes in all. The
release bars took another 12 minutes.

The final DEF equals run 014's byte for byte, so every figure of the
closure record (run 014) holds for this run too. The read-back of the
views and the worst-path reports are identical as well.

1 Verdicts
----------

``make signoff`` ended ``signoff: every part passed`` and ``make release``
exited 0. The sign-off command's lines of the whole run were the following.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  crossings    8 of 8 items passed, 93 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   13 of 13 items passed, 123 s
    PASS  slack        45 of 45 items passed, 126 s
    PASS  corners      11 of 11 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  lvs          7 of 7 items passed, 155 s
    PASS  macros       11 of 11 items passed, 401 s
    PASS  bench        16 of 16 items passed, 407 s
    PASS  clocks       16 of 16 items passed, 464 s
    PASS  constrained  19 of 19 items passed, 464 s
    PASS  exceptions   3 of 3 items passed, 464 s
    PASS  sdc          21 of 21 items passed, 465 s
    PASS  routing      6 of 6 items passed, 470 s
    PASS  coverage     3 of 3 items passed, 580 s
    PASS  gatesim      24 of 24 items passed, 612 s
    PASS  drc          3 of 3 items passed, 620 s
    PASS  power        4 of 4 items passed, 677 s
    PASS  ir           2 of 2 items passed, 734 s
    PASS  mutants      2 of 2 items passed, 779 s
    PASS  rtl          7 of 7 items passed, 893 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars (``--release``) gave the following verdict on the same
layout.

::

    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks gave the following lines.

::

    XCHECK PASS: 0 unknown of 2456 output samples        (RTL and netlist, res_tready high and low)
    SCAN PASS: 16 chains, 160 bits each, longest 434 flops
    FIGURE stall_slack_ps 362 / stall_slew_ps 142 / broadcast_slack_ps 489 / broadcast_slew_ps 195
    VT SHARE PASS: 29.6% SLVT of 46676 cells, limit 32%
    73 checks, 0 failed                                  (floorplan and scan targets, routed DEF)
    Verdict: EQUIVALENT (exit 0)                         (final netlist against the RTL)
    ports timed: 299 in the block, 299 through the model (read-back, SS and FF)
    WORST PATHS PASS                                     (SS and FF, mode func)

2 Not checked
-------------

The antenna check is not applicable, because the kit has no antenna rules,
and the sign-off command's DRC deck ran on 48 of the die's 240 windows. The
SRAM-dependent figures are estimates, as listed in the release document.
