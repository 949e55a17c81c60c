.. =============================================================================
.. specification.rst : design specification of the PRACH correlator
.. =============================================================================

=============================
Murchison-PRACH specification
=============================

1 Design
========

Murchison-PRACH (block ``prach``) detects the short-sequence (139-point) NR
PRACH preambles of the 3GPP NR specification "Physical channels and
modulation", section 6.3.3, in the analyzer of a
base-station conformance tester. The analyzer carries four copies, one for
each carrier under test.

The block accumulates one PRACH occasion of four antennas over 1 to 12 symbol
repetitions and then sweeps a list of Zadoff-Chu roots. For each root and
antenna it multiplies the stored spectrum by the conjugated reference spectrum
of the root, takes the 256-point inverse DFT of the zero-padded product and
adds the squared magnitudes of the four antennas into a power-delay profile
(PDP). A peak search then reports every cyclic-shift zone whose maximum clears
a programmable threshold, with its timing advance in 1/16 sample. Each
detection leaves the block as one 64-bit result beat.

The block is one flat ASAP7 macro with top module ``prach``. The core clock
``clk`` runs at 1105.92 MHz, nine times the 122.88 MHz capture rate. A faster
grade of the same layout runs ``clk`` at 1351.68 MHz, eleven times the
capture rate, so that a sweep of the same cycle count takes 18% less time.
The layout is built for the faster grade and signed off at both. The
AHB-Lite configuration port runs on a separate clock ``hclk`` at 250 MHz,
asynchronous to ``clk``. Ports, registers and their behaviour are given in the
Murchison-PRACH interface specification.

Derivative B is the same block in an outline twice as wide as tall, for a
parent whose slot has that shape. It keeps the top module ``prach``, the
function, the ports, the registers and every cycle at the ports. It differs
in its ingest memory wrapper and the model of one macro (section 1.3), and
in its floorplan (section 12). Where this specification gives a figure of
the layout without naming a level, the figure is that of the 4:1 block. The
differences between releases are listed in the Murchison-PRACH release
notes.

1.1 Data path
-------------

Data flows from the north edge to the south edge. The spectrum stream enters
the ingest, which sums the repetitions of each subcarrier into accumulators
held in two memories, one for each antenna pair. Once the occasion is
complete, the sequencer runs two passes for each root. In a pass the ingest
reads the accumulators of all four antennas, one subcarrier a cycle, while the
reference generator at the center of the block computes the same subcarrier
of the root's reference and broadcasts it to every lane. Each lane multiplies
the accumulator of its antenna by the reference, stores the products,
transforms them in place in two local memories and streams squared
magnitudes to the combiner. After the second pass the combiner holds the
root's PDP. The peak search reads it and pushes one result for each detection
into the result FIFO, which drives the result stream on the south edge. The
AHB-Lite registers run on ``hclk``, with their pins on the south edge
towards the west end.

The six units are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``prach_ingest``
     - Spectrum stream slave. Sums 1 to 12 repetitions into 24-bit I/Q
       accumulators and reads them out for each pass.
   * - Reference generator
     - ``prach_refgen``
     - Conjugated Zadoff-Chu spectrum of the current root, 12-bit I/Q, one
       sample a cycle, broadcast to the lanes with a root descriptor.
   * - Correlation lane
     - ``prach_lane`` (``LANES`` copies)
     - Complex product, 256-point inverse DFT and squared magnitude.
   * - Power-delay combiner
     - ``prach_combiner``
     - Adds the squared magnitudes of the four antennas into 32-bit bins and
       sums the bins for the mean.
   * - Peak search
     - ``prach_peak``
     - Zone maximum over local maxima, threshold test, parabolic fit and
       timing advance.
   * - Control
     - ``prach_ctrl``
     - AHB-Lite registers, clock-domain crossings, sweep sequencer, stall port
       register, result FIFO and result stream master.

1.2 Size parameter
------------------

The number of lanes is the localparam ``LANES`` of the package ``prach_pkg``,
and the build uses 2. Each lane takes one antenna in each of two passes, which
keeps both lanes busy in each pass. One lane would need four passes a root and
misses the sustained-sweep limit of section 4. Three lanes still need two
passes, and the third lane then has no antenna in either pass (section 2.3).
The first synthesis counts 1, 2 and 3 lanes for the size table, and a cell
count far from the planned 50,000 corrects the planned size rather than the
design.

The package fixes the sizes below.

==================  =====  ==================================================
Name                Value  Meaning
==================  =====  ==================================================
``LANES``           2      correlation lanes
``ANTENNAS``        4      receive antennas
``PASSES``          2      passes a root, ``ANTENNAS / LANES`` rounded up
``SUBCARRIERS``     139    preamble length
``POINTS``          256    transform length
``STAGES``          8      radix-2 stages of the transform
``LOAD_LATENCY``    4      cycles from ``load_start`` to the first sample
==================  =====  ==================================================

1.3 Memories
------------

The block contains seven SRAMs built from nine macros of the PDK, as the
following table shows. Each SRAM sits behind a wrapper, as do the clock
gates and synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - Instance
     - Wrapper
     - Macros
     - Use
   * - ``u_ingest.u_ram_0``
     - ``prach_ram_256x128``
     - ``u_macro_0``, ``u_macro_1`` (``fakeram_256x64``)
     - antennas 0 and 1
   * - ``u_ingest.u_ram_1``
     - ``prach_ram_256x128``
     - ``u_macro_0``, ``u_macro_1`` (``fakeram_256x64``)
     - antennas 2 and 3
   * - ``gen_lane[l].u_lane.u_store_0``, ``u_store_1``
     - ``prach_regfile_128x64``
     - ``u_macro`` (``fakeregfile_128x64``)
     - transform store of lane ``l``
   * - ``u_combiner.u_pdp``
     - ``prach_regfile_128x64``
     - ``u_macro`` (``fakeregfile_128x64``)
     - power-delay profile

The PDK's single 256x128 macro is 84 um tall, taller than the core
(section 8). Each 256x128 memory is therefore two 256x64 macros side by side,
one for each antenna, with the same bits and area. A 256x128 wrapper is single
port, with one enable for each of its two macros. A 128x64 wrapper has one
read port and one write port with a bit mask (1 writes the bit).

The wrappers register their read data. A read issued in cycle ``c`` is
returned in cycle ``c + 2`` and held until the next read's data arrives. Each
macro clock passes through a separate clock gate, enabled only on an access,
and an idle macro sees no edge. From release 1.8 the read data register of
each port or half sits behind a clock gate of its own, opened by that read.
Like every clock gate it takes ``scan_en`` on its test enable, so while
``scan_en`` is high the register loads at every edge, and the read data is
undefined from the first edge with ``scan_en`` high until the next read of
that port or half returns. In mode ``func`` ``scan_en`` is 0 and the data is
held as stated. The project writes its own simulation models
of both macros with the pin names of the PDK's LEF, because the PDK's
register-file model does not match its LEF. In these models a write
replaces the masked bits, and the read data changes only on a read.

Derivative B holds each 256x128 memory in one ``fakeram_256x128``, which its
taller core can stand upright (section 12). Its wrapper has the same module
name ``prach_ram_256x128`` and the same ports, and it lies in a file of its
own that only B's file lists name, so that no list can pick up both
wrappers. The project's own model of ``fakeram_256x128`` is written like that
of the 256x64 macro, because the PDK's model ORs each write into the old
word and drives unknown read data on an idle clock. B holds seven SRAMs in
seven macros, as listed below. The lane and combiner memories are those of
the 4:1 block.

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - Instance
     - Wrapper
     - Macro
     - Use
   * - ``u_ingest.u_ram_0``
     - ``prach_ram_256x128``
     - ``u_macro`` (``fakeram_256x128``)
     - antennas 0 and 1
   * - ``u_ingest.u_ram_1``
     - ``prach_ram_256x128``
     - ``u_macro`` (``fakeram_256x128``)
     - antennas 2 and 3

The macro has no write mask. The wrapper therefore enables the macro and its
clock gate when either half is enabled, and an assertion fails a write with
only one half enabled. Every ingest write carries both antennas of a pair,
so the assertion never fires in use. Read data is registered per half, as
in the 4:1 wrapper, and a read loads only the halves that it enables, so a
load read of one antenna leaves the other half held. The read latency and every port
cycle of the wrapper are those of the 4:1 wrapper.

2 Data flow and units
=====================

2.1 Ingest
----------

The ingest accepts the spectrum stream (interface specification, section 3)
and runs the states listed below.

=========  ================================================================
State      Behaviour
=========  ================================================================
IDLE       Not armed. ``spec_tready`` is low.
HUNT       Armed by START. Beats are accepted and discarded until a beat
           with ``spec_tuser`` set starts the occasion.
ACCUM      Repetitions are summed, one subcarrier a beat.
FULL       The occasion is complete and is read by the passes.
           ``spec_tready`` stays low until the next START arms the ingest.
=========  ================================================================

Subcarrier ``k`` (0 to 138) of antenna ``a`` is held at address ``k`` of the
macro of that antenna. Bits 23:0 of the word hold I, bits 47:24 hold Q, and
bits 63:48 are zero. Addresses 139 to 255 are not used. The first repetition
writes without reading. Later repetitions read, add and write back, with reads
and writes interleaved on the single port, so at most one beat is accepted
every second cycle. The ingest reports the end of the occasion after its last
write has completed.

A pass starts with ``load_start``, which the sequencer issues only while the
ingest is in FULL.
Counting the cycle of ``load_start`` as cycle 0, the accumulators of
subcarrier ``k`` of the pass's antennas appear at the ingest output register
in cycle ``LOAD_LATENCY + k``, with I in bits 23:0 and Q in bits 47:24 of each
antenna's 48-bit field. Pass ``p`` reads only the macros of the antennas that
the lanes take in that pass (section 2.3), one macro of each antenna pair,
and the fields of the other antennas read as zero. The accumulation reads and
writes both macros of a pair. In derivative B a load read enables the pair's
one macro as a whole, and only the read antenna's half of the wrapper's
data register loads.

2.2 Reference generator
-----------------------

For root ``u`` the reference at subcarrier ``k`` is ``x_u(m)`` with
``m = u_inv k mod 139``, where ``u_inv`` is the inverse of ``u`` modulo 139.
This equals the conjugated DFT of the Zadoff-Chu sequence up to a constant
factor, which the power detection ignores. The phase index is
``p = u m (m + 1) / 2 mod 139``, and a 139-entry table gives cosine and sine
(section 3).

The generator computes ``m`` and ``p`` with modular additions only. At each
step ``m`` grows by ``u_inv`` and ``p`` grows by the previous ``m`` plus
``c_u = 70 (u_inv + 1) mod 139``, all modulo 139. The three tables (cosine,
sine and ``u_inv``) are generated by the project's table script into the
package ``prach_tables_pkg``.

