.. =============================================================================
.. 001_first_synthesis.rst : first synthesis and the size table
.. =============================================================================

Run 001: first synthesis and cell count by lane count
=====================================================

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with the
func constraints, LVT and SLVT cells, clock gating and the register policy that
keeps every register. The run was repeated on copies of the RTL with the
package parameter ``LANES`` set to 1 and 3, to fill the plan's size table. The
RTL keeps two lanes, because only two keep every lane busy in each pass and
meet the 40,000-cycle sweep.

Cells by unit
-------------

The table below gives the synthesized cells of each top-level instance (buffers
and ties included, macros excluded).

============================  ========  ========  ========
Unit                          LANES=1   LANES=2   LANES=3
============================  ========  ========  ========
Correlation lanes (each)        12,787    12,486    12,454
Correlation lanes (all)         12,787    24,810    37,180
Peak search                      4,329     4,374     4,310
Ingest                           2,741     2,797     2,780
Control                          2,039     2,040     2,057
Combiner                         1,461     1,697     1,932
Reference generator                921       897       903
Top-level glue and resets          322       363       343
Total                           24,600    36,978    49,505
============================  ========  ========  ========

At two lanes the block holds 6,724 registers and 9 macros, with 5,389 um2 of
standard cells and 4,213 um2 of macros. The third lane of the ``LANES=3`` copy
is counted in full, although its antenna index lies past the fourth antenna in
both passes and its input is held at zero.

Against the plan
----------------

The plan estimated 38,000 cells before buffering at two lanes, with 22,000 in
the lanes, and 45,000 to 50,000 once placed. The lanes came out 13% larger
(two multipliers a butterfly, each over two stages, and a three-stage product)
and the peak search close to its estimate. The placed design of run 002 holds
39,609 logic cells, so two lanes land about 20% below the planned size of
about 50,000 cells. The design was neither padded nor cut to close that gap.
Three lanes would come close to 50,000 cells but leave a lane idle in every
pass, so the size parameter stays at two.

Not checked
-----------

Only cell counts were taken from the ``LANES=1`` and ``LANES=3`` copies. They
were not simulated, placed or timed.
