.. =============================================================================
.. 026_release_1_3.rst : release 1.3 from a clean checkout
.. =============================================================================

Run 026: release 1.3
====================

Run 026 cloned commit ``554ca93`` into a new folder with an empty build
folder, ran ``make gds``, and then ``make signoff`` and ``make release``
side by side. The GDS stage took 3 minutes, ``make release`` 49 minutes and
``make signoff`` 56 minutes, on 15 cores with four for each sign-off run.

The final DEF and netlist equal run 025's byte for byte, so the figures of
run 025 are those of the release. The final stage's log read as follows.

::

    eco: routed setup WNS 4.0 ps, hold WNS 7.3 ps, 0 electrical violations
    eco: nothing to repair
    eco: 4479 SLVT cells to LVT, 1 of them undone, setup WNS 4.1 ps, hold WNS 7.9 ps, 0 electrical violations

1 Verdicts
----------

The verdict lines of the sign-off command and of each project check follow.

::

    SIGNOFF PASS prach: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    TRACE COMPARE PASS: 24 runs, 4104858 edges compared
    TRACE SELFTEST PASS: the deliberate bug shows as a difference on ahb_hrdata
    XCHECK PASS: 0 unknown of 4962 output samples        (RTL and netlist, res_tready high and low)
    SCAN PASS: 16 chains, 160 bits each, longest 435 flops
    STALL BROADCAST PASS                                 (each grade)
    VT SHARE PASS: 20.7% SLVT of 46048 cells, limit 32%
    VT SHARE PASS: 21.1% SLVT of 45301 functional cells, limit 32%
    FLOORPLAN PASS
    Verdict: EQUIVALENT (exit 0)                         (final netlist against the RTL)
    WORST PATHS PASS                                     (SS and FF at each grade)
    signoff: every part passed

``make release`` gave SIGNOFF PASS under both configurations with the same
counts. The clone stood in a folder without the locked limits beside it, so
the sign-off command marked the lock check not applicable. The lock check
was then run on the same clone with the locked limits beside it:

::

    PASS  lock         3 of 3 items passed, 0 s      (prach and prach_fast)

2 Figures
---------

The sign-off's figure lines of both configurations follow.

::

    prach:      power_mw=44.806 setup_slack_ns=0.17863 hold_slack_ns=0.007808 cell_area_um2=6945.7
                bench_sweep_cycles=29087 bench_correlation_cycles=773 synth_cells=40482
    prach_fast: power_mw=51.376 setup_slack_ns=0.014226 hold_slack_ns=0.007808 cell_area_um2=6945.7
                bench_sweep_cycles=29087 bench_correlation_cycles=773 synth_cells=40482

The goals held as below, with each bound in parentheses.

==============================  ==================  ==================
Goal                            1105.92 MHz         1351.68 MHz
==============================  ==================  ==================
``power_mw``                    44.806 (47.8)       51.376 (55.2)
``workload_ns``                 26,762 (26,770)     21,943 (21,950)
``bench_sweep_cycles``          29,087 (29,087)     29,087 (29,087)
``bench_correlation_cycles``    773 (773)           773 (773)
==============================  ==================  ==================

3 Not run here
--------------

The unit benches, the full sweep and CI's flow through placement are not
part of ``make signoff``. CI ran them on the commit that followed, as the
README gives. Nothing failed in this run.