Sample ``k`` leaves the generator's output register in cycle
``LOAD_LATENCY + k`` after ``load_start``, together with the root descriptor
(root, pass, first sample, last sample). The register drives each lane's
multiplier input register directly (section 5).

2.3 Correlation lane
--------------------

In pass ``p``, lane ``l`` takes antenna ``a = l * PASSES + p``. Lane 0 thus
handles antennas 0 and 1 and lane 1 handles antennas 2 and 3. A lane whose
antenna number reaches ``ANTENNAS`` uses zero input.

The lane forms the complex product of the accumulator and the reference,
rounds and saturates it to 16-bit I/Q (section 3) and writes it into a
256-sample buffer as ``x[0]`` to ``x[138]``, with ``x[139]`` to ``x[255]``
zero. The inverse DFT then runs as eight stages of a constant-geometry radix-2
transform. In stage ``s`` (0 to 7), butterfly ``j`` (0 to 127) reads ``x[j]``
and ``x[j + 128]`` and writes ``y[2j]`` and ``y[2j + 1]``. All stages
therefore use the same addressing. After the last stage, position ``q`` holds
bin ``bitrev8(q)``.

The buffer layout is given in the following table. Each of the two memories
holds one half of two 256-sample buffers, and the stages alternate between
the buffers.

=================  ==========================================================
Item               Rule
=================  ==========================================================
Sample             ``{Q[15:0], I[15:0]}``
Word ``w``         ``{x[w + 128], x[w]}``, ``w`` = 0 to 127
Memory             ``w[6] ^ w[0]``
Local address      ``{buffer, w[5:0]}``
Load               samples 0 to 127 in the low halves, samples 128 to 138 in
                   the high halves of words 0 to 10 through the write mask,
                   high halves of words 11 to 127 written as zero
Stages 0 to 6      butterflies ``j`` and ``j + 64`` in one cycle, reading
                   words ``j`` and ``j + 64`` and writing words ``2j`` and
                   ``2j + 1``
Stage 7            one butterfly a cycle, ``j`` = 0 to 127 in order
=================  ==========================================================

Words ``j`` and ``j + 64`` differ in bit 6 only, and words ``2j`` and
``2j + 1`` differ in bit 0 only. The memory select ``w[6] ^ w[0]`` therefore
places the two reads of a cycle in different memories, and also the two
writes. A stage starts reading only after the previous stage's last write has
landed.

The last stage runs at half rate because the combiner takes two bins a cycle.
Butterfly ``j`` of stage 7 yields bins ``bitrev7(j)`` and ``bitrev7(j) + 128``.
The lane squares both and sends them to the combiner with the index
``bitrev7(j)`` and a descriptor that marks the first and last output of the
pass. The lane signals done in the cycle after its last output.

2.4 Power-delay combiner
------------------------

Word ``b`` (0 to 127) of the PDP memory holds bin ``b`` in bits 31:0 and bin
``b + 128`` in bits 63:32, each a 32-bit unsigned value. The combiner adds
the two lanes' powers of each bin. Pass 0 writes the lane sum, and pass 1
reads, adds and writes back, one word a cycle. During the last pass the
combiner also sums the new bins into the 40-bit bin sum. It signals the PDP
ready after the last write of the last pass and holds the root and the sum
until the next PDP is ready. The peak search reads the PDP through a second
read port with the wrapper's latency of two cycles. The sequencer never lets
the peak search and the accumulation of the next root overlap.

2.5 Peak search
---------------

The peak search streams the 256 bins in order, with their cyclic neighbours,
and keeps for each zone the local maximum with the largest value. It pauses
its bin stream for the 5 cycles of the divider of each parabolic fit. A zone
whose candidate clears the threshold produces one result beat. The rules are
those of section 3. The search time depends on the number of detections, not
on the number of zones, and is given in section 4.

The results of a root leave in increasing order of their zone's first bin.
Zone 0 starts at bin 0 and zone 1 at the highest lag. The order is therefore
zone 0 followed by zones ``Z - 1`` down to 1.

2.6 Control
-----------

The control unit holds the AHB-Lite registers on ``hclk``, the crossings
between the two clocks, the sweep sequencer, the stall port register and the
result FIFO. Configuration crosses to the core
as held data, captured at a synchronized start request and acknowledged back.
Pause, status levels and the in-reset flags cross through two-flop
synchronizers, and events cross through handshakes that survive a reset of
either side. Each crossing is either a two-flop synchronizer whose first
flop takes a single signal from the other domain, or held data whose capture
enable comes from such a synchronizer.

The result FIFO is a shift register of five 64-bit slots on the free-running
clock, outside the stall (section 5), with the oldest result in slot 0. A
beat taken at an edge leaves slot 0 at the next edge, and until then the beat
on offer is read from slot 1. ``res_tdata`` therefore comes from a slot
through one multiplexer and ``res_tvalid`` from a register, and
``res_tready`` reaches only the stall port register and two flags of the
FIFO. At the ports the FIFO behaves as 4 entries ahead of an output
register, and it never receives a push while those entries are full. Each
slot has its own clock gate, open only in a cycle in which a beat is written
into the slot or the queue moves.

The control unit also counts the figures of the performance registers
PERF_CORR, PERF_SWEEP and DETECTIONS, which the interface specification
defines (section 6.1).

3 Arithmetic
============

The following table gives the widths and rounding rules. The bit-exact model
(package ``prach_model_pkg``) follows it, and the RTL must match the model
bit for bit. ``rhu(x)`` is ``floor(x + 0.5)``, ``>>>`` is an arithmetic shift
(a floor), and ``sat16`` saturates to the signed 16-bit range.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Quantity
     - Format
     - Rule
   * - Input sample
     - 16-bit signed I/Q
     - As received.
   * - Accumulator
     - 24-bit signed I/Q
     - Sum of 1 to 12 samples. It cannot overflow, since 12 full-scale
       samples need 20 bits.
   * - Reference
     - 12-bit signed I/Q
     - ``ref_i = rhu(2047 cos(2 pi p / 139))``,
       ``ref_q = -rhu(2047 sin(2 pi p / 139))``.
   * - Product
     - 37-bit signed, then 16-bit signed I/Q
     - ``re = aI rI - aQ rQ``, ``im = aI rQ + aQ rI``. Each part becomes
       ``sat16((x + r) >>> shift)`` with ``r = 2^(shift - 1)`` for a shift
       of 1 to 31 and ``r = 0`` for a shift of 0.
   * - Twiddle
     - 14-bit signed I/Q
     - ``twiddle[n] = (min(rhu(8192 cos(2 pi n / 256)), 8191),
       min(rhu(8192 sin(2 pi n / 256)), 8191))``, ``n`` = 0 to 127.
       ``twiddle[0]`` is ``8191 + 0j``, and all butterflies multiply.
   * - Butterfly sum
     - 16-bit signed I/Q
     - ``y[2j] = sat16(floor((a + b + 1) / 2))``, for I and Q apart.
   * - Butterfly difference
     - 17-bit, then 16-bit signed I/Q
     - ``d = a - b``, ``W = twiddle[(j >> s) << s]``,
       ``re = dI wI - dQ wQ``, ``im = dI wQ + dQ wI``. Each part becomes
       ``sat16(floor((x + 2^13) / 2^14))`` as ``y[2j + 1]``.
   * - Squared magnitude
     - 30-bit unsigned
     - ``(I*I + Q*Q) >> 2``, truncated.
   * - PDP bin ``y[b]``
     - 32-bit unsigned
     - Sum of the four antennas' squared magnitudes of bin ``b``.
   * - Bin sum ``S``
     - 40-bit unsigned
     - Sum of the 256 bins of the root.
   * - Threshold factor ``F``
     - 16-bit unsigned, Q8.8
     - From the THRESH register.
   * - Zones
     - ``Z`` zones
     - ``B(L) = floor(256 L / 139)``. For ``N_CS > 0``,
       ``Z = floor(139 / N_CS)`` and zone ``v`` covers bins
       ``B(s_v)`` up to, not including, ``B(s_v + N_CS)``, with
       ``s_v = (139 - v N_CS) mod 139``. For ``N_CS = 0`` one zone covers
       all 256 bins with ``s_0 = 0``.
   * - Local maximum
     - comparison
     - ``y[b] >= y[(b - 1) mod 256]`` and ``y[b] >= y[(b + 1) mod 256]``.
   * - Candidate
     - bin index
     - The local maximum of the zone with the largest ``y``. Ties go to the
       lowest bin. A zone without a local maximum has no candidate.
   * - Detection
     - exact integers
     - The zone has a candidate and ``y * 65536 > S * F``.
   * - Fit offset
     - 1/16 bin, -8 to +8
     - ``num = 8 (y[b-1] - y[b+1])``, ``den = y[b-1] - 2 y[b] + y[b+1]``
       with cyclic neighbours. The offset is 0 when ``den`` is 0, else
       ``num / den`` truncated toward zero. At a local maximum
       ``|y[b-1] - y[b+1]|`` never exceeds ``-den``, so the offset always
       lies in -8 to +8. The model keeps a clamp to that range, which can
       never act, and the RTL has none.
   * - Timing advance
     - 12-bit unsigned, 1/16 sample
     - ``floor((16 b + offset) * 139 / 256) - 16 s_v``, reported as 0 when
       negative.

Bin ``b`` is the lag ``139 b / 256`` samples. A preamble sent with cyclic
shift ``C_v = v N_CS`` and delay ``d`` appears at lag ``(d - C_v) mod 139``,
so zone ``v`` starts at lag ``s_v``. Its timing advance is about ``16 d``
for a delay below ``N_CS``. The local-maximum test keeps the flank of a strong
peak in the next zone from being reported as a preamble of that zone, and it
also keeps a weaker preamble there from being hidden by that flank. Lags that
lie in no zone (when ``N_CS`` does not divide 139) are not searched.

4 Sweep sequence and cycle budget
=================================

A sweep follows one START. The ingest accumulates the occasion with the
repetition count of that START, and the sweep then runs the following steps
with the configuration of the same START.

1. The first root is ROOTS.FIRST. Each later root is the previous one plus
   one, with 138 followed by 1, until ROOTS.COUNT roots are done.
2. For each pass of a root the sequencer issues ``load_start`` and waits for
   the done of lane 0.
3. After the last pass it waits for the peak search to finish the root.
4. After the last root it waits until the result FIFO and the output register
   are empty, and then sets DONE.

One antenna-root correlation in one lane takes the cycles listed in the
following table, counted from the cycle in which ``load_start`` is asserted up
to, not including, the cycle in which the lane asserts its done. Each of
stages 0 to 6 issues its 64 reads and then waits 6 cycles (two of read
latency, three of the butterfly and one of the write register), so that its
last write has landed before the next stage reads.

