.. =============================================================================
.. 013_views_readback.rst : hand-off views and their read-back by a parent
.. =============================================================================

Run 013: hand-off views and their read-back
===========================================

The hand-off views were written again from the final database of run 011 and
read back as a parent reads them, at SS and at FF, with ``make views`` and
``make readback``. The layout itself was not changed. The block side of the
read-back times ``prach_logic.v`` with its SPEF and ``prach_func.sdc``. The
parent side holds one instance as its abstract and timing model under the
wrapper ``tests/cases/prach_parent.v``, constrained by the same SDC view.

Views
-----

The views of this run are listed below.

====================  ==============  ==========================================
File                  Size (bytes)    Notes
====================  ==============  ==========================================
``prach.gds``         66,845,132      copy of the final GDS of run 011
``prach.lef``         52,956          323 signal pins, M1 to M9 blocked
``prach_logic.v``     10,517,234      46,156 cells and SRAMs
``prach_physical.v``  15,716,419      103,977 cells, fill, decap and taps
                                      included, with supply pins
``prach_ss.lib``      812,692         612 timing groups
``prach_ff.lib``      803,427         612 timing groups
``prach_ss.spef``     51,553,159      51,246 nets
``prach_ff.spef``     51,553,182      same extraction rules as SS
``prach_func.sdc``    153,524         634 budgets on reference pins
``prach_shift.sdc``   154,899         642 budgets on reference pins
====================  ==============  ==========================================

In each corner's session the model writer warned that it leaves out the
path exceptions given with ``-to`` or ``-through``, so that the model may be
too tight. Those are the bounds between ``clk`` and ``hclk``, which end
inside the block. On reading each model the parent's timer noted that
``ahb_hresp`` has no timing group, since the pin is tied low. The two SDC
sessions warned that the LEF gives no resistance for M8 and M9, which carry
no signal.

Cause and fix
-------------

The models of run 011 read 18 to 147 ps worse at the parent than the block
itself, and ``res_tready`` missed setup at SS by 9.8 ps through the model
while the block met it by 53.1 ps. The database keeps the sign-off forecast
that the layout program applies from placement on, and the model writer
scaled every arc by it. The setup arc of ``res_tready`` at SS was 82 ps, and
20 ps without the forecast. A hook of the views (``tools/hooks/views.tcl``)
now turns the forecast off, so the models are written from the library
tables, as sign-off reads them.

The first FF read-back stopped in the block session, because the SDC writer
had named the slow library (``asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``) in
every ``set_driving_cell``, and the fast corner has no library of that name.
``flow/views.tcl`` now takes the name out, so that the driver is taken from
the corner that is timed.

With the forecast off, the parent read the outputs up to 24 ps better than the
block (``ahb_*`` outputs at SS). A model written without the derates of the
constraints had the same clock-to-output arcs (587.27 ps late at
``ahb_hrdata[2]``) but a setup arc of -3.8 ps instead of 20.0 ps at
``res_tready``, so the writer keeps the 5% derate in the checks and drops it
from the delay arcs. The parent now applies the derates of the SDC view to
the instance. The outputs then read 3 to 13 ps worse than the block, which is
the clock reconvergence credit that only the block can take. Timed without
it, the block gave 231.2 ps on ``res_*`` and 1,495.9 ps on the ``ahb_*``
outputs at SS, against 230.7 and 1,494.6 ps through the model.

The abstract of run 011 gave the routing shapes of every layer, 1.8 MB in
all. Since the parent routes nothing across the block, it now blocks each
layer in use over the whole outline. The SDC views were written before the
tree, so their budgets counted from the clock pins, not from the mean clock
arrival at the registers that sign-off uses. They are now written behind the
tree with both corners loaded, and each budget names its reference register.
The netlist is written twice, with and without the physical-only cells.

Results
-------

The worst slack of each port group is listed below. Sign-off gives the
figures of run 011 where its reports list a port path. The old model column
reads the models of run 011 under the same parent constraints.

==================  =========  ========  =======  =========  ==========
Ports               Check      Sign-off  Block    Old model  Model
==================  =========  ========  =======  =========  ==========
``spec_*`` inputs   SS setup   \-        81.1     24.3       81.2
                    FF hold    \-        50.3     32.0       50.2
``spec_tready``     SS setup   \-        201.6    102.5      188.3
                    FF hold    \-        54.8     6.7        47.1
``res_*`` outputs   SS setup   \-        244.0    126.3      230.7
                    FF hold    \-        27.3     3.0        19.8
``res_tready``      SS setup   55.0      53.1     -9.8       53.2
                    FF hold    \-        52.3     25.3       52.2
``ahb_*`` inputs    SS setup   \-        1,729.3  1,582.2    1,730.0
                    FF hold    \-        39.1     13.5       38.4
``ahb_*`` outputs   SS setup   1,527.3   1,502.6  1,365.3    1,494.6
                    FF hold    \-        67.7     32.6       64.7
==================  =========  ========  =======  =========  ==========

All figures are in ps. At FF, sign-off gave 191.6 ps of setup at
``res_tready`` and 1,793.2 ps at the ``ahb_*`` outputs, against 191.5 and
1,780.1 ps in the block session. No port path is among the five worst hold
paths of sign-off at FF, which puts every port's hold at 11.2 ps or more on
``clk`` and 14.7 ps or more on ``hclk``. The block session reads the
``ahb_*`` outputs 13 to 25 ps worse than sign-off. At SS its required time
counts from an arrival at the reference register 8.7 ps earlier than
sign-off's, and its data path from ``access_address[4]`` to
``ahb_hrdata[2]`` reads 15.5 ps longer.

Reset and scan ports were compared too. They agree within 0.7 ps on inputs
and read 8 to 13 ps worse on outputs through the model. Of 323 signal pins,
299 are timed in the block and the same 299 through the model.

Checks on bad views
-------------------

The read-back was run on five bad copies of the views, and each failed as
listed below.

===================================  ==========================================
Bad input                            Result
===================================  ==========================================
``prach_ff.lib`` removed             parent: view missing or empty, exit 1
``prach_ss.spef`` removed            block: view missing or empty, exit 1
``prach_ss.lib`` cut at 400 kB       parent: Liberty syntax error, exit 1
``spec_tvalid`` moved to the south   parent: pin on the south edge, not the
edge in the LEF                      north, exit 1
``prach_ss.lib`` written without     parent: setup and hold optimistic in the
derates                              four clocked input groups, exit 1
===================================  ==========================================

Not checked
-----------

Mode ``shift`` has no timing model, and its SDC view is only read. The GDS
and ``prach_physical.v`` are checked to be present, not read. The parent's
flat timing of the netlist with its SPEF under a hierarchy was not run. The
SPEF of both corners comes from the single set of extraction rules in the
PDK. OpenSTA 3.1.0 read both models and linked the wrapper, outside the
read-back. Sign-off was not run again.
