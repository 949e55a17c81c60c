.. =============================================================================
.. interface.rst : ports, registers and their behaviour
.. =============================================================================

=========================================
Murchison-PRACH interface specification
=========================================

1 Overview
==========

The block ``prach`` has three interfaces. The spectrum stream brings one PRACH
occasion of four antennas in on the north edge, and the result stream takes one
64-bit beat per detection out on the south edge. Both are AXI4-Stream
interfaces on the core clock ``clk``. The AHB-Lite slave on the south edge
configures the sweep and reports its status on a separate clock ``hclk``, which
is asynchronous to ``clk``.

Software writes the configuration and then START, which arms the block for
one occasion. The block accumulates that occasion, sweeps the configured
roots, streams the detections and sets DONE once the last beat has been
accepted. The algorithm and its arithmetic are given in the Murchison-PRACH
specification. The 4:1 block and its derivative B have the same ports,
registers and behaviour, which this document gives for both. It
describes release 1.7, and section 11 lists how release 1.6 differs. The
differences between earlier releases are listed in the Murchison-PRACH
release notes. The rules of the AMBA 4 AXI4-Stream Protocol Specification and of the
AMBA 3 AHB-Lite Protocol Specification apply wherever this document does not
depart from them.

2 Ports
=======

The ports of ``prach`` are listed in the following table. The stream ports
are timed on ``clk`` and the AHB ports on ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1105.92 MHz, or 1351.68 MHz in the faster grade.
   * - ``hclk``
     - in
     - 1
     - AHB clock, 250 MHz, asynchronous to ``clk``, with a period longer
       than that of ``clk`` (section 9).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. Asserts without a clock, within the time of
       section 9, and releases at the second ``clk`` edge after the pin
       rises.
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low. Asserts without a clock, within the times of
       section 9, and releases at the second ``hclk`` edge after the pin
       rises.
   * - ``spec_tdata``
     - in
     - 128
     - One subcarrier of four antennas (section 3.1).
   * - ``spec_tvalid``
     - in
     - 1
     - Spectrum beat valid.
   * - ``spec_tlast``
     - in
     - 1
     - Last (139th) beat of a symbol.
   * - ``spec_tuser``
     - in
     - 1
     - First beat of an occasion.
   * - ``spec_tready``
     - out
     - 1
     - Spectrum beat accepted at this edge if ``spec_tvalid`` is 1.
   * - ``res_tdata``
     - out
     - 64
     - One detection (section 4.1).
   * - ``res_tvalid``
     - out
     - 1
     - Result beat valid.
   * - ``res_tready``
     - in
     - 1
     - Result beat accepted. Low stalls the whole block (section 4.3).
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select, on ``hclk``.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address, on ``hclk``.
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type, on ``hclk``.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write, on ``hclk``.
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size, on ``hclk``.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, on ``hclk``.
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer complete on the bus, on ``hclk``.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, on ``hclk``.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Transfer complete, on ``hclk``. Low in the first cycle of an ERROR
       response and in the data phase of a mapped transfer while the AHB
       reset is asserted (section 5).
   * - ``ahb_hresp``
     - out
     - 1
     - Transfer response, on ``hclk``. 1 (ERROR) in both cycles of the
       response to a transfer outside the register map, 0 (OKAY) otherwise
       (section 5.1).
   * - ``ahb_irq``
     - out
     - 1
     - Interrupt, level, registered on ``hclk`` (section 7).
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also drives the test enable of the clock gates.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, chain 15 on ``hclk``. Unused in the RTL.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, chain 15 on ``hclk``. Tied to 0 in the RTL and
       driven by the stitched chains in the netlist.

In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

3 Spectrum stream
=================

3.1 Beat layout
---------------

A beat carries one subcarrier of the four antennas, as shown below. Each
value is a signed 16-bit number.

=========================  ======================
Bits                       Field
=========================  ======================
``32a + 15 : 32a``         I of antenna ``a``
``32a + 31 : 32a + 16``    Q of antenna ``a``
=========================  ======================

Antenna 0 thus occupies bits 31:0 and antenna 3 bits 127:96.

3.2 Framing
-----------

A symbol is 139 beats. Beat ``k`` (0 to 138) carries element ``k`` of the
received frequency-domain preamble sequence, and ``spec_tlast`` is 1 on beat
138 and on no other beat. An occasion is as many symbols in a row as REPS
gives. ``spec_tuser`` is 1 on the first beat of the occasion and on no other
beat.

The block accepts at most one beat every second ``clk`` cycle, and a symbol
takes at least 278 cycles. ``spec_tready`` does not depend on
``spec_tvalid``, and it is high only while the block is armed and can take a
beat. It is low in the following cases.

- Before the first START after reset, and from the last beat of an occasion
  until the next START arms the ingest, because the buffer holds one
  occasion.
- In every second running cycle while the block is armed, as set out below
  the list.
- During a stall. If ``res_tready`` is sampled low at edge ``n``, a beat can
  still be accepted at edge ``n + 1``, and ``spec_tready`` is low from edge
  ``n + 1`` until the stall ends (specification, section 5). With
  ``res_tready`` sampled high at edge ``m``, ``spec_tready`` can be 1 again
  after edge ``m + 1``, so that a beat is accepted at edge ``m + 2``, the
  first running edge. PAUSE acts in the same way once it reaches the stall
  port register, which is at the third or fourth ``clk`` edge after the
  write that sets it, and its end counts from the edge at which that
  register loads 0.
- While the core is in reset, from the first ``clk`` edge that comes
  1,479.6 ps or more after ``rst_n`` falls (section 9).

``spec_tready`` can fall while ``spec_tvalid`` is low or high, and the source
must hold its beat until it is accepted.