=========================================================  =======
Step                                                       Cycles
=========================================================  =======
Load: 4 to the first sample at the lanes, 4 of product     148
pipeline, 139 samples and 1 for the end of the load
Stages 0 to 6: 7 x (64 + 6)                                490
Stage 7 at half rate: 128 reads and 7 to the last output   135
Total (limit 1,152)                                        773
=========================================================  =======

The time of one root with ``D`` detections is derived in the following table.
The peak search issues 258 reads and takes 263 cycles from the ready PDP to
its done. Each detection holds the bin stream for the 5 cycles of its
divider. A detection in the last zone of the bin order (zone 1, or the single
zone when ``N_CS`` is 0) adds 3 cycles more, because its fit ends after the
bin stream.

=========================================================  ================
Step                                                       Cycles
=========================================================  ================
Pass 0                                                     773
``load_start`` of pass 1 after the lane's done             1
Pass 1                                                     773
Last PDP write after the lane's done                       5
Peak search                                                263 + 5 ``D``
``load_start`` of the next root after the search's done    1
Total, without a detection in the last zone                1,816 + 5 ``D``
=========================================================  ================

A sweep takes one cycle more than the sum of its roots, with ``res_tready``
high and PAUSE clear. Held cycles add to PERF_SWEEP as well. In run 014 the
workload run of the top-level testbench (16 roots, ``N_CS`` = 13, six
detections, none of them in zone 1) measured 773 cycles in PERF_CORR and
29,087 cycles in PERF_SWEEP, which is 1 + 16 x 1,816 + 5 x 6. The
peak-search times were observed in the workload, zones and random runs.

With ``N_CS`` = 2 the zones are 3 or 4 bins long, and a detection in a zone
of 3 bins adds one cycle more when the zone before it in bin order also has
a detection. That zone ends among the bins already read when the stream
holds for the detection before it, so its detection waits for the divider
and takes one cycle more to start. Zone 0, the first in bin order, is the
only zone of 3 bins without a zone before it. The full-sweep run of the
testbench (``make full-sweep``, 138 roots, ``N_CS`` = 2, a flat profile that
puts a detection in every zone) measured 301,531 cycles in PERF_SWEEP and
9,522 detections, which is 2,185 cycles a root: 1,816 + 5 x 69 + 3 and one
cycle for each of the 21 other zones of 3 bins. The row of that case in the
following table is this measurement, and the other cases are computed from
the figures above.

The cycle counts hold at both grades, and the times are given for each.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Case
     - Cycles
     - 1105.92 MHz
     - 1351.68 MHz
   * - One root without a detection
     - 1,816
     - 1.64 us
     - 1.34 us
   * - 16 roots, ``N_CS`` = 13, six detections (workload run of run 014),
       limit 40,000
     - 29,087
     - 26.3 us
     - 21.5 us
   * - 138 roots without a detection
     - 250,609
     - 226.6 us
     - 185.4 us
   * - 138 roots, ``N_CS`` = 2, a detection in every zone (9,522 in all),
       measured
     - 301,531
     - 272.6 us
     - 223.1 us
   * - One 0.5 ms slot
     - 552,960 or 675,840
     - 500 us
     - 500 us

A blind 138-root sweep therefore fits in one slot at any zone count. Even with
each pass at the limit of 1,152 cycles, a detection in every zone of every
root takes 406,135 cycles (367 us, or 300 us at 1351.68 MHz), which is the
measured 2,185 cycles a root with 2 x 379 cycles added to each root's two
passes.

5 Stall and broadcast
=====================

A global stall is raised by ``res_tready`` low or by CTRL.PAUSE after its
two-flop synchronizer. Both terms are combined into one stall port register
(``stall`` in ``prach_ctrl``), placed next to the ``res_tready`` pin. The port
register feeds one stall register ``stall_q`` in each unit (ingest, reference
generator, each lane, combiner, peak search and the stalled part of control).
Each unit has one clock gate with the enable ``run = ~stall_q | rst``, and
all its pipeline registers, counters, state machines and memory accesses use
the gated clock. The stall timing is shown in the following table, where
``res_tready`` is sampled low at edge ``n``.

==========  ==================================================================
Edge        Effect
==========  ==================================================================
``n``       The stall port register loads 1.
``n + 1``   Each ``stall_q`` loads 1, and the ingest's ready register loads
            0. This is the last edge at which the units advance and a
            spectrum beat can be accepted.
``n + 2``   No register or SRAM of any unit advances while the stall lasts,
            and ``spec_tready`` is low.
==========  ==================================================================

Release follows the same count. With ``res_tready`` sampled high at edge
``m``, the units advance again at edge ``m + 2``. All units stop and restart
on the same edge, which keeps the pipelines aligned without any handshake
between units. A one-cycle pulse between two stalled units is seen
exactly once. A pulse from a stalled unit into free-running logic, such as a
result pushed into the FIFO, is qualified with the producer's ``run``.

The result FIFO and output register stay outside the stall, and queued results
keep draining during a pause. The 4 entries of the FIFO are a margin. The
peak search produces at most one result in 5 running cycles, and each running
edge comes two edges after one at which ``res_tready`` was sampled high, where
a queued result can move to the output register. The FIFO therefore never
receives a push while full, which an assertion checks.

While ``rst`` is asserted the unit gates are forced on, the SRAM enables are
forced off and the stall registers reset to run. The shared gates below them
hold no register with a reset (section 14.2). The synchronous resets
therefore act even when ``res_tready`` is low.

Below a unit's gate, the data registers of each pipeline stage load only
when that stage holds valid data, through a clock gate that the registers
of that stage valid share (section 14). In a lane these are the product stages during the
load, the butterflies and twiddles while a stage issues reads, and the
squaring stage in stage 7. Valid flags, counters and registers with a reset
load in every running cycle as before. The lane's input registers take the
reference sample and the accumulators with the accumulator's valid, which
the ingest raises in the same cycles as the generator's valid, so the
broadcast path still ends at a data pin and not at a clock gate. A held
register keeps a value that no later stage reads, so the held values change
neither a result nor the cycle of any port event.

The reference sample and the root descriptor reach each lane's multiplier
input register one cycle after the generator's output register, with no logic
and no register between them. The generator sits at the center of the
outline, and each broadcast path crosses about half the core length, past the
macros. The stall path from the stall port register to the regional stall
registers crosses the same distance. A project script reports worst slack and
worst slew of the stall paths and of the broadcast paths as separate figures
from the routed design. Neither path may take another cycle.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The clocks and modes are listed below. Their names are those of the
constraints and of the sign-off limits.

===========  ===========================================  ====================
Name         Kind                                         Value
===========  ===========================================  ====================
``clk``      core clock                                   0.9042 ns in
                                                          ``func``, 10 ns in
                                                          ``shift``
``hclk``     AHB clock, asynchronous to ``clk``           4.0 ns in ``func``,
                                                          10 ns in ``shift``
``func``     mode                                         ``test_mode`` = 0,
                                                          ``scan_en`` = 0
``shift``    mode                                         ``test_mode`` = 1,
                                                          ``scan_en`` timed
                                                          as an input
===========  ===========================================  ====================

The two clocks are asynchronous, but the start capture needs the ``hclk``
period to exceed one ``clk`` period plus the setup and hold window of a
synchronizer flop (interface specification, section 9, and section 6.2
below).

The ``clk`` tree starts at the west pin. A trunk of two buffers takes it to
the center column (x = 141 um in run 014), and from there the tree branches
into both halves to the clock gates of the seven units, which stand between
x = 75 and 225 um. The gated tree of each unit spreads over that unit's
registers and is balanced against the others, so both halves are clocked
from one point near the center. The SRAM clock pins join the register tree
after it is built, to avoid clocking the macros early. Each clock gate is an
``ICGx1_ASAP7_75t_L`` behind ``prach_clock_gate`` in the RTL, with
``scan_en`` on its test enable, and the layout sizes it to its load (the
unit gates are ``ICGx5`` to ``ICGx8DC`` cells in run 014). From release 1.8
the layout also copies a shared gate beside each group of its registers,
and buffers at each clock pin set the arrivals (section 14.5).

A designed trunk, from the pin to the center column and on to one tap in
each half, is kept in the flow behind a setting that is off. The ingest and
the units of the center column span both halves, so each half's tree was as
deep as the whole. The designed trunk added 76 ps of mean clock arrival and
a third more hold cells for 12 ps of setup slack (run 012).

6.2 Resets
----------

Each domain has an active-low reset pin and a reset synchronizer
(``prach_reset_sync``, instances ``u_core_reset`` and ``u_ahb_reset``). The
synchronizer asserts its active-high output (``rst`` or ``hrst``) without a
clock edge and releases it on the second clock edge after the pin rises. Its two flops are
the only flops with an asynchronous reset. All other registers take a
synchronous reset from its domain's synchronizer output, or none in the
datapath, because the scan flops of the PDK have no reset pin. In
``test_mode`` the synchronizers are bypassed and the pins drive ``rst`` and
``hrst`` directly.

The core reset (``rst_n``) alone clears the ingest, the sequencer, the
pipelines, the result FIFO and the output register, and it drops
``spec_tready`` and ``res_tvalid`` without waiting for a clock edge. The AHB domain sees the core
reset through a synchronized in-reset flag, abandons a start in flight and
sets ABORT if the occasion of the latest START was lost (interface
specification, section 6.3).

The AHB reset (``hresetn``) alone returns the registers to their reset values.
The address-phase registers have no reset, so a transfer addressed to the
block in reset is held with ``ahb_hreadyout`` low and completed after
release. The core sees it through a synchronized in-reset flag and holds
its side of each handshake idle. It discards a captured configuration whose
arm the sequencer has not yet taken, in the 4-cycle capture window or while
the capture waits for a stall to end, and it withholds the arm request in
every cycle in which the flag is 1. A sweep whose arm was taken runs on with
its captured configuration.

After a discard the start capture stays in a discard state until a ``clk``
edge sees both the flag and the synchronized start request low. A START
written at the first ``hclk`` edge after the AHB reset ends is captured only
if a ``clk`` edge falls between the ``hclk`` edge that releases the reset and
the one that writes the START. The interface specification (section 9)
states the resulting clock relation and the outcome beyond it.

While one domain is in reset, the other holds its side of each handshake at the
idle value. No spurious event can then appear at release. The outcome seen at
the ports is given in the interface specification, section 9.

6.3 Minimum reset length
------------------------

A reset must stay low until all the stages listed below have acted. Edges
are counted from the fall of the pin, with the times within which each pin
reaches the logic behind it (interface specification, section 9). The
constraints bound these paths, and the sign-off timing checks them at both
grades.

