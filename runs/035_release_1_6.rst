.. =============================================================================
.. 035_release_1_6.rst : clean release run of release 1.6
.. =============================================================================

Run 035: release 1.6 from a clean checkout
==========================================

Run 035 cloned the release commit ``1fa5be5`` into an empty folder, with an
empty build folder, an empty home folder and the lock beside it. ``make
gds`` built the 4:1 block from synthesis to GDS, and ``make signoff`` then
built derivative B, the views of both layouts, ran the sign-off command
under the four configurations side by side, and ran every project check on
both layouts. ``make release`` started once the four sign-off runs had
ended. Local CI ran ``.ci/run`` on a fresh clone of the same commit with an
empty home folder, beside the release run.

1 Verdicts
----------

The verdict lines of the run are listed below.

::

    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_b_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: every part passed

The release bars of ``make release`` gave the lines below.

::

    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_b_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` ended 69.6 minutes into the run, and ``make release``, started 46.9 minutes in, ended 85.0 minutes in.
Local CI passed in 1,500 s (25.0 minutes), slower than release 1.5's 17.8
minutes because it shared the machine with the release run. Among the
project checks, the swapped-pin copy failed on the pin order alone, the
read-back's self-test saw 4 of 4 optimistic models, the clock-slew
measurement failed on its four bad inputs and the clock-arrival check on
both moved figures, each as it must.

2 Figures
---------

Both final DEFs are equal byte for byte to those of run 034, so every figure
of run 034 holds for the release, and the record check of each
configuration passed 17 of 17 figures against ``runs/signoff.csv``. The
clock-slew measurement read 81.6 ps at SS and 73.1 ps at FF on the 4:1
block and 59.3 and 47.6 ps on B, and the clock arrivals of every SDC view
met the published table.

3 Not checked
-------------

The run used 4 cores for each sign-off configuration, and its times depend
on the other work of the machine. The layout program's results did not
change with the load.
