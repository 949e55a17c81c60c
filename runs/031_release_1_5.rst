.. =============================================================================
.. 031_release_1_5.rst : release run of release 1.5 from a clean checkout
.. =============================================================================

Run 031: the release of release 1.5
===================================

Run 031 took commit ``50b3169`` into an empty folder, with an empty build
folder, an empty home folder and the lock beside the checkout. ``make gds``
built the 4:1 block in 200 s, and ``make signoff`` then built derivative B
from synthesis to GDS and views, signed both layouts off under the four
configurations side by side, ran the checks that serve both layouts once and
every project check on each layout, and ended after 69 minutes. ``make
release`` started once the four sign-off runs had ended, 47 minutes into
the run, and applied the release bars of all four configurations.

1 Verdicts
----------

The verdict lines are listed below.

::

    SIGNOFF PASS prach_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_b_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: every part passed

``make release``, which ended 87 minutes into the run::

    SIGNOFF PASS prach_b_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``lock`` and ``record`` checks, which were not applicable in the
separate checkouts of runs 029 and 030, passed here: the lock matched, and
every main figure lay within 2% of ``runs/signoff.csv``.

2 Layouts
---------

Both final DEFs are byte-identical to those of runs 029 and 030, so every
layout figure of those runs holds for the release. The sign-off figures
equal the recorded ones to the digits below.

==============================  ===========  ===========  ===========  ===========
Figure                          ``prach``    ``prach_     ``prach_b``  ``prach_b_
                                             fast``                    fast``
==============================  ===========  ===========  ===========  ===========
Setup WNS at SS                 +190.0 ps    +32.9 ps     +202.4 ps    +38.2 ps
Hold WNS at FF                  +8.7 ps      +8.7 ps      +7.3 ps      +7.3 ps
Power at TT                     45.51 mW     52.23 mW     44.98 mW     51.64 mW
Static drop, VDD                1.14%        1.32%        1.17%        1.39%
Mutants, all and control        26 of 30,    26 of 30,    26 of 30,    26 of 30,
                                18 of 20     18 of 20     18 of 20     18 of 20
==============================  ===========  ===========  ===========  ===========

3 Project checks
----------------

The checks that serve both layouts passed: every unit bench, B's wrapper
bench with its failing one-half write, the start-capture, clock-relation
and reset-at-DONE cases at both grades, the port traces of the 4:1 RTL and
B's RTL over 24 runs (4,112,548 edges equal) with the self-test's
deliberate bug shown on ``ahb_hrdata`` alone, and the spare rule's
self-test. On each layout the power breakdown, the reset X check on the RTL
and the final netlist, the scan shift through 16 chains, the stall and
broadcast paths at both grades, the SLVT share (19.9% and 21.3% of all
cells), the floorplan check on the routed DEF, the equivalence of the final
netlist with its RTL, the read-back of the views at both corners and
grades, and the worst paths at both grades passed.

4 Not run
---------

The release run did not redo the trials of run 030, the cone report or the
metal-only stage, which no release step uses. Local CI (``.ci/run`` in a
fresh clone of the same commit with an empty home folder) passed in 1,069 s.