``rst_n`` reaches every core register, clock gate and SRAM input within
1,479.6 ps, its setup time included. This is two ``clk`` periods at
1351.68 MHz and 1.64 at 1105.92 MHz, so the core registers take the reset
by the third ``clk`` edge after the fall. The unit gates are forced on by
``rst`` through their latches, and the gated registers are counted one edge
later. No register behind a shared gate has a reset. The in-reset flags
cross through two-flop synchronizers, and one more edge is counted for an
input that changes between edges. ``hresetn`` reaches the first flop of the
AHB in-reset flag's synchronizer within 739.8 ps, at most one ``clk`` period
at either grade, so that flop takes the flag at the first or the second
``clk`` edge after the fall. ``rst_n`` reaches the first flop of the core
in-reset flag's synchronizer, and ``hresetn`` every AHB register, within
1,479.6 ps, less than one ``hclk`` period, so each takes its reset at the
first or the second ``hclk`` edge after the fall.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Stage
     - Clock
     - Edges after the pin falls
   * - Stall port register, stall registers, result FIFO
     - ``clk``
     - 3
   * - Gated registers, through the forced-on clock gates
     - ``clk``
     - 4
   * - AHB in-reset flag into the core, then discard of a capture and idle
       handshake side
     - ``clk``
     - 3 + 1
   * - AHB registers
     - ``hclk``
     - 2
   * - Core in-reset flag into the AHB domain
     - ``hclk``
     - 3
   * - Start request abandoned and ABORT set on the AHB side
     - ``hclk``
     - 4

The synchronizers that carry the in-reset flags, PAUSE, BUSY and ARMED take
no reset, so that each follows the other domain through a reset of its own
domain. A core reset must last 4 ``hclk`` edges (16 ns), because the AHB side
must drop its request before the core leaves reset, and 4 ``clk`` edges for
the core's own registers. An AHB reset needs 4 ``clk`` edges for the core
side and 2 ``hclk`` edges for its own registers. One rule therefore serves
both pins, and the interface specification (section 9) states it as
5 ``hclk`` periods, which is 20 ns in ``func`` mode. The fifth period is a
margin over the 4 ``hclk`` edges of the core reset, and 20 ns spans 22
``clk`` periods (27 at the 1351.68 MHz grade), well beyond the 4 ``clk``
edges that either reset needs. The top-level testbench holds the resets for
exactly this minimum.

6.4 Clock slew
--------------

The constraints of every mode limit the transition on clock paths to 150 ps
(``set_max_transition -clock_path``). The limit was set after the slew at
every pin of both clock trees of release 1.5 had been measured at SS and FF
(run 032). The worst pin was 115.0 ps at SS, on the 4:1 block's net that
carries the four ingest SRAM gates across the die. Register clock pins read
50.6 ps and SRAM clock pins 39.7 ps. The PDK characterises the clock pins of
the registers, clock gates and clock buffers from 5 to 320 ps, and the SRAM
views give 9 to 227 ps at the typical corner only. A limit of 150 ps keeps
every clock pin below half of the cells' range and two thirds of the SRAMs'
range, and leaves 35 ps above release 1.5's worst pin for changes of the
tree.

The trees are built with a leaf slew aim of 60 ps and meet the limit at SS.
``make signoff`` reads the slew at every clock-tree pin of the final layout
(the clock port nets, buffer and clock gate pins, register and SRAM clock
pins, the SRAM branches included) at SS and FF in each mode, and fails on a
pin over the limit. The worst pins of release 1.6 are listed below (ps).

==========  ========  ========  =============================================
Layout      SS        FF        Worst pin at both corners
==========  ========  ========  =============================================
4:1 block   81.6      73.1      clock input of an ingest SRAM gate
                                (``u_ingest.u_ram_1.u_macro_gate_1``)
B           59.3      47.6      input of a lane 1 leaf buffer
==========  ========  ========  =============================================

7 Scan
======

The design is full scan with 16 chains. Chains 0 to 14 hold ``clk`` registers
and chain 15 holds ``hclk`` registers. No chain crosses a clock domain. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched by
location after a first placement, and the two reset synchronizers stay off the
chains. The scan flop of the PDK has only an inverted output, and a pattern is
inverted at each flop along a chain. The scan shift simulation expects this. In
the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unused.

In ``shift`` mode both clocks run at 100 MHz, ``scan_en`` shifts the chains
and enables all clock gates, and ``test_mode`` bypasses the reset
synchronizers. The constraints of ``shift`` give ``scan_en`` an input delay
of 40% of the period on both clocks rather than a case value, so that its
paths to the scan flops and clock gates, and the switch between shift and
capture, are timed at both corners. Chain lengths are set by the stitching and recorded in
the run records.

8 Floorplan
===========

8.1 Outline
-----------

The block sits in the channel between the subcarrier extraction block and
the measurement processor, so its outline is four times as wide as tall. The
outline was fixed at RTL freeze and is held as fixed numbers in the level's
settings file (``flow/levels/prach.tcl``), as listed below.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Die                         293.76 x 73.44 um (21,573.7 um2)
Core                        291.60 x 71.28 um (20,785.2 um2)
Core margin                 1.08 um on every side
Rows                        264 rows of 5,400 sites (0.27 x 0.054 um)
==========================  ==========================================

The outline follows from the routed area of run 009 at the specified 54%
utilization, counted as standard-cell, tap and macro area over core area.
Run 009 held 6,912 um2 of cells, 110 um2 of taps and 4,213 um2 of macros
(11,236 um2 in all), which needs a core of 20,807 um2 at 54%. For a 4:1 die
with a margin of 1.08 um, a core of r rows is 0.27 r um tall and
1.08 r + 6.48 um wide. The row counts near that area give the following
utilizations, and 264 rows come closest to 54%.

======  ======================  ======================  ======================
Rows    Die (um)                Core (um)               Utilization, run 009
======  ======================  ======================  ======================
263     292.68 x 73.17          290.52 x 71.01          54.5%
264     293.76 x 73.44          291.60 x 71.28          54.1%
265     294.84 x 73.71          292.68 x 71.55          53.7%
======  ======================  ======================  ======================

Run 014 fills the same outline to 54.0%, with 6,885 um2 of cells, 118 um2 of
taps and 4,213 um2 of macros. The layout of release 1.1, built for the
1351.68 MHz grade, fills it to 53.5% (run 021), with 6,781 um2 of cells. It
needs less area than release 1.0 because hold repair adds 2,510 delay cells
where release 1.0 had 5,988 (run 018). Release 1.3 filled the outline to
54.3% (run 025), with 6,946 um2 of cells, the spare cells and the added
clock gates included. The release notes give the fill of each later build.

The floorplan stage never moves the outline. It estimates the routed
utilization from the synthesized netlist, with every flop counted as its
scan twin and the cell area grown by 1.034 for placement repair and by 1.052
for the clock tree and hold repair, the growth measured from run 019 to
routing (run 009 gave 1.066 and 1.088 under the flow of release 1.0). The
stage stops with an error when the estimate lies more than one point from
54%, which is the band that the floorplan check accepts on the placed
design. The netlist of run 021 gives 53.4%.

8.2 Macro placement
-------------------

All macros stand upright (R0, or MY for mirrored copies). Their signal pins
lie on one vertical edge on M4, which is a horizontal layer. Turned by 90
degrees, the pins would lie on a horizontal edge and could only leave in the
wrong direction for M4, inside the macro's M4 obstruction. The same rule
excludes the 84 um 256x128 macro, which would need a core at least 84 um tall
(336 x 84 um, 35% utilization).

The 42 um ingest macros lie flush with the north edge, next to the spectrum
pins. The 33.6 um lane and combiner macros lie next to the result pins, one
halo (2.16 um, rounded up to the M4 pitch) above the south edge, which leaves
a routing channel under their pin edges. Together the two heights (75.6 um) exceed the core
height. North and south macros therefore occupy different columns. The block is
built as two mirrored halves around a center column, as the following table
shows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - West end
     - Clock, reset and scan pins, reset synchronizers, and the AHB-Lite
       pins on the south edge. The placer puts the AHB registers
       (``hclk``) between those pins and the configuration crossing, about
       110 um from the west edge on average. A region that held them at the
       west end cost 2.5 ps of setup and 4.5 ps of hold in run 030, and was
       not kept.
   * - West half
     - Macros of antennas 0 (outer) and 1 (inner) on the north edge with
       the ingest logic, lane 0 with its two macros (south). Macro pin edges
       face the logic of the half.
   * - Center column
     - Sequencer, reference generator, combiner macro (south), peak search,
       result FIFO, ``res_*`` pins and the stall port register.
   * - East half
     - Mirror of the west half, with antennas 2 (inner) and 3 (outer) and
       lane 1. The east pair takes its macros in antenna order, so that the
       antennas run from 0 to 3 from west to east under the spectrum bits.

The outer ingest macros could also stand in the corners, one halo from the
core's west and east edges, as B's do (section 12.2). That widened each
accumulator channel from 18 to 43 um, and in run 033 it cost 1.9 ps of
setup at global route, 0.8 ps after repair and nearly three times the congested
gcell edges, so the outer macros keep their place at the channel width from
the inner ones.

Each macro is moved by less than one M3 pitch so that its pin centres lie
halfway between M3 tracks, and by up to two more M3 pitches so that no M5
track crosses the outer end of a pin. With pin centres on the tracks, the
router left violations at every such pin edge (run 010). A mirrored pair
therefore stands up to three M3 pitches off an exact mirror, because the core
width is a whole number of M3 pitches.