The rhythm of acceptance is set by a phase register in the ingest. The
register is held at 0 while the core is in reset, including the release edge,
which is the second ``clk`` edge after ``rst_n`` rises. After that it toggles
at every ``clk`` edge at which the ingest runs, and it holds at the edges that
a stall holds. ``spec_tready`` can be 1 only in a cycle that follows an edge
which left the register at 0. Counting the release edge as running edge 0,
``spec_tready`` can therefore be 1 only after running edges 2, 4, 6 and so
on, and a beat can be accepted only at running edges 3, 5, 7 and so on. Only
a core reset restarts the count. START, the end of an occasion, a framing
error and an AHB reset leave it running.

The following table shows the first cycles after a core reset, with
``res_tready`` held at 1, PAUSE clear, and a START that arms the ingest at
running edge 40 or at running edge 41 (the arming edge ``a``).

==================  ==============  ======================================
Running edge        Phase after it  ``spec_tready`` after it
==================  ==============  ======================================
0 (release)         0               0, core in reset until this edge
1 to ``a - 1``      1, 0, 1, ...    0, ingest not armed
40 (``a`` even)     0               1, first beat accepted at edge 41
41 (``a`` odd)      1               0, first beat accepted at edge 43
then                alternates      1 after each even edge until the
                                    occasion is complete
==================  ==============  ======================================

In general ``spec_tready`` rises in the cycle after the arming edge if that
edge is an even running edge, and one cycle later if it is odd. Edges held by
a stall are not counted, because the register holds at them.

The sweep of an occasion holds the buffer until DONE, and the next occasion
needs a START of its own after that. An occasion that begins before then waits
upstream. The sweep durations are given in the specification, section 4,
and a 138-root sweep fits in one 0.5 ms slot.

3.3 Errors and resynchronization
--------------------------------

After START the ingest hunts for a marked beat. Beats accepted before it are
discarded without a flag, and the marked beat becomes subcarrier 0 of
repetition 1. The framing is then checked on each beat, as the following
table shows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Beat
     - Outcome
   * - ``spec_tlast`` on a beat before the 139th, or a 139th beat without
       ``spec_tlast`` or ``spec_tuser``
     - LEN_ERR is set. The occasion is dropped, the beat is discarded and
       the ingest hunts again for a marked beat. The block stays armed.
   * - ``spec_tuser`` without ``spec_tlast`` on any beat other than the
       occasion's first
     - MARK_ERR is set. The partial occasion is dropped, and this beat
       starts a new occasion as subcarrier 0 of repetition 1.
   * - ``spec_tuser`` and ``spec_tlast`` on the same beat
     - LEN_ERR is set, and MARK_ERR as well if an occasion was being
       accumulated. The occasion is dropped, the beat is discarded and the
       ingest hunts again for a marked beat.
   * - 139th beat of the last repetition, with ``spec_tlast``
     - The occasion is complete. ARMED falls, and the sweep starts once the
       beat's write has completed.

An armed block waits for a marked beat without limit. A core reset is the
only way to abandon an armed occasion.

4 Result stream
===============

4.1 Beat format
---------------

Each result beat carries one detection, in the format below. The quantities
are defined in the specification, section 3.

=======  ============================================  =======================
Bits     Field                                         Range
=======  ============================================  =======================
31:0     Peak power, the PDP bin value                 1 to 2^31
43:32    Timing advance, 1/16 sample                   0 to 2219
50:44    Cyclic shift ``v``                            0 to 68
58:51    Root ``u``                                    1 to 138
62:59    Sweep tag, TAG.TAG                            0 to 15
63       Reserved, 0
=======  ============================================  =======================

4.2 Ordering
------------

The roots appear in sweep order, from ROOTS.FIRST upward with 138 followed by
1. The detections of a root appear in increasing order of their zone's first
bin, which is zone 0 followed by zones ``Z - 1`` down to 1. A zone without a
detection produces no beat, and a root may produce none. The stream has no
``tlast``. The end of a sweep is reported by DONE and ``ahb_irq``.

Results pass through a queue that behaves at the ports as a 4-entry FIFO
ahead of an output register, which drives ``res_tdata`` and ``res_tvalid``.
A result enters the FIFO at the edge at which the peak search produces it,
and it moves to the output register at the next edge at which that register
is empty or its beat is accepted. Neither
the FIFO nor the output register is stalled. ``res_tvalid`` can therefore
rise while ``res_tready`` is low, and queued results drain whenever
``res_tready`` is high.

Once ``res_tvalid`` is 1, ``res_tdata`` holds until the beat is accepted. A
core reset is the one exception. ``res_tvalid`` is 0 at every ``clk`` edge
that comes 1,479.6 ps or more after ``rst_n`` falls (section 9), and a beat
not accepted before then is lost.

4.3 Ready rule
--------------

The receiver must assert ``res_tready`` without waiting for ``res_tvalid``.
This departs from AXI4-Stream, where a receiver may wait. ``res_tready`` low
stalls the whole block, the spectrum stream included, from the second edge
after it is sampled. A receiver that waits for ``res_tvalid`` can therefore
hang the block, because no further result is produced while it holds
``res_tready`` low. The stall is required for backpressure, and the rule
stands in place of a design change. Holding ``res_tready`` low at any time,
independently of ``res_tvalid``, is allowed and leaves the results bit-exact.

5 AHB-Lite slave
================

The slave has 32-bit data and a 12-bit byte address, and it decodes the
registers from ``ahb_haddr[11:2]``. A transfer takes place when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1 at an edge (NONSEQ or SEQ). IDLE
and BUSY transfers are ignored. Outside the AHB reset every transfer to a
register completes with zero wait states and an OKAY response. A transfer
outside the register map gets an ERROR response (section 5.1).

