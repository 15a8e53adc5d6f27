.. ---------------------------------------------------------------------------
.. 38_scan_spares.rst : spare flip-flops in the scan chains, draft
.. ---------------------------------------------------------------------------

===============================================
Run 38: spare flip-flops in the scan chains
===============================================

Release 1.6 makes each of the 28 spare flip-flops a scan register on a chain,
so that a metal-only change that takes one keeps its chain whole (the block
specification, section 8.4). The run built the base of REVISION.BASE 2 from
synthesis to the clock tree with 4 threads, at commit be4d6bb of branch
h16-spares (later commits change documents and comments only). It was not
routed, so every timing and clock figure below is the flow's or the clock
script's on placement estimates at the slow corner, and none is a sign-off
figure.

1. Change
=========

The RTL keeps the plain sg13g2_dfrbp_1 in each group, with its clock tied
as a place holder. The floorplan stage swaps it for sg13g2_sdfrbp_1 like
every other register. Once global placement is done and the groups stand on
their grid, flow/txcal/spare_clocks.tcl moves each spare's clock pin from
the tie net to the clock net of the nearest register. The rate mux's own
flops and registers on an inverted clock are passed over. A unit gate that
already drives eight registers is passed over too, while another register
within 50 um of the nearest has room, because the clock script gives such a
gate one buffer only up to eight loads. Where none has room the spare joins
the clock of that gate. The stitch then takes every spare into a chain of
its clock like any register.

The stitch now balances the chains. The base had 439 to 503 registers a
chain, because the hclk domain filled one chain short and the small rate-mux
domains went in front of another. The hclk chain is now made up with the 45
core registers nearest to it, behind one lockup latch, and the first core
strip is shortened by the rate-mux flops in front of it.

The spare flip-flops are not set dont_touch. A first try held them after the
stitch, and placement's port buffering refused scan_in[4], whose first
register was a spare:

.. code-block:: text

   [WARNING RSZ-0085] Input scan_in[4] can't be buffered due to dont-touch fanout SCD

The database also refuses a new connection on a held cell (ODB-0369,
ODB-0370), which the tree builder and hold repair need at the clock and
scan pins. Their data and reset stay on held tie nets instead, and the
placement and tree stages stop if a spare is no longer an sg13g2_sdfrbp_1 on
its tielo and tiehi. This stands in for dont_touch. It stopped on a copy of
the placed database with one spare swapped for sg13g2_sdfrbp_2, and no repair
of the run resized a spare.

2. Chains and spares
====================

The chain lengths are listed below against a rebuild of commit b0a6fa3 (the
base before this change, built in the same way into a folder of its own).

=======  ==============  ====================
Chain    b0a6fa3         Run 38 (spares)
=======  ==============  ====================
0        503             484 (4)
1        483             484 (4)
2        483             484 (4)
3        439             484 (0)
4        483             484 (4)
5        483             483 (4)
6        483             483 (3)
7        484             483 (5)
lockups  2               3
=======  ==============  ====================