Each macro keeps a halo on its pin edge for the hold buffers of its inputs
(the macros' hold requirement is 50 ps at every corner) and a narrower halo on
its other edges. Channels narrower than a row of logic get a soft placement
blockage. The macro and pin placement scripts find the macros by their
roles in the level's settings file, each role with its master, count,
instance pattern and edge. Halo widths are set in the floorplan scripts and
recorded in ``runs/``.

8.3 Pins
--------

The neighbouring blocks route their buses straight into the block, so the
order of the bits along each edge is part of the interface. The ports are
placed in groups, each group on one edge and each bus in ascending bit
order, in the sequence listed below (west to east on the north and south
edges, north to south on the west edge). Both layouts use this sequence.

================  ============================================================
Edge              Groups in order
================  ============================================================
North             ``spec_tdata[63:0]`` (antennas 0 and 1), then
                  ``spec_tvalid``, ``spec_tlast``, ``spec_tuser``,
                  ``spec_tready`` on the center line, then
                  ``spec_tdata[127:64]`` (antennas 2 and 3). The 32 bits of
                  antenna ``a`` are centred over that antenna's macro.
South             ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
                  ``ahb_hsize[2:0]``, ``ahb_hready``, then
                  ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``,
                  ``ahb_hrdata[31:0]``, then ``ahb_hreadyout``,
                  ``ahb_hresp``, ``ahb_irq``, all centred between the west
                  edge and the westmost lane store. ``res_tdata[63:0]``,
                  ``res_tvalid`` and ``res_tready`` are centred on the center
                  line.
West              ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``,
                  ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for
                  each chain ``i`` from 0 to 15, centred on the longest
                  stretch of the edge with no macro behind it.
East              none
================  ============================================================

Every pin is a 0.024 x 0.084 um stub on M5 on the north and south edges and
on M4 on the west edge, 0.192 um (four tracks) from its neighbours, with one
free place between two groups. The groups and their order are set in one
file of the flow (``flow/pin_groups.tcl``) and the spans in the level's
settings. The pin placer's own order was shorter in wire. The ordered pins
and the other changes of the release moved setup at 1105.92 MHz by
+0.6 ps (4:1 block) and -0.1 ps (B) against release 1.5 (run 034). The floorplan check holds the order on the placed
and routed layouts and fails on a copy with two bits swapped, and the
integration notes give each level's pin table, written from its abstract.

8.4 Spare cells
---------------

The layout carries spare cells, so that a later change can be made in the
metal layers alone. They stand in 44 clusters on a grid of 16 columns by 4
rows over the core, one cluster at the middle of each grid cell. A grid point
inside a macro, its halo or a placement blockage is moved along its row by
at most 4.5 um, or dropped, which leaves 44 of the 64 points. Each cluster
holds the cells listed below, all LVT, and their mix follows the cells that
release 1.2's engineering change added.

==================  =====  ================================================
Cell                Count  Use
==================  =====  ================================================
``NAND2x1``         2      gates
``NOR2x1``          2      gates
``AOI21x1``         1      gates
``OAI21x1``         1      gates
``INVx1``           2      inversion
``BUFx2``           1      buffering
``SDFHx1``          1      register, joined to a chain of its own clock when
                           used
``TIELOx1``         1      holds every input of the cluster low
==================  =====  ================================================

The 484 cells take 50.7 um2, 0.73% of the routed standard-cell area. Their
outputs are open, and their names are ``spare_cNN_KIND_I`` (for example
``spare_c03_nand2_0``). They are created after global placement, legalized
with the rest, kept out of the scan chains and the clock tree, and every
repair leaves them alone: the gates and tie cells are set ``dont_touch`` at
once, and the flops once the clock tree is built, because the tree builder
stops on a ``dont_touch`` register. The SLVT share is reported over the
functional cells, without unused spare cells and the tie cells that hold
them, beside the share over all cells, and both must meet the limit.

Every spare is unused in a new build. A spare keeps its name when a later
change uses it, so the project's checks tell the two states apart by the
connections. A spare is unused while every input sits on a tie net and its
output drives nothing, and used once no input sits on a tie net and its
output drives a load. A spare in neither
state fails the scan, share and floorplan checks. A used spare counts as a
functional cell, and a used spare flop must sit in a chain of its own clock.

The clusters stood as listed below in run 025, each place the centre of the
box around its cells, with the distance from each to the nearest ``clk``
and ``hclk`` register. The ``hclk`` registers lie
between x = 75 and 127 um beside the south macros, so clusters c04, c16, c26
and c27 serve both clocks.

=======  ======  ======  ===========  ============
Cluster  x (um)  y (um)  To clk (um)  To hclk (um)
=======  ======  ======  ===========  ============
c00        10.2    10.1          1.3          70.5
c01        28.3    10.1          1.8          52.4
c02        46.8    10.1          0.9          33.9
c03        64.8    10.3          0.6          16.1
c04        81.2    10.3          0.7           1.2
c05       133.5    10.1          0.8          31.4
c06       155.7    10.1          0.8          53.6
c07       212.6    10.3          1.4         110.4
c08       228.8    10.1          0.6         126.8
c09       247.0    10.3          0.7         144.8
c10       265.3    10.0          1.0         163.3
c11       283.6    10.4          4.7         181.2
c12        10.2    28.2          1.8          69.9
c13        28.4    27.7          0.8          51.1
c14        45.3    26.3          0.6          35.4
c15        65.3    27.7          0.4          14.3
c16        81.2    27.7          0.6           0.5
c17       133.5    27.9          0.2          13.6
c18       155.9    27.9          0.5          36.0
c19       212.7    27.8          0.4          92.9
c20       228.4    27.7          0.6         108.7
c21       248.0    26.6          0.2         129.4
c22       265.5    27.8          1.6         145.7
c23       283.6    27.9          4.4         163.7
c24        10.0    45.8          1.6          87.6
c25        84.8    45.6          0.5          21.8
c26       101.3    45.8          1.2           6.2
c27       119.5    45.8          1.5           1.0
c28       137.8    45.6          0.1          13.5
c29       155.9    45.6          1.0          31.6
c30       174.2    45.8          0.7          50.1
c31       192.4    45.6          0.6          68.1
c32       208.9    45.8          1.3          84.8
c33       283.6    45.8          2.3         159.5
c34        10.2    63.6          0.6         105.2
c35        84.8    63.7          0.1          39.9
c36       101.3    63.7          1.4          24.1
c37       119.4    63.7          0.3          12.5
c38       137.7    63.7          0.6          26.9
c39       155.9    63.6          0.7          44.9
c40       174.2    63.6          0.4          63.2
c41       192.3    63.5          7.2          81.2
c42       209.2    63.6          0.5          98.2
c43       283.6    63.6          0.6         172.6
=======  ======  ======  ===========  ============

9 Power grid
============

The grid uses the layers below. Signals use M1 to M7, and M8 and M9 carry
power only.

============  ================================================================
Layer         Use
============  ================================================================
M1, M2        standard-cell rails
M5, M6        straps over the standard cells, and macro grids that reach the
              macros' M4 supply pins
M7, M8, M9    mesh to the bump sites
============  ================================================================

The grid is fed at bump sites on M9 spaced no more than 50 um apart for each
rail, and each site is spread over the straps under its pad. The static drop
limit is 2% of the supply on each rail, for this block's share. The
analysis counts 1.5 mW for each ``fakeram_256x64`` (half of the 3.0 mW of a
256x128 memory) and 1.5 mW for each ``fakeregfile_128x64``, 13.5 mW in all,
added to what their Liberty views give.

The planning estimate was 20 to 60 mW of logic at the typical corner, up to
about 4 W/mm2 over the core. Run 014 measured 50.5 mW in all (30.9 mW in the
SRAMs). With the core's M5 straps alone feeding the SRAMs' M4 supply bars the
drop was 2.98% on VDD (run 008), so each SRAM has its own M5 to M7 straps and
the M8 and M9 mesh is at a 10.8 um pitch. The drop is then 1.26% on VDD and
0.93% on VSS (run 014), estimates that rest on the SRAMs' typical views.

Power is measured at TT over the whole ``workload`` run of the testbench at
each grade's period, in mode ``func``. The limits allow at most 47.8 mW at
1105.92 MHz and 55.2 mW at 1351.68 MHz, 6% below release 1.2, over a run
no longer than release 1.2's (26,770 and 21,950 ns), so that the bound holds
the energy of the workload. The following table gives the largest lines of
release 1.3 by cell class (run 025).

============================  ============  ============
Class (mW)                    1105.92 MHz   1351.68 MHz
============================  ============  ============
SRAMs, fixed in the limits    13.50         13.50
SRAMs, from their views       16.60         19.99
Datapath                      4.17          5.07
Clock tree buffers            3.09          3.76
Register clock pins           2.68          3.26
Registers, data               1.85          2.25
Clock gates                   1.56          1.90
Repair buffers                0.79          0.96
Hold and delay cells          0.57          0.70
Total                         44.81         51.38
============================  ============  ============

10 Timing budgets
=================

10.1 Corners and clocks
-----------------------

Slack is checked in both modes at the three corners of the PDK listed
below. Setup binds at the slow corner and hold at the fast corner. The SRAM
macros have typical views only, which serve at all corners.

========  ======================  ============================================
Corner    Conditions              Binding checks
========  ======================  ============================================
SS        0.63 V, 100 C           setup, the stage budgets of section 10.2
TT        0.70 V, 25 C            clock slew at register clock pins, at most
                                  60 ps
FF        0.77 V, 0 C             hold
========  ======================  ============================================

The constraints use a ``clk`` period of 904.2 ps at the 1105.92 MHz grade
(``constraints/prach_func.sdc``) and 739.8 ps at the 1351.68 MHz grade
(``constraints/prach_fast_func.sdc``), both with an uncertainty of 27 ps for
setup and 8 ps for hold, and an ``hclk`` period of 4.0 ns with 120 ps for
setup and 8 ps for hold. Synthesis and every layout stage use the faster
grade's file, and both grades are signed off on the one layout. Everything
else in the two files is the same (``constraints/func.tcl``). On-chip variation is a 5% derate, early and late, on
cells and nets, and 10% on the SRAM macros. Each path between the clocks is
bounded to the shorter period of the mode with clock latency ignored, and has
no hold check, because each is a synchronizer input or held data. Each reset
pin is bounded to one period of its domain.

10.2 Stage budget
-----------------

Logic between flops is budgeted at 650 ps at the slow corner, and at 550 ps
where a stage starts or ends at an SRAM pin. Each multiplier spans two
pipeline stages. The derivation follows. The flop figures are read from the
PDK's slow Liberty for a scan flop at moderate load, and the clock allowance
is an estimate for the difference in clock arrival and its derate.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item (ps)
     - Flop to flop
     - SRAM to flop
     - Flop to SRAM
   * - Period
     - 904
     - 904
     - 904
   * - Setup uncertainty
     - -27
     - -27
     - -27
   * - Launch: flop clock-to-output, or SRAM 218 + 10%
     - -70
     - -240
     - -70
   * - Capture: flop setup, or SRAM 50 + 10%
     - -25
     - -25
     - -55
   * - 5% late derate on the logic
     - -33
     - -28
     - -28
   * - Clock allowance
     - -20
     - -20
     - -20
   * - Left for logic and wires
     - 729
     - 564
     - 704
   * - Budget for logic
     - 650
     - 550
     - 550

Flop to flop, the 79 ps left above the budget absorb wire growth after
placement. At the SRAM inputs the difference is kept for the hold buffers
that the 50 ps macro hold time needs. The SRAM read data is registered
before any logic, and the ingest's read-add-write spans two cycles.

The stages were set for the 904.2 ps grade and are kept at the faster grade,
where less is left, as the same derivation shows below.

=============================================  ============  ============  ============
Item at 739.8 ps (ps)                          Flop to flop  SRAM to flop  Flop to SRAM
=============================================  ============  ============  ============
Period less uncertainty, launch, capture and   598           428           568
clock allowance
5% late derate on the logic                    -29           -21           -27
Left for logic and wires                       569           407           541
=============================================  ============  ============  ============

Stages built to the 650 ps budget therefore need faster cells than the
budget assumed. Synthesis and repair for the 739.8 ps period choose them,
within the SLVT cap, and in run 019 the worst path between registers kept
30 ps at 739.8 ps. The SRAM read stages carry no logic and fit the 407 ps.

10.3 Port budgets
-----------------

Port delays count from the mean clock arrival at the registers. The inputs are
driven by ``BUFx2_ASAP7_75t_R`` (the clocks by ``BUFx4_ASAP7_75t_R``), and
each output drives 4 fF. The following table gives the outside delays of
``func`` mode and the time left inside after the setup uncertainty at each
grade. The outside delays are the same at both. Each stream input reaches a
register next to its pin through at most one gate, and each stream output
leaves a register through at most one multiplexer.

=================================  ========  ===============  ===============
Ports                              Outside   Inside, 904.2    Inside, 739.8
=================================  ========  ===============  ===============
``spec_tdata``, ``spec_tvalid``,   400 ps    477 ps           313 ps
``spec_tlast``, ``spec_tuser``
``spec_tready``                    450 ps    427 ps           263 ps
``res_tdata``, ``res_tvalid``      360 ps    517 ps           353 ps
``res_tready``                     500 ps    377 ps           213 ps
``ahb_*``, on ``hclk``             1.8 ns    2.08 ns          2.08 ns
``scan_in``, ``scan_out``          40%       rest of period   rest of period
=================================  ========  ===============  ===============

In ``shift`` mode the ports are timed at 40% of the 10 ns period of the
clock that serves them. Minimum delays are 0, and each port keeps its hold
check. ``scan_en`` is not held by the constraints in ``shift``. It has the
input delay of the mode on ``clk``, because chains 0 to 14 and their clock
gates are on ``clk``, and the same delay is added on ``hclk`` for chain 15
and the AHB clock gates, whose paths would otherwise fall under the bound
between the clocks, which has no hold check. The switch between shift and
capture is therefore timed at both corners, and a parent can time it
through the ``shift`` models. ``func`` mode holds ``scan_en`` at 0.

The flow's repair sessions behind the clock tree take ``scan_en`` off the
case value of ``func`` and time its hold from the same minimum delay,
because a short branch of its tree to a late-clocked scan flop missed hold
by 33.9 ps at SS when release 1.5's layout was timed with these
constraints (run 033). Its setup is left to mode ``shift``, which has about
4.7 ns to spare.

11 Verification and sign-off
============================

The specification and the bit-exact model come before the RTL. The model
implements section 3 with tables of its own, computed independently of the
table script, whose check mode fails if the committed table package differs
from its output. The project also keeps its own simulation models of the two
macros and of the clock-gate cell.

Each unit has a testbench of its own, checked against the model with random
stalls. The top-level testbench is written from this specification and the
interface specification by an author other than the RTL's. It is
self-checking against the model, and its runs are listed below.

=================  ===========================================================
Run                Content
=================  ===========================================================
``workload``       sustained 16-root sweep, ``N_CS`` = 13, one repetition,
                   prints ``FIGURE sweep_cycles`` and
                   ``FIGURE correlation_cycles``, activity for power
``backpressure``   random ``res_tready``, independent of ``res_tvalid``
``pause``          PAUSE toggled during accumulation and during passes
``resets``         each reset alone in mid-traffic and with ``res_tready``
                   low, an access in the first cycle after release
``reset_cdc``      resets at minimum length, alone and together, at every
                   offset of the start and done crossings
``config``         illegal fields, START while busy, writes around START,
                   write-1-to-clear, ``ahb_irq``
``saturation``     full-scale inputs at 12 repetitions
``zones``          ``N_CS`` = 0 and 2, zone edges, adjacent strong and weak
                   preambles
``framing``        length errors, misplaced marks, resynchronization
``occasions``      back-to-back occasions with different repetition counts,
                   DONE after the last beat
``random``         random legal configurations and preamble sets
``ahb_reset``      transfers to the block in each ``hclk`` cycle of the AHB
                   reset and in the first cycle after release, with a second
                   slave on the bus
=================  ===========================================================

Every run compares each result beat with the model and checks at the ports
that no spectrum beat is accepted two edges after ``res_tready`` was sampled
low. The runs stay under 40 s together.

Sign-off uses the sign-off command with one configuration for each layout
and grade, as listed below. Both layouts are judged under the top name
``prach``, since the delivered bench and netlist must be the ones that were
judged.

==============================  ===============  ============================
Configuration                   Layout           ``clk`` period in ``func``
==============================  ===============  ============================
``signoff/prach.toml``          4:1 block        904.2 ps
``signoff/prach_fast.toml``     4:1 block        739.8 ps
``signoff/prach_b.toml``        derivative B     904.2 ps
``signoff/prach_b_fast.toml``   derivative B     739.8 ps
==============================  ===============  ============================

The limits of B equal those of the 4:1 block except for the macro power list
and the die area, which each level's limits hold between a minimum and a
maximum. Each configuration runs in modes ``func`` and ``shift`` at SS, TT
and FF. It covers the testbench on the RTL and the netlists, coverage,
mutants, equivalence, clock-domain crossings, timing with extracted
parasitics, electrical limits, placement, routing, the power grid, static
drop, DRC and LVS. Scripts of the project cover the rest, as listed below. Those that
judge a layout run on both.

- A scan shift simulation through all 16 chains.
- A short four-state simulation in which no control output is unknown after
  reset.
- Worst slack and slew of the stall and broadcast paths (section 5), at
  each grade.
- Outline, utilization, pin sides and pin order, macro orientation,
  keep-outs, routing layers and scan chains against this specification. A
  copy of the placed layout with two spectrum bits swapped must fail on the
  pin order alone.
- The slew at every clock-tree pin at SS and FF in each mode on the final
  layout, against the limit of section 6.4, and the same with a limit 0.5 ps
  below the worst pin, which must fail.
- The clock arrival at each reference register in every SDC view, within
  10 ps of the figures that the integration notes publish, and the same
  against a table with one figure moved by 11 ps, which must fail.
- The read-back of the views at SS and FF in ``func`` at each grade and in
  ``shift``, in which the timing models may be pessimistic but never give
  more than 5 ps of slack beyond the block's own, and the same on models
  with one arc made 20 ps optimistic, each of which must fail.
- The pin table of the integration notes, equal to the one written from the
  abstract.
- The SLVT share, at most 32% of all cells and of the functional cells
  (without unused spare cells and their tie cells).
- The port traces of every bench run at both periods, equal in every cycle
  on the 4:1 RTL and on B's RTL. A copy of B's RTL with a deliberate bug
  must differ from the 4:1 RTL on ``ahb_hrdata`` alone.
- The unit bench of B's ingest wrapper, which writes and reads both halves
  and reads each half alone with the other held. A run with a one-half write
  must fail on the wrapper's assertion alone.
- The unit benches of the start capture under resets, of the clock relation
  (interface specification, section 9) with a START hung beyond it and ended
  by each reset, and of each reset at DONE, at both periods.
- The spare-cell rule of the scan, share and floorplan checks on copies of
  the layout with used and misused spares.
- B's bump sites, written again from its grid and compared with the list
  that sign-off reads.
- The power of each grade's sign-off run by cell class and unit.

Continuous integration runs the testbench under the four configurations, the
flow of both layouts through global placement with the floorplan and scan
check (the pin order included) and its swapped-pin copy, an equivalence proof of each placed netlist against the RTL, and the
early check of each configuration on its placed design. The full sign-off
run rebuilds both layouts from a clean checkout to GDS outside continuous
integration. A check that cannot run counts as failed.

12 Derivative B
===============

12.1 Outline
------------

Derivative B is built as the levels ``prach_b`` (1105.92 MHz) and
``prach_b_fast`` (1351.68 MHz), one layout signed off at both grades as the
4:1 block is. Its clocks, modes, ports, port budgets, constraints, layers,
SLVT cap, static drop limit and cycle and power goals are those of the 4:1
block. Each level has a settings file, ``flow/levels/prach.tcl`` and
``flow/levels/prach_b.tcl``, which holds its outline, rows, aspect ratio,
macro roles (master, count, instance pattern and edge), ingest channel, bump
rows and pitch, and spare grid. The flow's scripts read the file of the level
that they build and find macros, pins and regions by query, so one set of
scripts serves both levels. B is built in ``build/b``.

The outline follows from the ingest macro. A ``fakeram_256x128`` is
16.72 x 84 um and must stand upright with its M4 pins on a vertical edge
(section 8.2), so the core must be taller than 84 um. A die exactly twice as
wide as tall, with the 4:1 die's margin of 1.08 um, gives ``r`` rows a core
0.27 ``r`` um tall and 0.54 ``r`` + 2.16 um wide. The floorplan stage
estimated B's content from its synthesized netlist as listed below, with the
growth factors of section 8.1.

===============================================================  ============
Item                                                             Area (um2)
===============================================================  ============
Standard cells after synthesis                                   5,881
Growth of the flops into scan flops                              491
Cells after placement repair, clock tree and hold repair         6,931
Macros, two ``fakeram_256x128`` and five ``fakeregfile_128x64``  4,213
Tap cells of 376 rows                                            110
Total                                                            11,254
===============================================================  ============

The row counts near 54% give the following utilizations, from this estimate
and from the 4:1 block's routed content (11,286 um2, 54.3% of its core in
run 025). 376 rows come closest to 54% on both.