Writes with ``ahb_hsize`` other than a word (``010``) are ignored. A read of
any size returns the whole register word, from which the master takes its
byte lanes.

The address phase is registered at every ``hclk`` edge at which
``ahb_hready`` is 1, also while the AHB reset is asserted, because these
registers have no reset. Apart from the ERROR response, ``ahb_hreadyout``
is 0 only in the data phase of a transfer to a register while the AHB reset
is asserted, from the time that the fall of ``hresetn`` reaches the port
(section 9) until the second ``hclk`` edge after the pin rises. It is 1 at
every other time, in reset included. The master therefore sees the
following for a transfer to a register.

- A transfer whose address phase ends while the AHB reset is asserted, with
  ``ahb_hready`` driven by this block or by another slave, gets wait states
  until release. Its data phase ends at the first ``hclk`` edge after
  release, with an OKAY response. A write is then made to the register as it
  is after reset, and a read returns the register's value after reset.
- A transfer whose data phase is under way when ``hresetn`` falls gets wait
  states in the same way and completes after release if its data phase
  would end at the second ``hclk`` edge after the fall or later. A data
  phase that ends at the first edge after the fall may end there with OKAY,
  because the fall reaches the master through ``ahb_hreadyout`` within one
  ``hclk`` period. A write so completed takes effect and is then cleared by
  the reset, and a read returns the register's value before the reset. A
  START so written is a start in flight at the AHB reset (section 10).
- A transfer in the first cycle after release completes with zero wait
  states.

After power-up, ``ahb_hready`` must be 1 at one ``hclk`` edge or more while
``hresetn`` is low and the master drives IDLE, and one more ``hclk`` edge,
with ``ahb_hready`` at either value, must follow before ``hresetn`` rises.
The first edge gives the address-phase registers a defined value, and the
second clears the register that marks the second ERROR cycle, which has no
reset (section 5.1). Until the first edge ``ahb_hreadyout`` and
``ahb_hresp`` are undefined. An AHB-Lite
interconnect meets this within the minimum reset length of section 9,
because its slaves drive HREADYOUT high in reset and its masters drive IDLE.
A system in which this block is the only slave, and in which ``ahb_hready``
is wired from ``ahb_hreadyout``, must force ``ahb_hready`` to 1 at power-up
while the master is held in reset with the bus idle. It must not force it
while the master issues transfers, in an AHB reset of this block alone for
example, because a forced 1 would cut short both the ERROR response and
the wait states of a transfer in reset.

5.1 ERROR response
------------------

A transfer (NONSEQ or SEQ) to a word address outside the register map, from
0x034 to 0xFFC, gets the two-cycle ERROR response of AHB-Lite. The address
is decoded from ``ahb_haddr[11:2]`` as for the registers, so every size and
byte lane of such a word is refused alike. The response is given in the
following table, counted from the ``hclk`` edge at which the address phase
is registered.

=====================  ===================  ===============  ================
Cycle after the edge   ``ahb_hreadyout``    ``ahb_hresp``    ``ahb_hrdata``
=====================  ===================  ===============  ================
First                  0                    1                0
Second                 1                    1                0
=====================  ===================  ===============  ================

A write outside the map changes no register. Because ``ahb_hready`` is 0 in
the first cycle, no address phase is registered at its end, so a transfer
that the master issues, changes or cancels during the first cycle is not
taken. The address phase presented at the end of the second cycle is
registered, and a transfer to a register there completes as usual. IDLE and BUSY transfers
outside the map are ignored, with zero wait states and an OKAY response.

The response never depends on the AHB reset. No register stands behind an
address outside the map, so such a transfer is refused in or out of reset,
and ``hresetn`` falling or rising in either cycle or around them changes
neither cycle. The outcome of a transfer outside the map at each point of an
AHB reset is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Address phase registered
     - Outcome
   * - Before ``hresetn`` falls, which then falls in the first or the second
       cycle
     - Both ERROR cycles as in the table above.
   * - While the AHB reset synchronizer is asserted
     - Both ERROR cycles as in the table above, without wait states.
   * - At the second ``hclk`` edge after ``hresetn`` rises, the first edge
       after release
     - Both ERROR cycles as in the table above.
   * - Just before ``hresetn`` falls, with a transfer to a register in the
       second ERROR cycle
     - The ERROR response ends as above. The transfer to the register then
       waits with ``ahb_hreadyout`` low until release.

The second cycle is marked by one register, which is set at the end of the
first cycle and clears itself at the end of the second. It has no reset, and
the first cycle's ``ahb_hresp`` and its set term come from the same
registered address-phase values. An AHB reset cannot therefore leave the
master with a first ERROR cycle that no second cycle follows, or with wait
states between the two cycles. The power-up rule above gives the register
its value before the first transfer.

6 Registers
===========

6.1 Register map
----------------