All 28 spares joined the core clock and none joined hclk. By root gate, 18
sit behind the calibration gate, 7 behind the live gate and 3 on the
always-running part of the tree. Eleven joined ahead of a full unit gate,
nearly all in the capture, FFT and chirp areas, where every unit gate drives
eight registers. Half of the spares lie within 19.2 um of the register they
follow, and the farthest lies 246.3 um away (g_spare[0], beside the clock
corner, whose nearest registers are the rate mux's own).

The synthesized netlist has 30,631 cells with 3,869 registers. The placed
database holds 35,148 instances at 53.6% utilization and the tree stage
36,585 at 54.4%, against 35,115 and 36,230 (53.6% and 54.3%) for the
b0a6fa3 rebuild.

3. Clock tree
=============

The clock script read the figures below at the tree stage. The third row
takes run 38's placement with the spare clock pins moved back onto their
tie nets before the tree stage, so it parts the spares' own effect from the
change of placement. The last two rows are the integrator's build of
release 1.5's base, read at the tree stage and after the ECO stage with its
own extraction.

=========================================  ==========  ==========  ========  ========  ============
Layout                                     Insertion   Insertion   Shift     Skew      Tree
                                           wb (ns)     nb (ns)     (ns)      (ns)      buffers
=========================================  ==========  ==========  ========  ========  ============
b0a6fa3 rebuild, spares tied, tree stage   2.695       2.664       2.554     0.486     418
run 38, spares joined, tree stage          2.804       2.775       2.679     0.422     438
run 38's placement, spares tied            2.794       2.760       2.673     0.460     409
release 1.5 base, tree stage               2.786       n/a         n/a       0.409     n/a
release 1.5 base, 7_eco with SPEF          2.641       n/a         n/a       0.512     n/a
=========================================  ==========  ==========  ========  ========  ============

On one placement the spares moved insertion by 10 to 15 ps and skew by -38
ps, and took 29 more tree buffers. The 0.700 ns of run 24 did not recur. The
step to 2.80 ns from the rebuild's 2.70 ns comes with the placement, since
the tied spares read 2.79 ns on it. The tree stage reads above the 2.7 ns
limit in wideband and narrowband:

.. code-block:: text

   clk_wb_core    u_clock_mux.u_core_test_mux.u_mux      3435    2.155    2.804    0.422  u_capture.cap1_b_q[30]$_DFFE_PN0P_/CLK INSERTION
   clock report: MISS clk_wb_core insertion 2.804 ns at u_capture.cap1_b_q[30]$_DFFE_PN0P_/CLK

Release 1.5's base read 2.786 ns at the same stage and 2.641 ns after
routing, so this is no verdict on the routed layout. The flow's wideband
setup at the tree stage is +0.292 ns against +0.608 ns with the spares
tied on the same placement and +0.746 ns on the rebuild. The worst path is
the FIR's own, u_bw_fir.products[9] to u_bw_fir.sum[1], on the live tree,
which holds 7 spares. Hold is +0.038 ns in every mode.

4. Checks
=========

The checks below were run on this build. The tied-clock runs show the new
rules failing on a bad input.

==========================================  ============================================
Check                                       Result
==========================================  ============================================
make synth place equiv, early sign-off,     equivalent, SIGNOFF PARTIAL with sdc,
check-floorplan (make ci, early with -j 4)  constrained and exceptions passed, all rules
                                            pass
sign-off, --only design                     14 of 14 items passed
check-floorplan, b0a6fa3's placed DEF       chain_balance and spare_flops fail
check-floorplan, tie_spare_clock.py         spare_flops fails, 1 with a tied or lone clock
check-scan, zero delay, 2_place and 3_cts   8 of 8 chains
check-capture-netlist, zero delay, 3_cts    PASS, 3,549 registers compared, 0 mismatches
capture-faults, 3_cts                       each fault seen
capture set-up, a spare's clock tied        stops on the tied clock
check-reset, RTL, synthesis and 2_place     no control output unknown in 6,000 samples
clock report, spares tied                   28 sinks reached by no clock
==========================================  ============================================

In the stitched netlist a spare behind a closed gate stays unknown through
the whole reset run, and one on the live tree reads 0 from its first edge,
with every control output known.

5. Not run, and open
====================

The layout was not routed. The scan shift with SDF, the capture at the slow
and fast corners, the timing simulation, the clock script on the routed
layout, power and the sign-off run all wait for the integrator's layout.
Insertion at the tree stage is 0.10 ns over the limit and setup lost 0.31 ns
there against the tied spares, and both must be judged on the routed layout.

Sign-off's equiv and rtl checks compare each register's clock with the
synthesized netlist and the RTL, where every spare still has a tied clock.
The project's equivalence check passed with registers free, but the two
sign-off checks were not run, and a spare's clock may read as a difference
there.

The metal-only flow still expects the base of REVISION.BASE 1.
scripts/eco_patch.py looks for spare flip-flops as sg13g2_dfrbp_1 and always
moves the clock pin to a leaf, and it joins a new register's output by
rewiring Q, which would cut a chain. It must take sg13g2_sdfrbp_1, keep Q on
its chain net and move the clock pin only where the clock differs before the
next change, and no patch exists yet to test that.
