.. =============================================================================
.. 009_sram_grids.rst : SRAM grids and a denser M8 and M9 mesh
.. =============================================================================

Run 009: static drop with SRAM grids and a denser top mesh
==========================================================

The design of run 008, with its chains ordered by clock leaf, was rebuilt
from the floorplan with a changed power grid and judged by the sign-off
command's power and drop checks on the routed design. The bump sites were
those of run 006.

Cause
-----

The drop maps of run 008 show two parts. Near every lane store the standard
cells read 12 to 19 mV on VDD, against 5 to 9 mV in the north half, and the
stores themselves read up to 20.8 mV. Each lane store draws about 5 mW
(3.5 mW from its view and 1.5 mW added) in a column 8.4 um wide. Only one core
M5 strap of each rail (0.12 um) crossed the column, fed from the M6 straps
every 5.4 um through one or two cuts, so much of the drop lay in the macro's
own feed.
The rest came from the mesh: with M8 and M9 at a 21.6 um pitch each rail had
three M8 straps over the whole die, and M9 runs only 72 um north to south,
so all sideways spreading from a bump went through those three straps.

Fix
---

``flow/pdn.tcl`` gives every SRAM a grid of its own: M5 straps at a 1.08 um
pitch joined to every M4 supply bar, M6 straps at 2.7 um and M7 straps at
5.4 um, joined to the core's M8. The core's M8 and M9 straps go from a
21.6 um to a 10.8 um pitch, which costs no signal track. The lines below
come from the sign-off command's drop reports.

::

    run 008  VDD  Worstcase IR drop: 2.08e-02 V  Percentage drop : 2.98 %
    run 009  VDD  Average IR drop  : 3.39e-03 V  Worstcase IR drop: 9.98e-03 V  Percentage drop : 1.43 %
    run 009  VSS  Average IR drop  : 2.37e-03 V  Worstcase IR drop: 8.98e-03 V  Percentage drop : 1.28 %

The figures before and after are listed below.

======================  ==========  ==========
Item                    Run 008     Run 009
======================  ==========  ==========
Static drop, VDD        2.98%       1.43%
Static drop, VSS        2.35%       1.28%
Worst VDD point         lane 0      cells east of
                        store 1     lane 1 store 0
Power at TT             50.36 mW    50.33 mW
Router violations       0           0
======================  ==========  ==========

The limit was met with the first grid change, so the bump sites were left as
they were.

Not checked
-----------

The power of the SRAMs rests on their typical views and the added macro
power, so both drops are estimates. The drop was judged on the routed design
only.