The registers are 32-bit words, listed in the following table. Bits not
listed read 0 and ignore writes. RO fields ignore writes. W1C bits are
cleared by writing 1, and writing 0 leaves them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 14 8 13 35

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - 31:0
     - ID
     - RO
     - 0x5052_4143
     - Block identifier.
   * - 0x004
     - VERSION
     - 31:16
     - VERSION
     - RO
     - 1
     - Interface version.
   * -
     -
     - 15:8
     - REVISION
     - RO
     - 3
     - Revision of the interface.
   * -
     -
     - 7:0
     - LANES
     - RO
     - 2
     - Number of lanes.
   * - 0x008
     - CTRL
     - 0
     - START
     - W
     - 0
     - Writing 1 requests a start (section 6.2). Reads 0.
   * -
     -
     - 1
     - PAUSE
     - RW
     - 0
     - 1 stalls the block.
   * -
     -
     - 2
     - IRQ_EN
     - RW
     - 0
     - Enables ``ahb_irq``.
   * - 0x00C
     - STATUS
     - 0
     - BUSY
     - RO
     - core
     - From the arming of an occasion until the DONE handshake has
       completed (section 6.3).
   * -
     -
     - 1
     - DONE
     - W1C
     - 0
     - The sweep of the latest accepted START has finished and its last
       beat was accepted (section 6.3).
   * -
     -
     - 2
     - CFG_ERR
     - W1C
     - 0
     - START refused for an invalid configuration.
   * -
     -
     - 3
     - START_ERR
     - W1C
     - 0
     - START refused while busy, in the cycle after BUSY falls, in flight or
       in core reset.
   * -
     -
     - 4
     - LEN_ERR
     - W1C
     - 0
     - A symbol had the wrong length.
   * -
     -
     - 5
     - MARK_ERR
     - W1C
     - 0
     - An occasion mark came at an unexpected beat.
   * -
     -
     - 6
     - ABORT
     - W1C
     - 0
     - The occasion or sweep of the latest accepted START was lost to a
       core reset (section 6.3).
   * -
     -
     - 7
     - CORE_RESET
     - RO
     - core
     - The core domain is in reset.
   * -
     -
     - 8
     - ARMED
     - RO
     - core
     - The ingest waits for or accumulates an occasion.
   * - 0x010
     - REPS
     - 3:0
     - REPS
     - RW
     - 1
     - Symbol repetitions of an occasion, 1 to 12.
   * - 0x014
     - ROOTS
     - 7:0
     - FIRST
     - RW
     - 1
     - First root of the sweep, 1 to 138.
   * -
     -
     - 15:8
     - COUNT
     - RW
     - 1
     - Number of roots, 1 to 138.
   * - 0x018
     - ZONE
     - 7:0
     - NCS
     - RW
     - 0
     - Zone length ``N_CS`` in samples, 0 or 2 to 69.
   * - 0x01C
     - SCALE
     - 4:0
     - SHIFT
     - RW
     - 0
     - Right shift of the product, 0 to 31.
   * - 0x020
     - THRESH
     - 15:0
     - FACTOR
     - RW
     - 0x0A00
     - Threshold factor over the bin mean, unsigned Q8.8.
   * - 0x024
     - TAG
     - 3:0
     - TAG
     - RW
     - 0
     - Sweep tag copied into each result beat.
   * - 0x028
     - PERF_CORR
     - 15:0
     - CYCLES
     - RO
     - 0
     - Longest correlation pass of the last sweep, in running cycles.
       Saturates at 0xFFFF.
   * - 0x02C
     - PERF_SWEEP
     - 31:0
     - CYCLES
     - RO
     - 0
     - ``clk`` cycles of the last sweep, held cycles included. Saturates at
       0xFFFF_FFFF.
   * - 0x030
     - DETECTIONS
     - 15:0
     - COUNT
     - RO
     - 0
     - Result beats of the last sweep.

ID reads as the ASCII characters "PRAC", and VERSION reads 0x0001_0302. The
fields marked "core" follow the core domain through a synchronizer. During a
core reset BUSY and ARMED read 0, and CORE_RESET reads 1 until the release
has crossed to ``hclk``. Configuration fields store any value written, and
their ranges are checked at START.

The performance figures are counted in the core on counters that are cleared
when the sequencer arms the next occasion. PERF_CORR counts, for each pass,
the running cycles from the cycle in which ``load_start`` is asserted up to,
not including, the cycle in which lane 0 asserts its done, and keeps the
largest count of the sweep. Held cycles are not counted. PERF_SWEEP counts
every ``clk`` edge, held ones included, after the edge at which the sequencer
issues the first ``load_start`` of the sweep, up to and including the edge at
which it issues the core's DONE. The crossing of DONE to ``hclk`` is not
included. DETECTIONS counts the results that enter the result FIFO. It cannot
wrap, because a sweep yields at most 9,522 results (138 roots of 69 zones).
The three registers are loaded from the counters when DONE is set and hold
until the next DONE. A core reset leaves them unchanged, and an AHB reset
returns them to 0.

6.2 Start
---------

A write of 1 to CTRL.START is handled in the order below. The same write
also loads PAUSE and IRQ_EN from its bits 1 and 2, whether the start is
accepted or refused. A START written with PAUSE clear therefore ends a pause.

1. If REPS is not 1 to 12, FIRST or COUNT is not 1 to 138, or NCS is 1 or
   above 69, CFG_ERR is set and nothing else happens.
2. Otherwise, if BUSY or CORE_RESET would read 1 in the same cycle, BUSY
   would have read 1 in the cycle before, or an earlier start is still in
   flight, START_ERR is set and nothing else happens. A start is in flight
   from its acceptance until the fall of the core's acknowledge has crossed
   back to ``hclk``.
3. Otherwise DONE and ABORT are cleared, the configuration registers are
   copied into a held register, and the request crosses to the core. The copy
   contains all writes that completed before the START write, and no later
   one.

The cycle after the fall of BUSY is refused because BUSY and CORE_RESET
cross to ``hclk`` in separate synchronizer flops. When a core reset ends a
sweep, BUSY can fall one ``hclk`` cycle before CORE_RESET rises, and a START
accepted in that cycle would share one ABORT with the lost sweep. A START
written after a read that returned BUSY 0 always lies beyond that cycle, so
the fall of BUSY alone does not refuse it. It is still refused if CORE_RESET
reads 1 or a start is in flight.

