.. =============================================================================
.. 019_port_paths.rst : the spectrum and result port paths at 739.8 ps
.. =============================================================================

Run 019: port paths
===================

After run 018 only port paths missed the fast grade, each for a reason of
its own. The spectrum inputs reached ``u_ingest.beat_data`` through the input
register's enable multiplexer, whose select ``spec_tvalid`` fanned out to
131 register inputs, and hold repair on the placed tree padded every input
for a clock skew that the routed tree does not have. ``res_tready`` enabled
the clock gate over the result FIFO's 64 data registers and its pointers and
count. The gate is clocked 72 ps ahead of the mean arrival from which the
500 ps budget counts, and its enable has an 88.5 ps setup time (run 016,
section 4), so no layout setting could close it.

1 Changes
---------

Two RTL changes take the ports off wide fan-outs, with no cycle added at any
port and no change in the register map. The locked testbench passes on them
with the same cycle counts (sweep 29,087 cycles, lane correlation 773).

* ``rtl/prach_ingest.sv``: the input register loads whenever the registered
  ready is high, instead of on ``spec_tvalid & spec_tready``, and the valid
  flag takes ``spec_tvalid & tready_q``. Ready is never high in two cycles in
  a row (an assertion checks it), so the beat is held until the next stage
  copies it. ``spec_tvalid`` now reaches one register through one gate, and
  each data input goes straight to its register.
* ``rtl/prach_result_fifo.sv``: the four entries and the output register
  became a shift register of five slots, oldest in slot 0. A beat taken at an
  edge leaves slot 0 at the next edge, and until then the beat on offer comes
  from slot 1 (``res_tdata = taken_q ? slot[1] : slot[0]``). ``res_tready``
  reaches only the stall port register and two flags of the FIFO, and no
  clock gate. At the ports the FIFO still behaves as four entries ahead of an
  output register.

One flow change moves the repair of hold from the data ports to global
routing (commit ``9648c1d``). With the clock wires estimated on the placed
tree, the ingest registers came 65 ps after the reference register at FF,
and 30 ps after it once routed, so the hold cells added there were mostly
not needed.

2 Results
---------

The sign-off command timed each routed layout at 739.8 ps. All runs share
the sign-off aim of run 018 (share 1.03).

========================  ==========  ==========  ==========  ==========
Figure                    Run 018     Hold late   RTL         Both
========================  ==========  ==========  ==========  ==========
Setup WNS, SS             -9.9 ps     -10.6 ps    +3.2 ps     +13.3 ps
Worst path from           spec_tlast  res_tready  spec_tdata  res_tready
Worst ``spec_*`` path     -9.9 ps     -8.4 ps     +3.2 ps     +21.0 ps
Hold WNS, FF              +7.6 ps     +7.7 ps     +7.0 ps     +7.1 ps
Hold cells                1,690       2,196       1,599       2,012
Cell area                 6,714 um2   6,766 um2   6,736 um2   6,781 um2
SLVT share                20.0%       21.4%       27.5%       29.9%
Utilization               53.1%       53.4%       53.2%       53.5%
========================  ==========  ==========  ==========  ==========

Moving hold repair alone did not help while ``spec_tvalid`` still fanned
out and ``res_tready`` still reached the clock gate. The RTL alone passed by
3.2 ps, on a ``spec_tdata`` path with two delay cells that sign-off does not
need. Both together pass by 13.3 ps, and the spectrum inputs by 21 ps. The
SLVT share rose with the repair that the closer margins invite, and stays
under the cap of 32%.

The worst path of the last run:

::

    pass setup/func/SS: 0.013312 ns (at least 0), res_tready to
         u_ctrl.u_result_fifo.out_valid_q$_DFF_P_/D
    pass hold/func/FF: 0.007116 ns (at least 0), gen_lane[1].u_lane.u_product.acc_q[74]
         to gen_lane[1].u_lane.u_product.acc_q[73]/SI

The ``spec_tdata`` inputs still carry hold buffers (seven on ``spec_tdata[69]``)
and 56 ps of hold slack at FF, so the global-route estimate of the ingest's
clock still lies some 50 ps off the routed one at FF.

3 Tried and not taken
---------------------

A short clock tree of their own, from the gate's output, for every gated
group of port registers was built on the new RTL and stopped at the clock
tree stage. With the new ingest the port registers already sit behind small
gates of their own at about the mean arrival (200 ps at FF against
205 ps), and the extra tree made them later (219 ps).

No useful skew was added. The tree builder takes no latency target for a
pin, so skew would have to come from buffers inserted after the tree, leaf
net by leaf net, and every path passed without it once the port paths were
changed.

Restructured multipliers, sums and dividers in the lanes, the combiner, the
peak search and the reference generator were written and passed their unit
benches and the locked testbench. They were not taken, because in the
sign-off timing of run 018 every one of those paths passes at 739.8 ps with
at least 30 ps in hand, so no failing path asks for them. Their trial
syntheses also could not show a gain, since synthesis spends every ps of
slack on area and reads about 0 ps at any depth.
