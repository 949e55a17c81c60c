.. =============================================================================
.. 041_release_1_8.rst : release run of release 1.8 from a clean checkout
.. =============================================================================

Run 041: release run of release 1.8 from a clean checkout
=========================================================

Run 041 cloned the release commit ``5aa15dd`` into an empty folder, with an
empty build folder and an empty home folder, and ran ``make signoff``. Once
the four sign-off runs had ended, ``make release`` ran beside the rest of
``make signoff``. Local CI ran on the same commit beside them.

1 First attempt
---------------

The first attempt stopped 20 minutes in, together with the local CI run that
shared the machine, with ``No space left on device``: the build folders of
earlier release and CI runs had filled the disk. Those folders were deleted,
and both runs were started again from empty folders.

::

    OSError: [Errno 28] No space left on device
    make[1]: *** [Makefile:253: signoff-runs] Error 1
    mkdir: cannot create directory 'build/sim': No space left on device

2 Verdicts
----------

Both layouts were rebuilt from synthesis, and both final DEFs are
byte-identical to those of run 040. The verdicts are listed below.

=====================================  ==============================================
Part                                   Verdict
=====================================  ==============================================
Sign-off command, ``prach``            SIGNOFF PASS, 29 checks passed, 5 not
                                       applicable (frozen, antenna, rebuilt, levels,
                                       faults)
Sign-off command, ``prach_fast``       SIGNOFF PASS, the same
Sign-off command, ``prach_b``          SIGNOFF PASS, the same
Sign-off command, ``prach_b_fast``     SIGNOFF PASS, the same
Project checks, both layouts           ``signoff: every part passed``, 71.7 minutes
                                       after the start
Release bars, four configurations      SIGNOFF PASS under each, ended 77.8 minutes
                                       after the start
Local CI on the release commit         passed in 1,538 s (25.6 minutes), beside the
                                       release run
=====================================  ==============================================

The sign-off figures equal those recorded in run 040, so ``record`` passed
under all four configurations.

3 Figures
---------

The figures are those of run 040, which the README and the release notes
give. The clock-tree pins' worst slew on the 4:1 block is 62.3 ps at SS and
52.1 ps at FF, and on B 50.3 and 32.0 ps, against 81.6, 73.1, 59.3 and 47.6
ps in release 1.7, since the tree no longer reaches 929 gates.