The core captures the held configuration at the synchronized request, but
only while its sequencer is idle and the synchronized AHB in-reset flag is 0,
and then waits 4 ``clk`` cycles. A request that reaches the core while the
sequencer is busy waits in the crossing until the sweep has ended. The checks
of step 2 keep this from occurring. After the 4-cycle window the capture waits
for its arm, which the sequencer takes at the first ``clk`` edge that a stall
does not hold (edge ``E`` below). The arm request is withheld in every
``clk`` cycle in which the synchronized AHB in-reset flag is 1. If the flag is
1 at any edge from the capture up to and including edge ``E``, the capture is
discarded and no occasion is armed. Otherwise the core arms the ingest, BUSY
and ARMED rise, and the acknowledge ends the flight. The ingest is armed at
the first running edge after ``E``, which is the arming edge ``a`` of
section 3.2. One START arms one
occasion only, and the repetition count and the sweep both use that START's
configuration.

The flag follows ``hresetn`` through the AHB reset synchronizer, which asserts
without a clock, and a two-flop synchronizer on ``clk``. The pin reaches the
first flop of that synchronizer within 739.8 ps, its setup time included, at
both grades (section 9). A capture that waits for edge ``E`` is therefore discarded if
``hresetn`` falls more than 739.8 ps before ``clk`` edge ``E - 2``, and armed
if it falls after edge ``E - 2``. Between the two, the order is free. A stall from PAUSE
alone always ends after the flag is seen, because the AHB reset clears PAUSE
and the cleared bit still has to pass its synchronizer and the stall
registers, so such a capture is always discarded.

After a discard the core takes no new request until a ``clk`` edge sees both
the synchronized AHB in-reset flag and the synchronized start request low. A
START written in the first ``hclk`` cycle after the AHB reset therefore
relies on the clock relation of section 9.

6.3 Status events
-----------------

DONE is set when the search of the last root has finished and the last result
beat has been accepted on the result stream. DONE is set first, and BUSY
falls once the DONE handshake has completed, within four ``hclk`` cycles after
DONE in ``func`` mode. A read at the end of a sweep thus always shows BUSY,
DONE or both. PERF_CORR, PERF_SWEEP and DETECTIONS then hold the figures of
the finished sweep.

An accepted START clears DONE and ABORT, so that both bits describe the
latest accepted START. In ``func`` mode, outside an AHB reset, exactly one of
the two is set before the next START is accepted: DONE when the sweep
completes, or ABORT when its occasion is lost to a core reset. The bit then
stays set until software clears it or the next START is accepted.

ABORT is set when the core domain enters reset while a start is in flight,
or while a sweep runs whose own DONE has not been set. A sweep counts as
running while BUSY reads 1 and for two ``hclk`` cycles after BUSY has
fallen, because BUSY can cross ahead of the core's in-reset flag. For the
same reason an accepted START counts until BUSY has read 1 for it, since the
core's acknowledge and BUSY rise on one ``clk`` edge but cross in separate
synchronizer flops, and a core reset can end the flight before BUSY is seen.
A START accepted after ``rst_n`` has fallen but before CORE_RESET reads 1 is
in flight, and its ABORT is set when CORE_RESET rises. Once the sweep's own
DONE has been set, a core reset sets no ABORT, in every cycle from that DONE
through the fall of BUSY and after it, also when software has cleared DONE
since. The performance registers then keep that sweep's figures.

DONE is set in ``hclk`` only after the core's DONE request has crossed. A
core reset after the core has issued its DONE, but before the request has
been sampled in ``hclk``, loses that DONE. ABORT is then set alone, the
performance registers keep the figures of the sweep before, and the results
of that sweep's TAG must be treated as incomplete, although every beat may
have been accepted. The request rises at ``clk`` edge ``A + 2``, where ``A``
is the ``clk`` edge at which the last result beat is accepted and edges are
counted while the block runs (a stall delays them). Edge ``H`` is the
``hclk`` edge that first captures the request, normally the first after
``A + 2``. Where edge ``A + 2`` falls within the setup and hold window of an
``hclk`` edge, that edge or the next one is edge ``H``. The AHB side blocks
the DONE if the first flop of its synchronizer of the core in-reset flag
takes the reset at edge ``H`` or earlier, and sets it otherwise. ``rst_n``
reaches that flop within 1,479.6 ps (section 9). The outcome at the pin is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ``rst_n`` falls
     - Outcome
   * - More than 1,479.6 ps before edge ``H``
     - ABORT alone
   * - Within 1,479.6 ps before edge ``H``, or within its setup and hold
       window
     - Order free: ABORT alone, or DONE alone
   * - After edge ``H`` and its hold window
     - DONE alone

Where either of two ``hclk`` edges may be edge ``H``, the first row counts
from the earlier one and the last row from the later one, and the order is
free in between.

A fall up to 1,479.6 ps before edge ``A + 2`` can thus still leave DONE.
The last fall that can lose DONE comes at edge ``H``, at most 2 ``clk``
cycles and 1 ``hclk`` cycle after edge ``A``, plus the setup window of a
flop: 5.81 ns, or 6.4 ``clk`` cycles, at 1105.92 MHz, and 5.48 ns, or
7.4 ``clk`` cycles, at 1351.68 MHz.

LEN_ERR and MARK_ERR are set by the framing rules of section 3.3. An event
that occurs while the other domain is in reset is lost. The request of a
LEN_ERR or MARK_ERR rises at the second running edge after the edge that
accepts the beat, or, while an earlier request of the same kind is in
flight, once that handshake has ended. A core reset loses the event or
keeps it as the table above gives for DONE, with the ``hclk`` edge that
first captures that request as edge ``H``.

