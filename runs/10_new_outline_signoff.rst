.. ---------------------------------------------------------------------------
.. 10_new_outline_signoff.rst : first sign-off of the new outline
.. ---------------------------------------------------------------------------

=============================================
Run 10: sign-off of the new outline (missed)
=============================================

The layout was built with ``make signoff`` (8 threads) from commit 2f8f313:
the RTL of commit ba56c12 (hresetn taken on hclk, chirp restart masked; 30,265
cells from synthesis), the 1.5:1 die, no global-route overflow and the clock
rule of run 9. Every timing, layout and function check of the sign-off command
passed, and two things failed.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 67 s
   PASS  crossings    13 of 13 items passed, 69 s
   PASS  drc          3 of 3 items passed, 976 s
   FAIL  record       14 of 18 items passed, 0 s
   SIGNOFF FAIL txcal (not signed off): 29 passed; failed: record; ...
   FIGURE clock_insertion_wideband_ns 2.702
   clock report: MISS clk_wb insertion 2.702 ns at u_clock_mux.u_wb_rate_sync.sync_q2$_DFF_PP0_/CLK

1. Record
=========

The record check compares the run's main figures with runs/signoff.csv, which
held run 6's. The new RTL and constraints moved four of them beyond 2%:
exceptions (26 for 23), excepted endpoints (2,318 for 2,330), the sum of the
maximum delays (43.38 ns for 25.7 ns, from the 17.68 ns bound on hresetn into
the core's synchronizer) and the wire length (1.92 for 2.00 m). These are
expected after the change, and run 11 wrote the file afresh.

2. Clock insertion
==================

The project's clock script measured 2.641 ns at the core's latest register and
2.702 ns at the rate mux's own clk_wb flops, over the 2.7 ns limit. The flow's
constraints time the core on clk_wb alone, so the tree builder had balanced
those 11 flops with the core through a chain of 19 single buffers behind the
clk_wb root buffer, aimed at the core's latest register at placement. After
routing the chain came out 60 ps later than the core. The clk_nb side, which the
flow never times with the core, had no chain and its flops sat at 0.685 ns,
and narrowband met timing with them there.

The clock script now removes the chain after the tree is built, so both sides
clock their flops from the port's root buffer. Run 11 gives the result.

3. Hold at the SRAMs
====================

Sign-off's worst hold was +0.012 ns at the fast corner, at the A_DIN pins of
u_cap0 from the capture request register, where the flow's own estimate after
routing gave +0.07 ns. The hold repair margin went from 0.1 to 0.15 ns.

The project's other checks of this layout were not run, because make stopped
at the failing clock check; make signoff now goes on to every check after a
failure.
