.. ---------------------------------------------------------------------------
.. 38_scan_spares.rst : spare flip-flops in the scan chains, draft
.. ---------------------------------------------------------------------------

===============================================
Run 38: spare flip-flops in the scan chains
===============================================

Release 1.6 makes each of the 28 spare flip-flops a scan register on a chain,
so that a metal-only change that takes one keeps its chain whole (the block
specification, section 8.4). The run built the base of REVISION.BASE 2 twice
from synthesis to the clock tree with 4 threads. Build A, at commit be4d6bb
of branch h16-spares, clocked the spares in the layout from the nearest
register. Build B, at commit 1dcae1a, takes their clock from the RTL, after
main was merged into the branch (66a829b). Neither was routed, so every
timing and clock figure below is the flow's or the clock script's on
placement estimates at the slow corner, and none is a sign-off figure.

1. Build A: the nearest register's clock
========================================

The RTL kept the plain sg13g2_dfrbp_1 in each group, with its clock tied as a
place holder. The floorplan stage swaps it for sg13g2_sdfrbp_1 like every
other register. Once global placement was done and the groups stood on their
grid, a flow script moved each spare's clock pin from the tie net to the
clock net of the nearest register, passing over the rate mux's flops,
registers on an inverted clock and, where another register within 50 um had
room, unit gates that already drove eight registers. The stitch then took
every spare into a chain of its clock.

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

In build A all 28 spares joined the core clock. By root gate, 18 sat behind
the calibration gate, 7 behind the live gate and 3 on the always-running part
of the tree, and eleven joined ahead of a full unit gate.

2. Build B: the clock from the RTL
==================================

Build A left the spares' clocks tied in the RTL and in the synthesized
netlist while the layout clocked them. Sign-off's equiv check proves the
final netlist equal to the synthesized one with each register's clock, and
its rtl check compares the final netlist with the RTL, so both would have
met 28 registers whose clock differs.

spare_group now has a clock input, clk, on the flip-flop's CLK, and txcal
gives every group core_clk, the free core clock that CLIPPED's register uses.
Data stays on a tielo and reset on the tiehi. The join in the layout is
dropped, and the tree builder takes the spares as ordinary sinks of the core
clock. The placement and tree stages now also stop when a spare's clock
comes from anything but the core test mux (u_clock_mux.u_core_test_mux.u_mux)
through buffers:

.. code-block:: text

   spares: 28 spare flip-flops are sg13g2_sdfrbp_1 on their tie cells and the core clock

The floorplan and scan check applies the same rule in place of "clocked with
other sinks", since 15 spares of build B have a leaf buffer of their own at
the tree stage. The capture set-up no longer re-clocks the reference's
spares from the layout. It compares each spare's clock source in the netlist
under test with the synthesized reference and stops where they differ or
either is tied.

Synthesis of build B gives 30,765 cells with 3,869 registers. A build of the
merge commit 66a829b alone, with the join of build A, gives 30,669 cells, and
build A gave 30,631. Synthesis is repeatable (the merge commit's netlist came
out identical twice), and the 96 cells between B and the merge build are
spread over the top's modules rather than the spare groups.

3. Chains and spares
====================

The chain lengths are listed below with the spares of each chain, against a
rebuild of commit b0a6fa3 (the base before this change, built in the same
way into a folder of its own). Builds A and B give the same lengths and
spares.

=======  ==============  ====================  ====================
Chain    b0a6fa3         Build A               Build B
=======  ==============  ====================  ====================
0        503             484 (4)               484 (4)
1        483             484 (4)               484 (4)
2        483             484 (4)               484 (4)
3        439             484 (0)               484 (0)
4        483             484 (4)               484 (4)
5        483             483 (4)               483 (4)
6        483             483 (3)               483 (3)
7        484             483 (5)               483 (5)
lockups  2               3                     3
=======  ==============  ====================  ====================

In build B all 28 spares hang on the always-running part of the core tree,
behind clkroot_core_free, and 15 of them are alone on their leaf buffer.
Their late wideband arrival lies between 2.62 and 2.79 ns, read with the
router's timer on the tree-stage database, where the core clock's sinks span
2.32 to 2.80 ns.

The table below gives the size of each layout.

==============================  ==========  ==========  ============  ============
Layout                          Placed      Placed      Tree stage    Tree stage
                                instances   util.       instances     util.
==============================  ==========  ==========  ============  ============
b0a6fa3 rebuild                 35,115      53.6%       36,230        54.3%
build A                         35,148      53.6%       36,585        54.4%
merge 66a829b, join of A        35,218      53.6%       36,132        54.4%
build B                         35,079      53.6%       36,269        54.4%
==============================  ==========  ==========  ============  ============

4. Clock tree and timing
========================

The clock script read the figures below at the tree stage. The third row
takes build A's placement with the spare clock pins moved back onto their
tie nets before the tree stage. The merge build parts build B's change from
what main brought, since both have the same sources but for the spare
clocks. The last two rows are the integrator's build of release 1.5's base,
read at the tree stage and after the ECO stage with its own extraction.

=========================================  ==========  ==========  ========  ========
Layout                                     Insertion   Insertion   Shift     Skew
                                           wb (ns)     nb (ns)     (ns)      (ns)