7 Interrupt
===========

``ahb_irq`` is a level, registered on ``hclk``:

``ahb_irq = IRQ_EN & (DONE | CFG_ERR | START_ERR | LEN_ERR | MARK_ERR | ABORT)``

It follows the status bits by one ``hclk`` edge. It falls when the set bits
are cleared or IRQ_EN is cleared. During the AHB reset it is 0 from the first
``hclk`` edge that comes 1,479.6 ps or more after ``hresetn`` falls
(section 9), which is the first or the second edge after the fall.

8 Programming sequence
======================

A sweep is run as follows.

1. After reset, wait until STATUS.CORE_RESET reads 0. ID and VERSION may be
   read to identify the block.
2. Write REPS, ROOTS, ZONE, SCALE, THRESH and TAG, in any order.
3. Write CTRL with START set, and with PAUSE and IRQ_EN as required.
4. Read STATUS. CFG_ERR or START_ERR means that the start was refused.
   After an accepted START, DONE and ABORT read 0, and BUSY and ARMED rise a
   few cycles later.
5. Send the occasion on the spectrum stream, beginning with its marked beat.
   LEN_ERR or MARK_ERR reports a framing error, after which the block waits
   for the next marked beat.
6. Take the result beats, with ``res_tready`` driven as section 4.3 requires.
7. Wait for DONE or ABORT by polling or by ``ahb_irq``. After DONE, read
   PERF_CORR, PERF_SWEEP and DETECTIONS if required, and write 1 to DONE to
   clear it.
8. For the next occasion, change the configuration as required and write
   START again once BUSY has been read as 0. DONE and ABORT need not be
   cleared first, because an accepted START clears both.

If ABORT is set, the core was reset and the occasion of the latest START is
lost. The results of its TAG that were taken are incomplete. The sequence
then restarts at step 1. A core reset after DONE has been set leaves ABORT
at 0, and the sweep's results and figures are complete.

9 Resets
========

Each reset may be asserted at any time and released at any time, alone or
together with the other, in either order. In ``func`` mode each of
``rst_n`` and ``hresetn`` must be held low for at least 5 ``hclk`` periods,
which is 20 ns. The derivation is in the specification, section 6.3. In
``test_mode`` the reset pins act directly on their domains, and a reset must
span two edges of its domain's clock.

In ``func`` mode the fall of a reset pin passes an input buffer, a chain of
delay cells, its synchronizer and a buffer tree before it reaches the logic
behind it. It arrives within the times in the following table, at either
grade and corner, with the setup time of each flop included. A clock edge
that comes at least that time after the fall sees the reset, while an edge
within that time may see it or not. Each rule in this document that counts
from the fall of a pin is stated with these times.

=============  =================================================  ==========
Pin            Reaches                                            Within
=============  =================================================  ==========
``rst_n``      every core register, clock gate and SRAM input,    1,479.6 ps
               and the first flop of the synchronizer that
               carries the core in-reset flag to ``hclk``
``rst_n``      ``spec_tready`` and ``res_tvalid`` as sampled by   1,479.6 ps
               the neighbour, their output budgets of 450 and
               360 ps included (integration notes, section 7.3)
``hresetn``    every AHB register                                 1,479.6 ps
``hresetn``    the first flop of the synchronizer that carries    739.8 ps
               the AHB in-reset flag to ``clk``
``hresetn``    ``ahb_hreadyout`` as sampled by the master, its    4.0 ns
               1.8 ns budget included
=============  =================================================  ==========

1,479.6 ps is two ``clk`` periods at 1351.68 MHz and 1.64 at 1105.92 MHz.
Every core register therefore takes the core reset by the third ``clk``
edge after the fall of ``rst_n``, and every AHB register takes the AHB
reset by the second ``hclk`` edge after the fall of ``hresetn``. The master
sees ``ahb_hreadyout`` low from the second ``hclk`` edge after the fall. The
constraints bound each of these paths and the sign-off timing checks them.

No port accepts a transfer while the logic behind it is in reset. The effect
of each reset is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core reset alone
     - AHB reset alone
   * - Spectrum stream
     - ``spec_tready`` is 0 at every ``clk`` edge 1,479.6 ps or more after
       the fall. A beat accepted at an earlier edge is lost with the
       occasion. The ingest is idle after release and takes no beat before
       the next START.
     - Unaffected. An armed occasion goes on.
   * - Result stream
     - ``res_tvalid`` is 0 at every ``clk`` edge 1,479.6 ps or more after
       the fall, and the FIFO and output register are cleared. Beats
       accepted at earlier edges are results of the sweep.
     - Unaffected. The sweep goes on.
   * - Sweep
     - Abandoned. DONE is not set.
     - Goes on with its captured configuration once the sequencer has taken
       its arm. A capture that still waits for its arm is discarded
       (section 6.2). DONE is seen if it comes after release.
   * - AHB port
     - Unaffected. A START is refused with START_ERR while CORE_RESET is 1.
     - A transfer to a register waits with ``ahb_hreadyout`` low and
       completes after release, unless its data phase ends at the first
       ``hclk`` edge after the fall (section 5). A transfer outside the
       register map gets its ERROR response without wait states
       (section 5.1).
   * - Registers
     - Unchanged. ABORT is set if a start was in flight, or if a sweep ran
       whose own DONE had not been set (section 6.3). BUSY and ARMED read 0
       and CORE_RESET reads 1.
     - Return to their reset values. PAUSE returns to 0, and a paused sweep
       resumes. A start in flight is either abandoned or completed
       (section 10).
   * - ``ahb_irq``
     - Rises with ABORT if IRQ_EN is 1.
     - 0 from the first ``hclk`` edge 1,479.6 ps or more after the fall,
       the second edge at the latest.

