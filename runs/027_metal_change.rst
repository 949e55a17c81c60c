.. =============================================================================
.. 027_metal_change.rst : release 1.4's metal-only change, trial run
.. =============================================================================

Run 027: the metal-only change of release 1.4
=============================================

Release 1.4 changes the core's start capture and VERSION (``eco/rtl.patch``)
in the metal layers alone, on release 1.3's final database, which make
rebuilt unchanged. This run is the trial: the cone of the change, the
reconnection list, the layout stage (``make eco-gds``) and one sign-off run
under each of the four configurations on the layouts it left. Its figures
set the bound on ``nets_rerouted``.

1 Cone
------

The patched copy, synthesized with release 1.3's script, differs from the
released netlist at seven endpoints (``make eco-cone``). The comparison
leaves out the 440 unused spare cells, whose inputs sit on tie nets, since
it had stopped at the 44 spare flops before (review finding M3).

::

    endpoints compared         461
    endpoints proved same      294
    proofs undecided             0
    changed endpoints            7
    cells added                 36
    nets rerouted              112

Synthesis had restructured the start capture, the sequencer and the read
multiplexer, so copying its logic would take 36 cells of kinds that no
cluster holds (``AND5``, ``OA332``, ``AO32``). The change was therefore
written on the released netlist itself: the arm request ANDed with the
inverted AHB reset flag into the sequencer's ``IDLE`` decode, a discard
term for the start capture's state bits 1 and 2, and for VERSION one
rewired pin (bit 8) and three gates (bit 9). The reconnection list
``eco/reconnect.tcl`` holds it, and the nets it names are explained in its
header.

2 Expected figures
------------------

The figures below follow from the list alone. They were worked out before
the stage first ran, and this record gives them ahead of run 028, the
release run that they bound.

=======  ==========================================  ======
Cluster  Spares                                      Count
=======  ==========================================  ======
c27      NAND2 x2, NOR2 x2, OAI21, INV x2            7
c37      INV                                         1
c26      NOR2, AOI21, INV                            3
=======  ==========================================  ======

The nets touched are the 11 new spare outputs, the 10 functional nets that
gain or lose a pin (``u_ctrl._0381_``, ``u_ctrl._0058_``,
``u_ctrl.u_config_cdc._012_``, ``u_ctrl._0382_``,
``u_ctrl.u_config_cdc._031_``, ``u_ctrl.u_config_cdc._032_``, ``_0920_``,
``_0921_``, ``net1298`` and ``net3863``) and the tie nets of the three
clusters, 24 in all, plus whatever untouched wires the router shifts.

3 Result
--------

The stage took 2 minutes on 4 threads. Its log reads as follows.

::

    eco: 11 spares used: spare_c26_aoi21_0 spare_c26_inv_0 spare_c26_nor2_0 spare_c27_inv_0 ...
    eco: 0 nets left without loads:
    eco: 24 nets to route
    eco: 0 violations left after detailed routing
    eco: before setup WNS 4.0 ps TNS 0.0 ps, hold WNS 7.9 ps TNS 0.0 ps, 0 electrical violations
    eco: after setup WNS 3.9 ps TNS 0.0 ps, hold WNS 7.9 ps TNS 0.0 ps, 0 electrical violations
    eco: cells added 0, removed 0, moved 0, resized 0
    eco: 24 nets rerouted, 24 touched and 0 shifted by the router

The WNS above is the stage's own timing at 739.8 ps. The paths through the
spares keep at least 127.3 ps of setup slack (state bit 2 of the start
capture) and 52.8 ps of hold slack. ``make eco-verify`` proved the changed
netlist equal to the patched copy's synthesis at 461 endpoints (301 by the
solver), and ``make equiv-eco`` gave EQUIVALENT against the patched RTL.

The sign-off command's frozen check passed 11 of 11 items against release
1.3's final DEF, with the figures below, and ``nets_rerouted`` was then
bounded at 24 in both configurations.

::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 24

The four sign-off runs on these layouts passed every check except
``record`` under ``prach_eco`` and ``prach_fast_eco``, which had no rows in
``runs/signoff.csv`` yet. Both were then run again with ``--record``. The
figures beside release 1.3's are listed below (sign-off, mode func).

==========================  ================  ================  ================  ================
Figure                      1.3 at 1105.92    1.4 at 1105.92    1.3 at 1351.68    1.4 at 1351.68
==========================  ================  ================  ================  ================
Setup WNS at SS (ps)        +178.6            +178.5            +14.2             +14.1
Hold WNS at FF (ps)         +7.8              +7.8              +7.8              +7.8
Power on the workload (mW)  44.806            44.806            51.376            51.377
Drop on VDD                 1.24%             1.24%             1.50%             1.50%
Mutants, all and control    27/30, 18/20      26/30, 18/20      27/30, 18/20      26/30, 18/20
==========================  ================  ================  ================  ================

No timing figure lost more than 0.2 ps. The new survivor of the whole draw,
mutant 12, inverts the condition under which the start capture loads
``cfg``, so that ``cfg`` follows the held configuration outside the capture
cycle. The held configuration changes only when the AHB side accepts a
START, and after the change that happens only while the core is idle with
no start in flight or waiting for its arm. Release 1.3's bench caught the
mutant only through the G2 case, in which START B was accepted while A's
capture waited, and with that case closed no port can show it.