=========================================  ==========  ==========  ========  ========
b0a6fa3 rebuild, spares tied               2.695       2.664       2.554     0.486
build A, spares joined                     2.804       2.775       2.679     0.422
build A's placement, spares tied           2.794       2.760       2.673     0.460
merge 66a829b, spares joined               2.740       2.701       2.747     0.482
build B, spares on core_clk                2.801       2.764       2.692     0.481
release 1.5 base, tree stage               2.786       n/a         n/a       0.409
release 1.5 base, 7_eco with SPEF          2.641       n/a         n/a       0.512
=========================================  ==========  ==========  ========  ========

Build B reads above the 2.7 ns limit in wideband and narrowband, as build A
did, and meets the shift mode:

.. code-block:: text

   clk_wb_core    u_clock_mux.u_core_test_mux.u_mux      3435    2.099    2.801    0.481  u_gss_search.corr_wb_beta[7]$_DFFE_PN0P_/CLK INSERTION
   clock report: MISS clk_wb_core insertion 2.801 ns at u_gss_search.corr_wb_beta[7]$_DFFE_PN0P_/CLK
   clock report: MISS clk_nb_core insertion 2.764 ns at u_gss_search.corr_wb_beta[7]$_DFFE_PN0P_/CLK

Against the merge build, the spares on the free tree moved insertion by +61
ps in wideband, +63 ps in narrowband and -55 ps in shift, and left skew as
it was. In build B the earliest core sink is an SRAM clock pin of
u_fft_ctrl.u_bank0 and the latest a register of u_gss_search, so no spare
sets the skew, and the 0.700 ns of run 24, whose earliest sink was a far
spare on the free clock, did not recur. In the merge build the latest sink
was g_spare[1], joined ahead of a unit gate 200.7 um from its register. The
clock script resized 103 of 467 tree buffers in build B and 99 of 458 in the
merge build.

The flow's worst slack at the tree stage is listed below by mode, with hold
the worst over the modes.

=============================  ==========  ==========  ==========  ==========
Layout                         Setup wb    Setup nb    Setup       Hold
                               (ns)        (ns)        shift (ns)  (ns)
=============================  ==========  ==========  ==========  ==========
build A                        +0.292      +2.407      +3.506      +0.038
merge 66a829b, join of A       +0.851      +2.579      +3.322      +0.043
build B                        +0.834      +2.445      +3.301      +0.049
=============================  ==========  ==========  ==========  ==========

Build B's worst wideband path runs from u_bw_fir.sum[2] to
u_farrow.coef3[10]. The gain over build A comes with the merge, whose own
build reads +0.851 ns, and not with the spare clocks.

5. Checks
=========

The checks below were run on build B with the scripts of commit d74e613,
except where the row names build A. The planted inputs show the new rules
failing.

==========================================  ============================================
Check                                       Result
==========================================  ============================================
make ci (synth place equiv early            equivalent, SIGNOFF PARTIAL with sdc,
check-floorplan)                            constrained and exceptions passed, all rules
                                            pass
sign-off, --only design                     14 of 14 items passed
make bench, RTL                             12 runs pass
stage guard, build B's 2_place and 3_cts    passes
stage guard, build A's 2_place              stops, spares behind u_cal_gate.u_icg and
                                            unit gates
stage guard, build B's 3_cts, one spare     stops, clock from g_spare[3].u_group.
clock on its tielo                          u_tielo_3
check-floorplan, merge build's 2_place      spare_flops fails, 27 off the core clock
check-floorplan, tie_spare_clock.py on      spare_flops fails, 1 off the core clock
build B's 3_cts DEF
check-scan, zero delay, 2_place and 3_cts   8 of 8 chains
check-capture-netlist, zero delay, 3_cts    PASS, 3,549 registers compared, 0 mismatches
capture-faults, 3_cts                       each fault seen
capture set-up, a spare's clock tied        stops on the tied clock
capture set-up, a spare behind              stops, clocked from u_capture.clockgate$_13
u_capture's unit gate                       against u_core_test_mux in the reference
capture set-up, the merge build's           stops on a tied clock in the reference
synthesized netlist as reference
check-reset, RTL, synthesis and 2_place     no control output unknown in 6,000 samples
clock report, spares tied (build A)         28 sinks reached by no clock
==========================================  ============================================

The capture set-up counts 22 synchronizer stages where build A counted 28.
The merge build's tree-stage netlist counts 22 as well, so the change comes
with main.

6. Not run, and open
====================

The layout was not routed. Sign-off's equiv and rtl checks need the final
netlist and were not run, so it is still open whether they pass, though the
spares now have the same clock in the RTL, the synthesized netlist and the
layout. The scan shift with SDF, the capture at the slow and fast corners,
the timing simulation, the clock script on the routed layout, power and the
sign-off run all wait for the integrator's layout. The gate-level simulation
was not run after the change of spare_group.

Insertion at the tree stage is 0.10 ns over the limit in wideband, as in
build A, and must be judged on the routed layout. The spares' clock power,
about 81 uW by the kit's Liberty, now runs in idle too, and the 15 leaf
buffers of their own add to it. No power run has measured it.

The metal-only flow still expects the base of REVISION.BASE 1.
scripts/eco_patch.py looks for spare flip-flops as sg13g2_dfrbp_1 and always
moves the clock pin to a leaf, and it joins a new register's output by
rewiring Q, which would cut a chain. It must take sg13g2_sdfrbp_1, keep Q on
its chain net and move the clock pin only where the new register needs
another clock than core_clk, and no patch exists yet to test that.