======  ======================  ======================  ==========  ==========
Rows    Die (um)                Core (um)               Estimate    4:1 content
======  ======================  ======================  ==========  ==========
374     206.28 x 103.14         204.12 x 100.98         54.6%       54.8%
376     207.36 x 103.68         205.20 x 101.52         54.0%       54.2%
378     208.44 x 104.22         206.28 x 102.06         53.5%       53.6%
======  ======================  ======================  ==========  ==========

The outline is fixed as listed below, and B's limits hold its die area.
The die is smaller than the 4:1 die of 21,573.7 um2.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Die                         207.36 x 103.68 um (21,499.08 um2)
Core                        205.20 x 101.52 um (20,831.9 um2)
Core margin                 1.08 um on every side
Rows                        376 rows of 3,800 sites (0.27 x 0.054 um)
Utilization                 54.0% estimated at the floorplan stage
==========================  ==============================================

12.2 Macro placement
--------------------

B keeps the data flow and the mirrored halves of section 8.2. An ingest
macro flush with the north edge leaves 17.5 um of core below it, too little
for a 33.6 um lane store, so the ingest macros and the south row stand in
separate columns. Each ingest macro stands in its corner, flush with the
north edge and one halo from the core's west or east edge, with its pins
facing the center, so no standard cell stands behind it. The channel in
front of its pins holds the pair's input and write-data registers and
accumulators, under the pair's spectrum bits. Each half then holds, towards
the center, the lane's outer store, an 18 um channel with the lane's
butterflies and the lane's inner store. The center column is 40 um wide (the
larger of 40 um and 18% of the core width) and holds the combiner store on
the center line, with the sequencer, reference generator, peak search,
result FIFO and stall port register round it. The AHB registers lie about
71 um from the west edge on average, 53 of 588 cells west of the west lane
store. The placer draws them towards the configuration crossing in the
center, as in the 4:1 block (section 8.2).