While one domain is in reset, the other holds its side of each handshake at
the idle value, and no event appears at release. When both domains are reset
together, the block returns to its reset state.

A START written at the first ``hclk`` edge after an AHB reset ends is
captured only while the ``hclk`` period is longer than one ``clk`` period
plus the setup and hold window of a synchronizer flop. The parent must keep
this relation in ``func`` mode. The margins at the specified ``hclk`` period
of 4.0 ns are listed below.

=============  ================  ===========================================
Grade          ``clk`` period    ``hclk`` period less one ``clk`` period
=============  ================  ===========================================
1105.92 MHz    904.2 ps          3.096 ns
1351.68 MHz    739.8 ps          3.260 ns
=============  ================  ===========================================

The relation comes from the discard state of section 6.2. If no ``clk``
edge falls between the ``hclk`` edge that releases the AHB reset and the
``hclk`` edge that writes the START, the START's request reaches the core
before the discard state has ended. Beyond the limit the outcome therefore
depends on the phase of the two clocks. The START is either captured as
usual, or accepted and never armed. In the second case STATUS shows neither
CFG_ERR nor START_ERR, DONE and ABORT are cleared, and the start stays in
flight. BUSY and ARMED never rise, no DONE follows, and every later START is
refused with START_ERR. Either reset ends the flight, and the held START is
never armed. A core reset alone sets ABORT alone, while an AHB reset alone or
both resets together return STATUS to 0 without ABORT, because the AHB
registers return to their reset values. In each case a START written after
the release, with the clocks in the relation above, is accepted and runs
normally.

The unit bench ``prach_clock_relation_tb`` covers the relation at both
grades (``make capture-cases``). The AHB reset is held for its minimum length
and the START is written at the first ``hclk`` edge after the release. With
``hclk`` at 4.0 ns, at three ``clk`` periods less 0.1 ns and at one ``clk``
period plus 0.1 ns, the START is captured at each of eight phases of the
release against ``clk``. At one ``clk`` period less 0.1 ns, a release half a
``clk`` period after a ``clk`` edge still gives a capture, and a release
0.05 ns after a ``clk`` edge gives the second outcome above. The bench also
holds such a START for 2,000 ``clk`` cycles, ends it with each reset alone
and with both together at the minimum length, and then runs a START with
``hclk`` at 4.0 ns and a new configuration, which must arm with that
configuration and end in DONE alone.

The rule of section 6.3 that exactly one of DONE and ABORT follows each
accepted START holds in ``func`` mode. In ``test_mode`` a reset may span only
two edges of its domain's clock, which is shorter than the handshakes need
to clear, and the rule is not claimed there.

10 Concurrent requests
======================

