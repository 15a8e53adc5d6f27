.. ---------------------------------------------------------------------------
.. 35_timing_sim_causes.rst : causes of release 1.5's gate_reset timing lines
.. ---------------------------------------------------------------------------

=====================================================================
Run 35: causes of the gate_reset lines in the timing simulation
=====================================================================

Release 1.5's timing simulation failed the gating run gate_reset in both
configurations in run 33, on three timing-check lines that the explained
lines did not cover. This run traces them on the routed netlists of release
1.5, narrows the core reset's entry to the registers that core_rst_n clears
and judges every run again.

The netlists are run 33's 7_eco.v (base) and 9_metal.v (change), with run
33's SDF, in a scratch build folder. gate_reset was first run again by hand
with the same plusargs and seed as ``make check-timing-sim``, and with a
probe that printed the pins of the flops named in the lines. Then every run
of both configurations was simulated again through the per-run make rule at
commit 94633f0, which adds a TSIM HOST RESET line to the monitor, four
simulations side by side with one thread each. The checks.tsv of each of the
294 runs equals run 33's line for line.

1. Causes
=========

None of the three lines follows a core reset. gate_reset asserts core_rst_n
six times and then hresetn five times, and every line comes 1 to 2 ns after a
fall of hresetn, which the monitor of release 1.5 did not mark. The falls are
listed below.

======  ====================================================  ==============================================
Corner  core_rst_n falls (ns)                                 hresetn falls (ns)
======  ====================================================  ==============================================
slow    4077.828, 5417.828, 6757.828, 8077.828, 9437.828,     14677.828, 15897.828, 17157.828, 18397.828,
        11147.290                                             19517.828
fast    4027.924, 5347.924, 6647.924, 7987.924, 9307.924,     14467.924, 15687.924, 16907.924, 18127.924,
        10965.010                                             19227.924
======  ====================================================  ==============================================

At the slow corner, hresetn falls at 15897.828 ns and clears the ahb
synchronizer at 15898.779 ns, whose output then clears the bridge's answer
words at 15899.323 ns. ans_rdata[28] and ans_rdata[30] feed the scan data
inputs of u_ahb_rst_core_sync.rst_sync_q1 and u_core_rst_sync.rst_sync_q2,
which fall at 15899.326 and 15899.333 ns, 371 and 364 ps before the core
clock edge at 15899.697 ns. The limits of the lines (437 and 433 ps) are the
SDF's setup of a falling scan data input on each flop, and the kit's model
checks that input whatever scan_en is. scan_en stays 0, so the input is never
selected. The first flop is already held in reset, and the second keeps D and
Q at 1. No reset pin rises near the edge, so the lines are setup checks and
not recovery checks, and neither line is a release of a synchronizer.

At the fast corner, hresetn falls at 18127.924 ns, the ahb synchronizer
clears at 18128.321 ns and u_cdc_bridge.mem_wdata[1] is cleared at 18128.690
ns. Its D is its own output fed back through the hold leg of its load enable,
so D falls at 18129.032 ns, 108 ps before the edge at 18129.140 ns (limit
130 ps). send_wdata[1] does not change, and the load enable (req_new with
mem_start) stays 0 within 120 ns of every one of the eleven reset falls at
both corners. The register is held in reset until hresetn rises 100 ns
later. The RTL needs no change for any of the three lines.

2. Changes to the explained lines
=================================

The core reset's entry covered every scan flip-flop for 30.4 ns after
core_rst_n falls. It now covers the registers that core_rst_n clears in the
simulated netlist, which ``tests/timing/reset_clears.py`` traces at check time
from the port through the synchronizers to every reset pin. Two entries are
added for the host reset, both opening at a fall of hresetn. One covers the
registers that hresetn clears, which takes mem_wdata[1] and the ahb
synchronizer's first stage. The other covers the setup of
u_core_rst_sync.rst_sync_q2 alone, for its scan data input. The registers of
each list are given below.

======================  ======================  ======================
Registers               Base, 7_eco.v           Change, 9_metal.v
======================  ======================  ======================
with a reset pin        3,869                   3,869
scan flip-flops         3,839                   3,839
cleared by core_rst_n   3,428                   3,430
cleared by hresetn      486                     486
======================  ======================  ======================

The 411 scan flip-flops outside the core reset's list are those that hresetn
alone resets (the register bank, the AHB slave, the answer words and the ahb
synchronizer). The change adds env_clip_q and clipped to the core reset's
list.

3. Before and after
===================

``make timing-sim-rejudge`` judged run 33's recorded outputs with the new
entries, and the reruns with them. The counts of each entry over the 147 runs
of each configuration are given below.

======================================================  ============  ============  ============
Entry                                                   Run 33,       Run 33        This run
                                                        release 1.5   narrowed
======================================================  ============  ============  ============
power-up, scan flip-flops                               2695 / 2891   2695 / 2891   2695 / 2891
power-up, clock-gate enables                            196 / 196     196 / 196     196 / 196
first stages of the synchronizers                       93 / 93       93 / 93       93 / 93
core reset assertion                                    29 / 30       29 / 30       29 / 30
host reset assertion, registers that hresetn clears     n/a           0 / 0         2 / 2
host reset, scan data of u_core_rst_sync.rst_sync_q2    n/a           0 / 0         1 / 1
scan data of u_clock_mux.u_wb_rst_sync.rst_sync_q2      3 / 3         3 / 3         3 / 3
unexplained                                             3 / 3         3 / 3         0 / 0
runs passed                                             145 / 147     145 / 147     147 / 147
======================================================  ============  ============  ============

Every line that the wide entry explained is on a register that core_rst_n
clears, so the narrowing leaves no line of release 1.5 unexplained. Run 33's
logs have no TSIM HOST RESET lines, so its gate_reset runs still fail on the
three lines when judged again. The reruns pass every run::

   timing-sim slow gate_reset: PASS (79 timing-check lines, 79 explained; ...)
   timing-sim fast gate_reset: PASS (2 timing-check lines, 2 explained; ...)
   timing-sim-rejudge: 147 passed, 0 failed

The planted fault timing_line_unexplained adds a setup line at
u_cdc_bridge.ans_rdata[0] 3 ns after a core reset to run 33's typical
gate_reset run (``tests/timing/recorded``). By hand on a copy of the
project, the clean record passed and the faulted one failed with
``miss: 1 unexplained timing-check lines``. Release 1.5's explained lines
take that line as a core reset line.

4. Not checked
==============

The fault was not run by the sign-off command, whose faults group was not
run. ``make check-timing-sim`` and ``make check-scan-sdf`` were not run
whole, because the scratch folder's SDF records another path for its DEF. The
shift runs were judged again by hand on run 33's outputs and still pass. R13
of the design review is not touched by these lines, and stays open.