In release 1.5 each ingest macro stood 18 um from the outer store, and 1,748
of the ingest's 2,836 cells, the input and write-data registers among them,
stood behind the macros, where the margin above each macro's outer corner
was the most crowded place of global routing. With the macros in the
corners no ingest cell stands behind them. The gcell edges over the
adjusted capacity at global route fell from 20 (4 tracks over at worst,
above the outer corners) to 16 (1 track over, beside the lane stores), and
the global route's wire from 299 to 271 mm. Setup at 1105.92 MHz stays
within 0.1 ps of release 1.5's (run 034).

The macros stand as listed below in the placed design, each place the lower
left corner of the macro. In R0 the pins of both masters lie on the west
edge, so MY turns them east.

========================================  ======================  =============  ======  ========
Instance                                  Master                  x, y (um)      Orient  Pin edge
========================================  ======================  =============  ======  ========
``u_ingest.u_ram_0.u_macro``              ``fakeram_256x128``     3.30, 18.58    MY      east
``gen_lane[0].u_lane.u_store_0.u_macro``  ``fakeregfile_128x64``  48.96, 3.26    MY      east
``gen_lane[0].u_lane.u_store_1.u_macro``  ``fakeregfile_128x64``  75.33, 3.26    R0      west
``u_combiner.u_pdp.u_macro``              ``fakeregfile_128x64``  99.48, 3.26    R0      west
``gen_lane[1].u_lane.u_store_1.u_macro``  ``fakeregfile_128x64``  123.69, 3.26   MY      east
``gen_lane[1].u_lane.u_store_0.u_macro``  ``fakeregfile_128x64``  150.03, 3.26   R0      west
``u_ingest.u_ram_1.u_macro``              ``fakeram_256x128``     187.32, 18.58  R0      west
========================================  ======================  =============  ======  ========

The ingest macros end at y = 102.58 um, 0.02 um below the core's top edge,
because their origin is snapped to the M4 pitch. The south row stands at y =
3.26 um, one halo above the core edge, as in the 4:1 block. Each lane's two
stores face each other across the butterfly channel. Every macro is moved
onto the M3 and M5 tracks as section 8.2 describes, and the east half stands
within 0.02 um of an exact mirror of the west half.

12.3 Keep-outs
--------------

The keep-outs are those of the 4:1 block, placed by the same script from the
macro places. They are listed below.

=========================================  ===============================  ==========================================
Keep-out                                   Size                             Purpose
=========================================  ===============================  ==========================================
Halo round each macro                      2.16 um on every edge            no rows and no cells
Soft blockage along each pin edge,         4.32 um wide, the macro's        room at the pins for the hold buffers of
outside the halo                           height                           the SRAM inputs
Partial blockage in each butterfly         5.04 um wide, 60% density        tracks for the pins of both stores
channel, between the two soft blockages
=========================================  ===============================  ==========================================

The channel in front of an ingest macro has one pin edge, that of the
ingest macro, since the outer store turns its back to it. It therefore
holds one soft blockage and no partial blockage. The halo of a corner macro
reaches the core's edge, so no row stands behind it.

12.4 Pins
---------

The pins keep the groups, order, pitch and layers of section 8.3 and are
placed by the same script. Each pair's 64 spectrum bits start 3.0 um off its
ingest macro's pin edge and run towards the center, over the pair's input
registers. The groups lie as listed below, with the span of the pin
centres.

=====  =====================================================  =====================
Edge   Ports                                                  Span (um)
=====  =====================================================  =====================
North  ``spec_tdata[63:0]``, off the west ingest macro        x = 23.00 to 35.10
North  ``spec_tvalid``, ``spec_tlast``, ``spec_tuser``,       x = 103.40 to 103.98
       ``spec_tready``, on the center line
North  ``spec_tdata[127:64]``, off the east ingest macro      x = 172.24 to 184.33
South  AHB-Lite groups, west of the westmost lane store       x = 15.85 to 33.13
South  ``res_tdata``, ``res_tvalid``, ``res_tready``, on the  x = 97.45 to 109.93
       center line (x = 103.68 um)
West   ``clk`` to ``scan_en``, then the scan pins by chain    y = 12.06 down to 4.38
East   none
=====  =====================================================  =====================

12.5 Clock trees
----------------

The clock trees are built by the script of the 4:1 block (``flow/cts.tcl``).
The tree builder makes its own trunk from the west pin, and the designed
trunk of section 6.1 stays off. The register trees of ``clk`` and ``hclk``
are built with a maximum slew of 60 ps and a skew target of 30 ps. The SRAM
clock pins leave their clock gates while the trees are built, because the
builder would otherwise balance the SRAMs as a tree of their own and clock
them early. Each SRAM's clock gate is then moved up the register tree by up
to four buffer levels. It stops below the root buffer of a gated branch, so
it never hangs on a clock gate's own output. A ``BUFx8`` stands beside each
SRAM clock pin, one halo and 1 um outside the macro. The SRAM clock thus
arrives a little ahead of the registers that feed the SRAM, which takes part
of the SRAM's 50 ps of hold off the data paths. B has seven SRAM clock
gates, one for each macro, against nine in the 4:1 block.

12.6 Power grid and bump sites
------------------------------

The grid is that of section 9, built by the same script (``flow/pdn.tcl``).
It has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and an M7 to M9
mesh at 10.8 um, with M5 to M7 grids over every SRAM master of the level
joined to the macros' M4 supply bars. Over B's width each rail has 19 M9
straps. The static drop analysis counts 3.0 mW for each ``fakeram_256x128``
and 1.5 mW for each ``fakeregfile_128x64``, 13.5 mW in all as in the 4:1
block, added to what their Liberty views give.