The following table gives the outcome wherever two requests meet on one
address or resource. Where the order is free, both outcomes are listed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Configuration write in the transfer just before START
     - Included in the START's configuration.
   * - Configuration write in the transfer just after START, or while BUSY
     - Stored, but not used by the running occasion or sweep. It applies to
       the next START.
   * - START with an invalid configuration while BUSY
     - CFG_ERR only. The configuration is checked first.
   * - START while BUSY
     - START_ERR. The running occasion and sweep are unaffected. The PAUSE
       and IRQ_EN bits of the same write take effect.
   * - START while a start is in flight
     - START_ERR. The first start goes on.
   * - START while CORE_RESET reads 1, during the core reset or before the
       release has crossed to ``hclk``
     - START_ERR.
   * - START in the first cycle in which BUSY reads 0
     - START_ERR, because the CORE_RESET of the same reset may still follow
       (section 6.2). A START in any later cycle with BUSY 0 is accepted.
   * - START after ``rst_n`` has fallen but before CORE_RESET reads 1
     - Refused with START_ERR if BUSY reads 1, read 1 in the cycle before, or
       a start is in flight. Otherwise it is accepted, then abandoned when
       CORE_RESET rises, and ABORT is set alone.
   * - Core reset while a start is in flight
     - The start is abandoned and ABORT is set alone.
   * - Core reset that BUSY crosses one ``hclk`` cycle ahead of CORE_RESET,
       or behind it
     - ABORT alone if the sweep's DONE had not been set. A START written in
       the cycle between is refused with START_ERR.
   * - START accepted while DONE or ABORT is set
     - Both are cleared at the edge that accepts the START.
   * - ``rst_n`` falls more than 1,479.6 ps before the ``hclk`` edge that
       first samples the core's DONE request
     - ABORT alone. The performance registers keep the figures of the sweep
       before (section 6.3).
   * - ``rst_n`` falls within 1,479.6 ps before the ``hclk`` edge that first
       samples the core's DONE request, or at that edge
     - Order free. Either DONE alone with the sweep's figures, or ABORT alone
       with the figures of the sweep before (section 6.3).
   * - Core reset from the setting of DONE through the fall of BUSY, or at any
       time after it until the next accepted START
     - No ABORT, also when software has cleared DONE. The performance
       registers keep the sweep's figures.
   * - AHB reset while a start is in flight
     - Order free. Either the core discards the capture and no occasion is
       armed, or the sequencer took the arm before the core saw the AHB reset
       and the occasion is armed with the complete configuration. A torn
       configuration is never used. BUSY and ARMED show the outcome after
       release.
   * - AHB reset while a captured start waits for a stall to end before its
       arm (``res_tready`` low or PAUSE set)
     - The capture is discarded, and no occasion is armed when the stall
       ends. BUSY and ARMED read 0 after release. The first START accepted
       after the release is captured with its own configuration and TAG, and
       its flight ends on its own acknowledge.
   * - AHB reset and the end of a stall that holds a captured start's arm
     - Discarded if ``hresetn`` falls more than 739.8 ps before ``clk`` edge
       ``E - 2``, where ``E`` is the first edge that the stall does not
       hold, and armed if it falls after edge ``E - 2``. Order free in
       between (section 6.2).
   * - AHB reset after the sequencer has taken the arm
     - The occasion runs to its end with that START's configuration. BUSY
       reads 1 after release until the sweep ends, and a START written
       meanwhile is refused with START_ERR.
   * - START in the first cycle after the AHB reset ends
     - Handled as in section 6.2. After a discarded capture BUSY reads 0 and
       the START is accepted, and it is armed while the clocks keep the
       relation of section 9. After a taken arm BUSY reads 1 and START_ERR
       is set.
   * - PAUSE set and ``res_tready`` low together
     - The block stalls while either holds. The units advance again two
       edges after the stall port register loads 0, which needs both
       released. PAUSE takes two more ``clk`` edges for its synchronizer.
       Queued results drain whenever ``res_tready`` is high, paused or not.
   * - Spectrum beat while the sweep holds the buffer
     - Not accepted. The beat waits upstream until the next START arms the
       ingest, and an unmarked beat is then discarded while the ingest hunts
       for a mark.
   * - Spectrum beat at an edge where the block is stalled
     - Not accepted.
   * - ``rst_n`` falls while ``spec_tvalid`` is 1
     - The beat is not accepted at any ``clk`` edge 1,479.6 ps or more after
       the fall. If it is accepted at an earlier edge, it is lost with the
       occasion.
   * - Spectrum beat in the first cycle after the core reset ends
     - Not accepted. The ingest stays idle until the next START.
   * - AHB access while the AHB reset synchronizer is asserted
     - Its address phase is registered. The data phase of a transfer to a
       register waits with ``ahb_hreadyout`` low and ends at the first edge
       after release, on the register values after reset. A transfer outside
       the register map gets its ERROR response without wait states.
   * - AHB access in the first cycle after the AHB reset ends
     - Completes normally with zero wait states, or with the ERROR response
       outside the register map.
   * - Transfer outside the register map just after one to a register, or
       the reverse
     - Each gets its own response. The one to the register completes with
       zero wait states, and the one outside the map gets both ERROR cycles.
   * - Two transfers outside the register map back to back
     - The second address phase is registered at the end of the first
       transfer's second ERROR cycle, and the second transfer gets both
       ERROR cycles of its own.
   * - Transfer issued, changed or cancelled in the first ERROR cycle
     - Not taken, because ``ahb_hready`` is 0 at the end of that cycle. The
       transfer presented at the end of the second cycle is taken.
   * - Back-to-back occasions
     - Each occasion needs a separate START, accepted once BUSY has fallen
       after the previous DONE. Beats of the next occasion wait upstream,
       and none is lost. The second START's REPS applies to the second
       occasion.
   * - W1C write to a status bit in the same cycle as its event
     - The event wins, and the bit stays 1.
   * - STATUS read in the same cycle as an event
     - Order free. The read returns the bit before or after the event. The
       bit stays set, and the next read sees it.
   * - Performance register read in the same cycle as DONE is set
     - Order free. The read returns the old or the new figure. A read after
       DONE reads 1 returns the new figure.
   * - Core reset during a sweep
     - The sweep, the FIFO and the output register are cleared, and
       ``res_tvalid`` is 0 at every ``clk`` edge 1,479.6 ps or more after
       the fall of ``rst_n``. ABORT is set alone, BUSY falls and DONE
       is not set. The performance registers keep the previous sweep's
       figures. A DONE or ABORT left set from the sweep before was cleared
       when this sweep's START was accepted.
   * - AHB reset during a sweep
     - The registers return to their reset values, and the sweep goes on with
       its captured configuration. BUSY reads 1 after release until the sweep
       ends. If DONE comes during the reset it is lost, and BUSY then reads 0
       with DONE 0.
   * - START written in a transfer that is in its data phase when
       ``hresetn`` falls, or whose address phase ends during the AHB reset
     - The write is made at the first edge after release, on the
       configuration after reset, and the START is handled as in
       section 6.2. If CORE_RESET still reads 1 at that edge, as it can when
       both resets end together, START_ERR is set instead. A data phase that
       ends at the first ``hclk`` edge after the fall may complete there
       (section 5), and a START so accepted is a start in flight at the AHB
       reset.
   * - Status event while the AHB domain is in reset
     - Lost.

11 Changes from release 1.6
===========================

Release 1.7 adds the ERROR response of section 5.1 and changes VERSION. The
core domain, the streams, the cycle figures and every register inside the
map are as in release 1.6. The differences are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.6
     - Release 1.7
   * - Transfer outside the register map
     - OKAY with zero wait states. A read returns 0 and a write is ignored.
     - Two-cycle ERROR response. A read returns 0 and a write is ignored.
   * - Transfer outside the map in AHB reset
     - Waits with ``ahb_hreadyout`` low until release, then OKAY.
     - Two-cycle ERROR response without wait states.
   * - ``ahb_hresp``
     - Tied to 0.
     - Driven from ``hclk`` (section 5.1).
   * - VERSION
     - 0x0001_0202, REVISION reads 2.
     - 0x0001_0302, REVISION reads 3.
   * - Power-up rule of the AHB port
     - ``ahb_hready`` at 1 at one ``hclk`` edge in reset.
     - The same, and one more ``hclk`` edge before release.
   * - Scan chain 15
     - As listed for release 1.6 in the integration notes.
     - One flop longer (integration notes).
