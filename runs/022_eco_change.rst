.. =============================================================================
.. 022_eco_change.rst : release 1.2's change on release 1.1's layout
.. =============================================================================

Run 022: the change of release 1.2
==================================

Release 1.2 changes the status rules of the AHB register block
(``eco/rtl.patch``) as an engineering change on release 1.1's routed
database. make rebuilt release 1.1's layout from its own stages, and its
final DEF equals run 021's byte for byte. The change stage then synthesized
the patched copy with release 1.1's synthesis script, compared the two
netlists, and edited, placed and routed the difference on the routed
database (``make eco-gds``, section 3 of the tools README). Two versions of
the patch were run. Run 022a took the first patch, and run 022b the patch
with ``busy_awaited``, which review finding G1 asked for. Both are
deterministic: a second build in a clean clone gave the same DEF byte for
byte.

1 Plan
------

Synthesis restructures every unit a little when one module changes, so the
netlists cannot be compared by structure alone. The plan compares the 315
endpoints whose fan-in reaches ``u_ctrl.u_ahb_regs``, first by structure,
then by random simulation and then by a proof, and requires every other
endpoint to simulate the same. A changed endpoint takes its new cone back to
register outputs, ports, constants and old nets proved equal. An old gate
that serves a changed endpoint alone keeps its place and size, and only its
inputs are rewired, which is how the 53 load multiplexers of
``held_config`` keep their cells. The plan of run 022b, written before its
layout run, is quoted below.

::

    endpoints compared         315
    endpoints proved same      159
    proofs undecided             0
    changed endpoints           60
    endpoints on kept gates     50
    old gates kept              51
    pins rewired               107
    cells added                 35
    cells removed               22
    cells moved                  0
    nets added                  35
    old nets changed            47
    scan and clock nets          6
    nets removed                22
    nets rerouted               88

The sign-off command counts removed nets as rerouted too, so the plan gives
110 in its terms. The goals of ``prach_eco.toml`` and
``prach_fast_eco.toml`` were set from these figures, with 12 nets more for
untouched neighbours that the router may shift. The plan cannot foresee
those, and the allowance was taken from run 022a, in which the router
shifted 8.

2 Layout
--------

Every cell of release 1.1 was locked during the stage and released to its
old status before the database was written. The 22 gates without loads
were removed, and the 35 new cells were placed in free sites beside their
loads, after the 43 fill cells in the way had been taken out. The two new
flops, ``done_seen`` and ``busy_awaited``, were swapped to ``SDFHx1`` and
joined the ``hclk`` scan chain (chain 15, 213 to 215 flops) ahead of
``config_q[52]`` and ``config_q[49]``, with their clock on the ``hclk``
leaf net of a neighbour. The touched nets were routed incrementally, and
the rows were filled again.

The register block lies under the ``clk`` trunk, which runs on M6. New
wires are kept to M2 to M4. In run 022a seven routing variants of the same
edits lost between 0.04 and 0.35 ps of setup on ``res_tready``, a port path
that the change does not touch, because a crossing near the trunk moves its
load by a few tenths of a femtofarad and with it the clock arrival that the
port path is timed from. Limiting the layers was the better of each pair
that differed in it. Fixing the old wires in place gave about 19,800 router
violations and was dropped.

The flow's own figures of run 022b, at the layout's grade of 739.8 ps, are
these:

::

    eco: before setup WNS 14.0 ps TNS 0.0 ps, hold WNS 7.3 ps TNS 0.0 ps, 0 electrical violations
    eco: 35 cells placed, 43 fillers taken out
    eco: chain 15 holds 215 flops
    eco: 88 nets to route
    eco: 0 violations left after detailed routing
    eco: routed setup WNS 14.0 ps TNS 0.0 ps, hold WNS 7.3 ps TNS 0.0 ps, 0 electrical violations
    eco: cells added        35 planned     35
    eco: cells moved         0 planned      0
    eco: nets rerouted      97 planned     88
    eco: 9 held nets shifted by the router

3 Results
---------

Both configurations of release 1.2 ended SIGNOFF PASS on the layout of run
022b. Their frozen check compared it with release 1.1's final DEF, and the
figures and goals were these:

=================  =======  ======  ==========
Figure             Plan     Goal    Sign-off
=================  =======  ======  ==========
cells_added        35       35      35
cells_removed      22       22      22
cells_resized      0        none    0
cells_moved        0        0       0
nets_rerouted      110      122     119
=================  =======  ======  ==========

The slack of both layouts is compared below, read from the sign-off
command's reports (run 021 and run 022b). TNS is 0 throughout.

==================================  ============  ============  ========
Figure                              Release 1.1   Release 1.2   Change
==================================  ============  ============  ========
Setup, SS, 904.2 ps                 +177.71 ps    +177.55 ps    -0.16
Setup, SS, 739.8 ps                 +13.31 ps     +13.15 ps     -0.16
Hold, FF, both grades               +7.12 ps      +7.12 ps      0
Setup, mode shift, SS               +1,608.7 ps   +1,577.5 ps   -31.2
Placed cells                        45,265        45,278        +13
Wire length                         299,600 um    300,402 um    +0.27%
==================================  ============  ============  ========

No loss reaches 5 ps in mode ``func``. The loss in mode ``shift`` lies on
the path from ``hresetn`` to ``ahb_hreadyout`` at 100 MHz, whose slack is
more than 1.5 ns.

Run 022a, on the first patch, added 42 cells, removed 24 and rerouted 130
nets by the sign-off's count. Its enable of the 53 ``held_config``
multiplexers had 53 loads on one new gate and gave 53 slew violations,
which the stage's repair mended by resizing that gate. Run 022b's synthesis
split the same enable differently and needed no repair.

4 Tests against the released RTL
--------------------------------

The release 1.2 bench and the register block's unit bench were run on
release 1.1's RTL to see that they fail there. Three of the twelve bench
runs failed at each period, and the nine others passed:

::

    config:     VERSION reads 0x00010002
    resets:     16 checks, among them
                status rule: DONE reads 1 1 hclk cycles after an accepted START
                core reset with a START in flight after DONE: STATUS reads 0x04a, expected 0x040 under 0x1ff
    reset_cdc:  20 errors, the bench's cap (67 with the cap lifted), among them
                core reset 6 clk edges after the last result beat: STATUS 0x042, expected DONE alone
                status rule: DONE and ABORT both read 1 after the START at hclk edge 2186

The unit bench gave 25 errors in each simulator, for example ``end of
sweep, START 0 cycles after BUSY first reads 0: STATUS 0x103, expected
START_ERR beside DONE``. Its cases from review findings G1 and G3 failed on
the patch before ``busy_awaited`` (4 errors, ``acknowledge held 1 cycles
without BUSY, core reset 0 cycles after its fall: STATUS 0x080, expected
ABORT alone``) and on the two wrong register blocks of finding G3 (16 and 5
errors). The reset X check failed as it should when the arm could not
happen (``the ingest was not armed``, with ``res_tready`` held low), and the
cone script stopped with an error when a register of the old netlist was
renamed or removed.

5 Not run
---------

The order-free case of the window in which a core reset loses DONE (the
request meeting an ``hclk`` edge) is not reached in simulation. The
worst-path script was not run in mode ``shift``.