The bump sites are written from B's grid and settings by
``scripts/bump_sites.py`` into ``signoff/prach_b_power.toml``, which sign-off
reads. Each rail has a bump on every fourth M9 strap of its own, 43.2 um
apart in a row. The three rows stand at one sixth, one half and five sixths
of the die height, 34.56 um apart, and the bumps of one rail are staggered
by 21.6 um from row to row. The nearest bump of the same rail is then about
40.8 um away, under the limit of 50 um. Each bump feeds the M9 strap of its
rail under its 16 um pad at four points, 2 and 6 um either side of the row.
The sites are listed below (x and y from the die's lower left corner).

===========  ================================  ================================
Row y (um)   ``VDD`` x (um)                    ``VSS`` x (um)
===========  ================================  ================================
17.28        7.68 + 43.2 k, k = 0 to 4         26.68 + 43.2 k, k = 0 to 4
51.84        29.28 + 43.2 k, k = 0 to 4        5.08 + 43.2 k, k = 0 to 4
86.40        7.68 + 43.2 k, k = 0 to 4         26.68 + 43.2 k, k = 0 to 4
===========  ================================  ================================

The bump pitch was kept from the 4:1 block, which reached a drop of 1.50% at
the faster grade with bumps of one rail 42 to 43 um apart. B's drop is
1.17% on VDD and 0.92% on VSS at 1105.92 MHz, and 1.39% and 1.10% at 1351.68 MHz.

12.7 Spare cells
----------------

The spare cells follow section 8.4, with the same cluster mix and rules, on
a grid of 11 columns by 6 rows against 16 by 4 in the 4:1 block. A grid cell
is then about as large in both (18.7 x 16.9 um in B and 18.2 x 17.8 um in
the 4:1 block), so a cluster serves about the same area. Of the 66 grid
points, 16 lie in a macro, its halo or a blockage and cannot move clear
within 4.5 um along their row, so they are dropped. That leaves 50 clusters
of 550 cells (57.6 um2, about 0.8% of the cell area).

12.8 Stall and broadcast
------------------------

The stall and broadcast paths of section 5 run from the center column to
the units of both halves. They span about 205 um in B against 292 um in the
4:1 block, and both are reported at each grade as in section 5.

13 Metal-only change of release 1.7
===================================

Release 1.7 adds the ERROR response of the interface specification,
section 5.1, to both of release 1.6's routed layouts in the metal layers
alone. The files that this section names are those of release 1.7's commit
(``14a22a4``). Release 1.8 merged the change into ``rtl/`` and rebuilt both
layouts (section 14). The RTL in ``rtl/`` stays as released, and the change is the patch
``eco/rtl.patch`` to a copy. Every cell, its place, the fill, the clock tree,
the pins and the grid above M7 stay as in release 1.6, so the change can
reuse a chip's base masks.

13.1 Logic
----------

The patch decodes the registered word address against the last register
(DETECTIONS, word 12) and adds one register without reset. With ``valid``
the registered transfer and ``second`` the new register, the AHB outputs
become the following, where ``in_reset`` is the output of the AHB reset
synchronizer.

.. code-block:: text

   unmapped      = address > 12
   first         = valid & unmapped & ~second
   second       <= first                     (hclk, no reset)
   ahb_hresp     = valid & unmapped
   ahb_hreadyout = ~(valid & ~unmapped & in_reset) & ~first

The register is set at the end of the first ERROR cycle and clears itself
at the end of the second. No term of the ERROR response comes from the AHB
reset, so a reset in either cycle changes neither, as review finding R17-1
requires. VERSION's REVISION field reads 3, which sets read-data bit 8 for
a VERSION read as well as for ID.

13.2 Mapping onto spares
------------------------

The patched copy is synthesized with release 1.6's script, mode file and
level settings, and compared with each released final netlist at the
changed endpoints (``ahb_hreadyout``, ``ahb_hresp``, read-data bit 8 and the
new register). The logic is then written by hand in the cells of a spare
cluster, in ``eco/reconnect.tcl`` for the 4:1 block and
``eco/reconnect_b.tcl`` for B. The address is taken from the existing
decode nets of the register block, and the scan flops' inverted outputs
are used as they are. Each layout uses the spares listed below.

============  ========  ===============================================================
Level         Cluster   Spares used
============  ========  ===============================================================
4:1 block     c02       NAND2 x2, NOR2 x2, AOI21, INV x2, BUFx2, SDFHx1
4:1 block     c03       NAND2, AOI21
B             c01       NAND2 x2, NOR2 x2, AOI21, INV x2, BUFx2, SDFHx1
B             c02       NAND2, AOI21
B             c25       AOI21, for read-data bit 8 beside its read-data gate
============  ========  ===============================================================

On the 4:1 block read-data bit 8 needs no spare, because an existing net
already decodes "neither ID nor VERSION" and one input of the bit's gate
moves to it. B has no such net, and its bit takes one AOI21.

The flop of each layout is the spare ``SDFHx1`` of the cluster nearest the
AHB pins and the address-phase registers. On the 4:1 block cluster c02
stands 2.8 um from the nearest ``hclk`` register in release 1.6's spare
table. On B cluster c01 stands 12.2 um from it, and is taken in place of
c25 (0.8 um), which lies 60 to 85 um from the AHB port logic and the
``ahb_hresp`` pin.

13.3 Clock and scan
-------------------

The flop's clock pin moves from its cluster's tie net to the nearest
ungated ``hclk`` net of the tree's lowest level, ``clknet_leaf_0_hclk`` on
both layouts, so no tree cell is added, moved or resized. The stage checks
that the net is driven through buffers alone from the ``hclk`` port. The
leaf's arrival and slew are measured before and after the change, in the
following table (run 036, flow extraction, late arrival at SS and early at
FF).

============  ======  ========================  ===========================
Level         Sinks   Arrival SS / FF (ps)      Worst sink slew SS / FF (ps)
============  ======  ========================  ===========================
4:1, before   16      141.2 / 76.6              16.8 / 9.2
4:1, after    17      141.6 / 76.7              17.8 / 9.8
B, before     1       125.6 / 66.9              12.3 / 6.1
B, after      2       127.0 / 67.4              15.7 / 8.2
============  ======  ========================  ===========================

The flop joins chain 15 at its tail. Its scan input takes the old tail's
output, its scan enable the ``scan_en`` net of the ``hclk`` registers beside
it, and the ``scan_out[15]`` port buffer moves to its inverted output.
Chain 15 therefore holds 216 flops on both layouts instead of 215, and its
inversion count becomes even, so a pattern leaves the chain as it entered.
The design stays full scan in 16 chains.

13.4 Port buffer and layers
---------------------------

In release 1.6 the ``ahb_hresp`` port net is driven by a ``BUFx2`` that
synthesis placed beside the pin with its input on a tie cell. The stage
moves the port net's driver to the spare ``BUFx2`` of the cluster nearest
the pin, whose input takes the response. The old buffer keeps its input on
its tie cell, with its output open, as every old gate that loses its loads
does. The port net is routed in a session of its own on M2 to M5, the one
exception to the rule that the new wires of a metal-only change stay on M2
to M4, because the pin is an M5 stub. The router reached the pin from M4 through a
via, as release 1.6's wire does. Every other new wire lies on M2 to M4, and
the clock connection on the tree's own layers.

13.5 Timing
-----------

The new paths are timed in both modes at SS and FF. Hold into the new flop
is met with no repair, so no spare serves as a delay. The hold slacks at FF
in run 036 are listed below, in ps, the same in ``func`` and ``shift``.

============  ======  ======  ======
Level         D       SI      SE
============  ======  ======  ======
4:1 block     90.0    102.6   227.5
B             69.9    77.5    196.0
============  ======  ======  ======

The ERROR outputs lie well inside the AHB output budget of 1.8 ns on
``hclk``. The worst setup of ``func`` is unchanged, because the AHB paths
have more than 1.4 ns to spare. In ``shift`` the worst setup falls by 84 ps
on the 4:1 block and 79 ps on B, on the port-to-port path from
``hresetn`` to ``ahb_hreadyout``, which now passes two more gates.

If the logic could not be mapped onto spares within the timing of both
grades, the change would fall back to release 1.2's cell-adding stage
(``flow/eco_change.tcl``), under a frozen table without the base layers. The
mapping met both grades, so release 1.7 is a metal-only change.

14 Clock-gate sharing of release 1.8
====================================

Release 1.8 is a new build of both layouts at both grades, in their fixed
outlines and with release 1.6's pins. Release 1.7's ERROR response is part
of ``rtl/``, so the function, VERSION (0x0001_0302) and every cycle figure
are release 1.7's. The build shares clock gates to save power and area, and
it places cells on legal rows before timing repair (section 14.5).

14.1 Shared gates
-----------------

Release 1.3 let synthesis gate the data registers of each pipeline stage on
that stage's valid. Synthesis split each enable into gates of about seven
registers, one set in each module, which gave 929 gates on the 4:1 block,
each clocked in every running cycle. In release 1.8 the registers of one
unit that load on the same stage valid sit behind one ``prach_clock_gate``,
placed in the module that forms the valid, and its gated clock reaches the
other modules through a port. The registers behind it carry no enable of
their own, so synthesis adds no gate below it. The gates of each unit are
listed below, with the registers of the 4:1 netlist (lane 1 where it
differs).

============================================  ==============================================  =========
Gate                                          Enable                                          Registers
============================================  ==============================================  =========
Lane ``u_product.u_input_gate``               ``acc_valid`` from the ingest                   132 / 124
Lane ``u_product.u_partial_gate``             ``input_valid``                                 225
Lane ``u_product.u_sum_gate``                 ``partial_valid_q``                             76
Lane ``u_product.u_result_gate``              ``sum_valid_q``                                 34
Lane ``u_sequencer`` stage gates 0 to 2       ``tag_valid_q[2]`` to ``tag_valid_q[4]``        101, 228, 72
Lane ``gen_upper_gate`` 0 to 2                the upper butterfly's valid of each stage       93, 220, 64
Lane ``u_sequencer.u_square_gate``            ``tag_valid_q[5] & tag_last_stage_q[5]``        116
Lane ``u_sequencer.u_power_gate``             ``final_valid``                                 67 / 60
Lane ``u_write.u_write_gate``                 ``product_valid | write_valid``                 137
Lane stores ``u_data_gate``                   ``read_pending``                                64 each
``u_ingest.u_beat_gate``                      ``tready_q``                                    130
``u_ingest.u_sample_gate``                    ``b_valid``                                     137
``u_ingest.u_write_data_gate``                ``d_valid``                                     256
``u_ingest.u_output_gate``                    ``load_data | acc_loaded``                      192
Ingest memories ``u_data_gate_0``, ``_1``     ``read_pending`` of each half                   48 each
``u_refgen.u_recurrence_gate``                ``setup_q | generate_q``                        24
``u_refgen.u_output_gate``                    ``generate_q``                                  34
``u_combiner.u_input_gate``                   ``in_valid`` from lane 0                        139
``u_combiner`` sum, update, pair, total       the valid of each stage                         81, 81, 82, 43, 40
``u_combiner.u_result_gate``                  ``pair_valid & pair_last``                      48
``u_combiner.u_pdp.u_data_gate``              ``read_pending``                                64
``u_peak`` setup, threshold, address          ``setup_q``, ``multiply_q``, ``start | read``   111, 40, 16
``u_peak`` window, position                   ``return_valid[2]``, ``start | center_valid``   96, 24
``u_peak.u_best_gate``                        ``take``                                        105
``u_peak.u_waiting_gate``                     ``detection & (fit_busy | waiting)``            119
``u_peak.u_fit`` candidate, divide, result    ``accept``, ``busy``, ``position_valid``        119, 40, 65
============================================  ==============================================  =========

The synthesized 4:1 netlist holds 142 gates in place of 929 (58 from
synthesis and 84 written in the RTL), and B's 146 in place of 927. B's
ingest memory wrapper takes the same two read-data gates as the 4:1
wrapper.

14.2 Stall, reset and scan
--------------------------

Every shared gate sits below its unit's gate (``run = ~stall_q | rst``) and
no gate serves two units, so the stall of section 5 still holds every
pipeline register and SRAM access within three cycles. The part of control
that runs through a stall keeps its gates on the free ``clk`` as released:
the result FIFO's slots and flags, the output register, the performance
counters and the event senders. A FIFO slot below the stall would offer a
taken beat again when ``res_tready`` rises with results queued.

No group behind a shared gate holds a register with a synchronous reset.
Valid flags, counters, state and every register with a reset stay on the
unit's gated clock, which ``rst`` opens. The shared gates therefore need not
open in reset, and their enables are known once the valids reset. A group
that holds such a register would need a gate with the enable ``enable |
rst``, because opening the unit gate alone does not open the gates below
it.

Every gate takes ``scan_en`` on its test enable, so each opens in shift and
the scan chains see every register as before.

14.3 Enables
------------

The gate's latch is transparent while the clock is low and holds its value
from the rising edge, so an enable is due at the gate's clock pin a setup
time (88.5 ps for ``ICGx1`` at SS) before the edge, whatever register it
comes from. Every enable is timed to its gate's clock pin at both grades,
the gates of the FIFO slots and of the lanes' input registers included. The
enables of the peak search's best candidate, waiting detection and fit
candidate come from 32-bit comparisons and are the latest. The reference
sample still ends at a data pin of each lane's input register.

14.4 Groups left to synthesis
-----------------------------

A group stays under synthesis gating, below its unit's gate, where its
enable is not a stage valid or where it holds fewer than 16 registers. Its
enable then keeps its own gate as in release 1.7. These are the lane
sequencer's pass and stage control (14 registers with a synchronous reset)
and tags, the small address and count registers of the ingest, the
reference generator and the peak search, the fit's remainder (35 registers,
loaded on the sign of the trial subtraction), and control's sequencer
counts. The gating table of run 039 gives each group's duty on the workload
and over a 0.5 ms slot in service.

14.5 Placement and clock tree
-----------------------------

Each SRAM and its halo are closed to global placement, and the cells that the
placer's last spread leaves over a halo's edge are legalized before timing
repair. Repair therefore times the cells where they stay, and the placement
report equals the figure that repair ended on (review finding K1).

A shared gate drives up to 256 registers, which span the width of the die in
the ingest. Trees below such gates would make the registers later than the
published arrivals, so the layout copies a gate beside each group of its
registers where the copies can be proved equivalent. Each copy takes the
gate's enable and ``scan_en``. The tree builder takes no latency target.
Buffers between each clock pin and the root of its tree, set per level, move
every arrival of that clock alike, and the clock-tree stage compares each
clock's mean register arrival at SS and FF with the published table and
stops when one lies more than 10 ps from it. The stage's wires are estimated,
so the level's measured offset of estimated against extracted arrivals is
taken off first. The entry buffers are listed below.

==========  ==========================  ============
Level       ``clk``                     ``hclk``
==========  ==========================  ============
4:1 block   ``BUFx8``, ``BUFx12f``      ``BUFx6f``
B           ``BUFx12f``, ``BUFx12f``    none
==========  ==========================  ============

14.6 Utilization
----------------

The outlines stay fixed, so the cell area that the change saves lowers the
utilization. The floorplan stage and the floorplan check stop only above the
band of one point that sized the outline at RTL freeze, and report the core
that a smaller netlist frees below it as room for later changes.
