.. =============================================================================
.. 005_signoff_timing_ports.rst : port buffers and reset removal in shift
.. =============================================================================

Run 005: sign-off timing of the first routed design
===================================================

The first routed design (runs 003 and 004, ECO with nothing to repair) went
through the sign-off command's slack, electrical and clocks checks in modes
func and shift at SS, TT and FF, on its own extraction with 5% OCV.

Results
-------

Setup and hold met in mode func, with +98.7 ps of setup at SS and +10.6 ps of
hold at FF. Two items failed.

::

    fail port_buffers: 32 ports meet logic with no buffer or pad between: ahb_hrdata[0], ...
    fail removal/shift/SS: -0.068688 ns (at least 0), rst_n to u_core_reset.first_stage$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
    fail removal/shift/FF: -0.044057 ns (at least 0), rst_n to u_core_reset.first_stage$_DFF_PN0_/RESETN; 4 of 4 endpoints miss

Cause and fix
-------------

The AHB read multiplexer drove ``ahb_hrdata`` directly, and placement repair
had taken the buffers off several inputs, since ports with a delay and a
driver get none under its sign-off setting. ``flow/cts.tcl`` now buffers
every output and every input that meets logic, and keeps the input buffers
from repair. A second timing run then showed 15 inputs (``ahb_hready``,
``ahb_hsel``, ``ahb_hsize`` and others) still without a buffer, which the
input rule added in the next build.

In mode shift the tester drives ``rst_n`` and ``hresetn`` at the clock edge.
The reset synchronizers are clocked 42 ps after the register that sets the
port budget, and need 34 ps of removal, while the pin reached them through a
bare wire. Mode func keeps no hold check on these asynchronous pins, so the
flow's repair never padded them. Each pin now reaches its synchronizer's
clear pins through three ``HB4xp67`` delay cells, kept from repair. Recovery
in mode func had some 800 ps to spare.

The figures before and after are listed below.

=============================  =================  =============================
Item                           First route        After the fix (second route)
=============================  =================  =============================
Setup, func, SS                +98.7 ps           met
Hold, func, FF                 +10.6 ps           met
Removal, shift, SS / TT / FF   -68.7 / -54.7 /    met
                               -44.1 ps
Ports without a buffer         32 outputs         15 inputs, mended in run 006
=============================  =================  =============================
