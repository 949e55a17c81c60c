.. =============================================================================
.. 028_release_1_4.rst : release run of release 1.4
.. =============================================================================

Run 028: release 1.4
====================

Commit ``c4744eb`` was cloned into an empty folder, with an empty build
folder and the locked limits beside it. ``make gds`` built release 1.3's
layout (2.5 minutes), then ``make signoff`` made the patched copy and its
synthesis, applied the metal-only change, built the views of both layouts,
ran the sign-off command under the four configurations side by side, and
ran every project check on both layouts (62 minutes in all). ``make
release`` started once the four sign-off runs had ended, beside the project
checks.

1 First attempt
---------------

The first release run, on commit ``292894e``, failed under ``prach_eco``
and ``prach_fast_eco`` with the lines below, while ``prach`` and
``prach_fast`` went on to pass.

::

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 27 named files do not exist: build/eco/src/rtl/prach_pkg.sv, ...

The trial (run 027) had worked in a build folder that already held the
patched copy and its synthesis. In a clean folder nothing asked for them
before the sign-off runs, since the layout stage reads only the committed
reconnection list. The sign-off, release and ``signoff`` targets now depend
on both, and the run was started again from the fixed commit.

2 Result
--------

Release 1.3's final DEF and release 1.4's changed DEF and netlist equal
those of run 027 byte for byte. The verdicts are listed below.

::

    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: every part passed

``make release`` on the same build, started 42 minutes into the run and ended at 81:

::

    SIGNOFF PASS prach_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lines of the project checks on release 1.4's layout:

::

    ECO VERIFY PASS: 461 endpoints compared, ... 301 proved by the solver ...
    capture-cases 0.9042 ns: 34 cases, 8 changed and 26 same, PASS
    capture-cases 0.7398 ns: 34 cases, 8 changed and 26 same, PASS
    TRACE COMPARE ECO PASS: 24 runs, 2689769 edges compared, 3 G2 cases passed with the traces agreeing,
        4 VERSION reads masked, 6 failed checks of release 1.3 accepted, G2 cases that ended a run: ...
    TRACE ECO SELFTEST PASS: bit 10 of VERSION shows on ahb_hrdata, a failure of release 1.3 without
        the prefix is refused, and the G2 difference outside its marks fails
    spares: 11 used, 429 unused, 44 tie cells
    SCAN PASS: 16 chains, 160 bits each, longest 435 flops
    VT SHARE PASS: 20.7% SLVT of 46048 cells, limit 32%
    VT SHARE PASS: 21.1% SLVT of 45312 functional cells, limit 32%
    pass  spare cells 11 used, 429 unused, 44 tie cells, 0 neither:
    SPARE SELFTEST PASS: 18 check runs on 6 copies ended as expected
    Verdict: EQUIVALENT (exit 0)

The figures of both layouts are listed below (sign-off, mode func, and the
project's stall and broadcast check).

==========================  ================  ================  ================  ================
Figure                      1.3 at 1105.92    1.4 at 1105.92    1.3 at 1351.68    1.4 at 1351.68
==========================  ================  ================  ================  ================
Setup WNS at SS (ps)        +178.6            +178.5            +14.2             +14.1
Hold WNS at FF (ps)         +7.8              +7.8              +7.8              +7.8
Power on the workload (mW)  44.806            44.806            51.376            51.377
Drop on VDD                 1.24%             1.24%             1.50%             1.50%
Stall slack, slew (ps)      +358, 122         +358, 122         +194, 122         +194, 122
Broadcast slack, slew (ps)  +587, 176         +587, 176         +422, 176         +422, 176
Frozen figures              \-                0, 0, 0, 0, 24    \-                0, 0, 0, 0, 24
Mutants, all and control    27/30, 18/20      26/30, 18/20      27/30, 18/20      26/30, 18/20
==========================  ================  ================  ================  ================

The frozen figures are cells added, removed, resized and moved, and nets
rerouted, against goals of 0, 0, 0, 0 and 24. The worst setup lost 0.1 to
0.2 ps and hold nothing. Through the views, only the AHB outputs' setup
moved by more than a picosecond, from 1,436.6 to 1,422.8 ps at SS, because
read-data bit 9 now runs through three spare gates of cluster c26. The
survivor that the whole draw gained, mutant 12, is explained in run 027.

3 Not run
---------

The sign-off command's antenna, rebuilt, levels and faults checks had
nothing to judge, as in release 1.3. The kit has no LVS deck beyond the
sign-off command's own, and no DRC deck beyond the flow's.
