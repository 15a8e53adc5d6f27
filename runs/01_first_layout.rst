.. ---------------------------------------------------------------------------
.. 01_first_layout.rst : first layout of the full netlist
.. ---------------------------------------------------------------------------

=========================
Run 1: first full layout
=========================

The first full netlist (N = 7, 32,286 cells, no inferred clock gates) went
through every stage to GDS with the floorplan of the specification, section 7.
The core came out at 1,933.44 x 1,288.98 um (1.49998:1) from 52% utilization
with the scan flops' extra area counted. Routing ended with no violation and no
antenna fault. Wideband met timing after extraction, and narrowband did not.

The failing narrowband path ran from the rate mux's select flop, which runs on
the falling edge of clk_nb, through the correction-set multiplexer into the
Farrow's Horner registers, so it had half a period:

.. code-block:: text

   Startpoint: u_clock_mux.nb_enable (falling edge of clk_nb)
   Endpoint:   u_farrow.r1[...] (rising edge of clk_nb_core)
   slack (VIOLATED)  -1.593

The flow's own constraints time the core on clk_wb only, so repair never saw
the path. The select changes only while the core clock is stopped, so it was
retimed into a core register (rate_nb_core) before it steers the correction
set. The one-edge lag falls on samples that the flush has already dropped.

==========  =========  ==========  ========  ========
Stage       Wideband   Narrowband  Hold      Util
==========  =========  ==========  ========  ========
2_place     -0.103     -1.537      -0.606    53.0%
3_cts       +0.952     -1.841      +0.100    53.5%
6_finish    +0.941     -1.593      +0.061    53.7%
==========  =========  ==========  ========  ========

Global routing left 111 tracks of overflow on 55 gcell edges, all with free
tracks beside them, and detailed routing resolved them. IR drop was not run.
