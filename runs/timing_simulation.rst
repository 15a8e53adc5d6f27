.. ---------------------------------------------------------------------------
.. timing_simulation.rst : timing simulation of the routed netlist
.. ---------------------------------------------------------------------------

=====================================
Timing simulation of the routed block
=====================================

The routed netlist of release 1.1 (``7_eco.v``, with scan) was simulated with
the kit's cell and SRAM models, their specify blocks and timing checks on, and
SDF written from the routed layout at the slow and the fast corner. The bench
is ``tb/tb_txcal.sv`` with its port-budget timing, and a second top
(``tests/timing/clock_monitor.sv``) watches the clock roots. The layout is the
signed-off one, ``7_eco.def`` with SHA-256 prefix 4281b08991c7, copied into a
scratch build folder (``<build>`` below). The SDF was made at commit 6d7d739
and the simulations ran at 342cc0d in a clean tree, with no change to the
SDF's scripts between them.

1. Extraction and SDF
=====================

The SDF, clock arrivals and port budgets come from one make target::

    make sdf BUILD=<build>/txcal

It extracts the routed DEF once in OpenROAD with OpenRCX and the kit's rules
(``IHP_rcx_patterns.rules`` of the kit's LibreLane set). The cuts carry the
technology LEF's resistance (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm,
TopVia2 2.2 ohm), as sign-off sets them. The rules are nominal only, so, as in
sign-off, the slow copy scales all capacitance by 1.12 and the fast copy by
0.88. The router's own extraction was not used, because it differed from
sign-off's (tools/README.rst, section 5).

The corner copies were compared with sign-off's last parasitics by
``make check-sdf-extraction``. Both are sign-off's files byte for byte but for
the date line:

.. code-block:: text

   check-sdf-extraction: slow.spef equals .../parasitics/slow_1p08V_125C.spef but for its date
   check-sdf-extraction: fast.spef equals .../parasitics/fast_1p32V_m40C.spef but for its date

Each corner then gets sessions of its own (``scripts/write_sdf.tcl``), because
views with several corners loaded mix the corners' delays. The corners are
listed below.

======  =========================  ===========================  ===========
Corner  Cell Liberty               SRAM Liberty                 Capacitance
======  =========================  ===========================  ===========
slow    ``slow_1p08V_125C``        ``slow_1p08V_125C``          x 1.12
fast    ``fast_1p32V_m40C``        ``fast_1p32V_m55C``          x 0.88
======  =========================  ===========================  ===========

The wideband session writes the SDF after the mode's constraints are read, so
that the drivers, loads and propagated clocks set the slews. The SDF carries
the corner's own delays and not the constraints' 5 % derates: derates act on
paths in the timer, and an SDF written with them, without them and without
the mode's case analysis was the same file, with the same 140,740 paths. The
case analysis is still taken off before the SDF is written.

The timer writes each SRAM check with the Liberty condition on both ends, while
the kit's SRAM models hold their condition on the clock event alone, and for the
byte mask on writes only. The simulator matched none of these 7,664 checks
(10 % of all), which then keep the models' default limit of 1.0 ns. The script
takes the conditions off the SRAM checks, so the models' own conditions stay
in force and every check is annotated. The timer's file is kept beside the
final one as ``<corner>.timer.sdf``.

``make sdf`` took 115 s with 4 threads: 12 s for the extraction and 18 to
26 s for each of the four sessions.

2. Clock arrivals and port budgets
==================================

The port budgets of the constraints count from the mean clock arrival at the
registers (the sign-off helper's ``mean_clock_arrival``). The sessions measure
it with the mode's constraints and derates in force, and read the budgets back
from the constraints as the timer holds them (``tests/timing/port_budgets.py``).
The results are given below; the narrowband clock is measured in the
narrowband session, and hclk alike in both.

===================  ===========  ===========  ==============================
Figure               Slow (ns)    Fast (ns)    Source
===================  ===========  ===========  ==============================
wb latency           2.2828       0.9691       clk_wb_core, wideband
nb latency           2.2658       0.9618       clk_nb_core, narrowband
hclk latency         1.6362       0.6850       hclk, wideband
modem in, wb / nb    3.5 / 5.2    0.0 / 0.0    max at slow, min at fast
feedback in, wb/nb   4.7 / 7.1    0.0 / 0.0    max at slow, min at fast
transmit out, wb/nb  4.3 / 6.5    4.3 / 6.5    max at both corners
AHB in / out         9.0 / 8.0    0.0 / 8.0    max at slow, min in at fast
===================  ===========  ===========  ==============================

The SDF and these arrivals agree. At ``u_live_input.phase_out[0]`` the timer
gives a clock arrival of 2.25 ns at the slow corner, and the simulation with
the slow SDF measured 2.2500 ns from the clk_wb pin over 100 edges.

3. Simulation
=============

Every run of ``tests/timing/runs.txt`` ran at both corners::

    make check-timing-sim BUILD=<build>/txcal

The target makes the SDF again when the routed DEF is not the one that it was
made from, runs four simulations side by side with one thread each, and
prints a verdict line for each simulation and the count of passes and
failures. A simulation fails on any of the following:

- a bench miss, a non-zero exit or an error line;
- an annotation count other than the expected one (section 4);
- a timing-check line that ``tests/timing/explained.txt`` does not explain;
- a monitor miss, or a rate run with fewer selection changes than listed.

The cell models' timing checks stay on and report every violation. Their
notifiers do not toggle, so no register goes to X on a violation and takes the
value that its model computes instead. On a synchronizer's first stage that is
one of the two values that a resolved metastable state can take, which is the
behaviour modelled here. The run does not fail by X there, and every line that
the list does not explain fails it anyway. The simulator's options are given in
tools/README.rst, section 5.

The monitor checks the four clock roots, listed in the next table, between
known edges from 20 ns on. A pulse fails below the largest Liberty minimum
pulse width of the flops, clock gates, latches and SRAMs that the root drives
through the tree, read at the worst clock-pin slew of the corner (0.146 ns
slow, 0.061 ns fast), plus an allowance of 0.2 ns for the tree's duty-cycle
distortion. A glitch is defined as any high or low pulse shorter than the
shorter half period of the clocks that the root may carry, less the same
allowance. An unknown level fails too.

==========  =========================================  ======  =============  =============  ========
Root        Pin                                        Sinks   Min high (ns)  Min low (ns)   Floor
                                                               slow / fast    slow / fast    (ns)
==========  =========================================  ======  =============  =============  ========
rate_mux    ``u_clock_mux.u_core_test_mux.u_mux/X``    3698    0.487 / 0.211  0.373 / 0.152  4.140
wb_control  ``u_clock_mux.u_wb_test_mux.u_mux/X``      11      0.309 / 0.123  0.373 / 0.152  4.140
nb_control  ``u_clock_mux.u_nb_test_mux.u_mux/X``      11      0.328 / 0.131  0.373 / 0.152  6.310
fabric      ``u_hclk_test_mux.u_mux/X``                441     0.487 / 0.211  0.373 / 0.152  9.800
==========  =========================================  ======  =============  =============  ========

The minimum widths do not include the allowance. The selection changes of the
rate mux are the changes of its two gate enables.

4. Annotation
=============

The simulator's annotation summary was the same for every simulation of a
corner. The counts are given below.

====================================  ============  ============
Count                                 Slow          Fast
====================================  ============  ============
SDF cells matched                     35,106        35,106
instances with timing in the netlist  35,105        35,105
paths applied                         140,740 of    140,740 of
                                      140,740       140,740
wires applied                         90,433 of     90,433 of
                                      90,434        90,434
timing checks applied                 76,049 of     76,050 of
                                      76,049        76,050
instances fully annotated             35,098        35,098
instances partly annotated            7             7
SRAM paths left at the model's delay  12            12
infeasible negative-limit sets        7             0
====================================  ============  ============

The SDF holds one cell for the top and one for every instance with a timing
arc or check; the netlist's other 85,805 instances are fill and tie cells. The
remaining counts are explained in ``tests/timing/explained.txt``. The wire not
applied is the 0.3 ps wire from ``output5618/X`` to the port ``ahb_hresp``;
the other 71 wires to output ports are applied, and the cause was not found.
The partly annotated instances are the seven SRAMs, whose BIST clock-to-output
paths have no Liberty arc, with every BIST input tied off. At the slow corner
each SRAM's address checks have negative setup limits (down to -0.71 ns) that
no single delay of the clock and address bus can realize beside the hold
limits, and the simulator holds those setups at zero. That is stricter than
the Liberty view: in a test with one SRAM an address change 0.30 ns after the
clock was reported. No such line occurred here.

5. Runs and seeds
=================

The live run and rate_random seeds 1 to 16 ran, one seed a simulation. Even
seeds draw the clk_nb phase within 50 ps of a clk_wb edge. The seeds are
listed below with their draws; every seed changes in both directions.

====  ===============  ===========================  =====================
Seed  clk_nb phase     Nearest clk_wb edge          Also
====  ===============  ===========================  =====================
1     4,718 ps         rising +378 ps               burst below 70 ns
2     12,979 ps        rising -41 ps
3     12,144 ps        rising -876 ps               change in a measure
4     10,838 ps        falling -12 ps
5     1,165 ps         falling -1,005 ps            burst below 70 ns
6     19 ps            rising +19 ps                change in a measure
7     10,774 ps        falling -76 ps
8     8,696 ps         rising +16 ps
9     4,494 ps         rising +154 ps               both
10    4,296 ps         rising -44 ps
11    9,399 ps         rising +719 ps
12    12,988 ps        rising -32 ps                change in a measure
13    12,724 ps        rising -296 ps               burst below 70 ns
14    10,885 ps        falling +35 ps
15    5,148 ps         rising +808 ps               change in a measure
16    2,166 ps         falling -4 ps
====  ===============  ===========================  =====================

The 34 simulations took 39 to 53 s together in three runs, with four side by
side and 3 to 9 s each,
and ``make check-timing-sim`` with a fresh SDF takes under three minutes, so
it runs in ``make checks`` after the sign-off run.

6. Results
==========

21 simulations passed and 13 failed:

.. code-block:: text

   timing-sim slow live: PASS (101 timing-check lines, 101 explained; 35105 instances annotated; rate mux changes 0; ...; 7 s)
   timing-sim fast live: PASS (1 timing-check lines, 1 explained; 35105 instances annotated; rate mux changes 0; ...; 6 s)
   timing-sim slow seed_02: PASS (100 timing-check lines, 100 explained; 35105 instances annotated; rate mux changes 8; ...)
   timing-sim fast seed_04: FAIL (0 timing-check lines, 0 explained; 35105 instances annotated; rate mux changes 16; ...)
   timing-sim: 21 passed, 13 failed

The verdict of each simulation is given below.

=========  ==========  ==========  ============================================
Run        Slow        Fast        Misses
=========  ==========  ==========  ============================================
live       PASS        PASS
seed 1     FAIL        FAIL        bench model (both); 5 inputs (fast)
seed 2     PASS        PASS
seed 3     PASS        FAIL        bench model (fast)
seed 4     FAIL        FAIL        gap (both); 2 inputs (slow)
seed 5     FAIL        PASS        bench model
seed 6     PASS        PASS
seed 7     FAIL        FAIL        gap (both); 1 input (slow)
seed 8     PASS        PASS
seed 9     FAIL        PASS        1 input
seed 10    PASS        PASS
seed 11    PASS        PASS
seed 12    PASS        PASS
seed 13    PASS        PASS
seed 14    PASS        PASS
seed 15    FAIL        FAIL        bench model
seed 16    FAIL        FAIL        gap (both); bench model and 1 input (slow)
=========  ==========  ==========  ============================================

The clock roots were clean in every simulation. The shortest pulses are listed
below, over all runs; those within 40 ns of one of the 246 enable changes of
each corner were no shorter.

==========  ===============  ===============
Root        Slow high / low  Fast high / low
==========  ===============  ===============
rate_mux    4.414 / 4.266    4.371 / 4.309
wb_control  4.377 / 4.303    4.355 / 4.325
nb_control  6.525 / 6.495    6.518 / 6.502
fabric      10.035 / 9.965   10.021 / 9.979
==========  ===============  ===============

Every annotation count was the expected one. The explained timing-check lines
over the 17 simulations of each corner are listed below, with their entry of
``tests/timing/explained.txt``.

==================================================  =====  =====  ==============================
Entry                                               Slow   Fast   Reason
==================================================  =====  =====  ==============================
setup of any flop before 20 ns                      1224   0      power-up: reset from time 0,
                                                                  logic settling from X
setup of any clock gate before 20 ns                476    0      the same, at gate enables
``u_clock_mux.u_*_rate_sync.sync_q1``               1      0      rate_nb is asynchronous
``u_cdc_bridge.u_*_sync.sync_q1``                   4      2      bridge toggles
``u_clock_mux.u_wb_rst_sync.rst_sync_q2``           0      2      scan data from the nb lockup
                                                                  latch, not selected
==================================================  =====  =====  ==============================

The entries for the token synchronizers, the reset synchronizers' release and
the scan data of ``u_chirp_gen.u_cordic.gen_stage[9].x_next[2]`` (from the wb
lockup latch) matched no line in these runs.

7. Misses
=========

All 13 failing simulations fail on rate changes, and the same seeds pass on the
RTL with the same port-budget plusargs of either corner. The misses fall into
three groups.

Gap of the core clock (seeds 4, 7 and 16 at both corners). The bench measured
36.902, 36.966 and 36.894 ns from the flush edge to the first new edge, nb to
wb, against the specified 28.209 to 36.891 ns. In all three clk_nb's falling
edges lie 76 ps or less before clk_wb's, and the excess is that offset. The
specification's upper bound of 0.5 old and 3.5 new periods (section 6.2)
holds at the pins only where the token reaches its first synchronizer stage
before the new clock's sampling edge. In the netlist the token leaves its flop
a clock-to-output and a wire later than the edge, so a token change up to that
delay ahead of the sampling edge at the pins is taken one new period later.
The bound needs that delay added, or the bench the allowance.

Inputs around a change (slow seeds 4, 7, 9 and 16, fast seed 1). Setup
violations at ``u_live_input.phase_out`` and ``amp_out``, 2 to 74 ps short,
all within 58 ns after a change of rate_nb. The bench follows the new rate's
drive points from the change of rate_nb, while the core still runs on the old
clock until the flush (up to 3.5 old periods later), so the input registers
take samples that change at the new clock's pace. The specification keeps the
old clock's last samples in the filter for the first six new words.

Bench model (seeds 1, 3, 5, 15 and 16). The first words after a single change
differ from the bench model in the envelope, with the phase right. The bench
rebuilds the filter history from the old clock's edges after the request,
which the inputs above reach at other times in the netlist than at the
registers of the RTL, so the old clock takes other samples than the model.

These misses are left as they are: they concern the specification's interval
table and the input timing that the bench and the system give during a change,
which are not changed here. The list explains none of the input violations,
although its entries can hold a window after each change of rate_nb (``request
TO_NS``) once that input timing is specified.

8. Checks shown to fail
=======================

Each check was run once on a bad input, on the slow corner's live run, which
passes as it stands. The results are given below.

================================================  ==============================================
Bad input                                         Result
================================================  ==============================================
SDF as the timer wrote it, with the SRAM          FAIL: timing checks applied 68385, expected
conditions on both ends                           76049; 7664 entries not applied
``u_live_input.phase_out[0]`` clock-to-output     FAIL: bench, 18 FAIL lines
set to 20 ns in the SDF
minimum high pulse of rate_mux set to 5.0 ns      FAIL: high pulse of 4.4140 ns below the Liberty
(``TSIM_EXTRA=+tsim_rate_mux_mpw_high_ns=5.0``)   minimum 5.0000 ns and allowance 0.2000 ns
glitch floor of rate_mux set to 4.3 ns            FAIL: low pulse of 4.2660 ns, a glitch below
                                                  the floor 4.3000 ns
list without the two power-up entries             FAIL: 100 unexplained timing-check lines
(``TSIM_EXPLAINED``)
live run listed with one selection change         FAIL: 0 selection changes of the rate mux
the router's own extraction in place of           FAIL: slow.spef differs
sign-off's parasitics
no sign-off parasitics                            FAIL: no slow parasitics
one modem bit at 3.6 ns in a copy of the          FAIL: mod_* inputs hold 2 max delays
timer's constraints
a netlist without the rate mux                    FAIL: no pin
                                                  u_clock_mux.u_core_test_mux.u_mux/X
no routed DEF                                     FAIL: sdf: no layout
================================================  ==============================================

The budget check first passed the bad copy, because its pattern skipped ports
with a bit index; it now reads every port delay or fails, and prints the port
count of each group (29 modem, 25 feedback, 29 transmit, 61 and 35 AHB).

9. Not run
==========

The points below were not run or not shown:

- the typical corner, and scan shift; every run starts in wideband after
  reset;
- the other bench runs (workload, rate, resets, ahb, fft, search, chirp);
- an unknown level at a clock root, which no bad input was found to produce;
- metastability: a violation at a synchronizer leaves the value of the model,
  and the near-coincident seeds choose one outcome each;
- runt pulses shorter than a cell's delay, which the models' inertial delays
  remove before they reach a root.

10. Rerun after the rate-change schedule
========================================

The misses of section 7 came from the bench and the specification, not from
the block, and both were changed. The RTL, the constraints and the layout are
the same as in the first run, and so are the SDF, the port budgets and the
list of runs.

The gap misses came from the mux's own delays. The specification's bounds
count ideal edges at the pins, while in the netlist the token leaves its flop a
clock-to-output delay and a wire after the edge, and the two sides' control
flops see their clocks at different times. The crossing delays were read from
the routed layout with sign-off's parasitics and no derates, at commit
60fcccf::

    CORNER=slow DEF_IN=<build>/txcal/7_eco.def SPEF_IN=<build>/txcal/sdf/slow.spef \
        openroad -no_splash -exit scripts/rate_mux_delays.tcl

Each corner took 17 s. The totals of each crossing, its excess over the ideal
edge plus the first stage's setup time, are given below.

==================  ==========  ==========
Crossing            Slow (ns)   Fast (ns)
==================  ==========  ==========
token wb to nb      0.592       0.234
token nb to wb      0.884       0.353
rate_nb to wb       0.077       0.021
rate_nb to nb       -0.178      -0.082
==================  ==========  ==========

The worst rate_nb and token crossings together give 0.961 ns at the slow
corner, so the specification (section 6.2) now states every upper bound of a
change with an allowance of 1.0 ns for each handover that it covers. The slow
corner's token excess from nb to wb, 0.525 ns, covers the 3 to 75 ps by which
the gaps of section 7 exceeded the bound at the pins. The bench applies the
allowance under ``+port_timing`` only, so the RTL runs stay at the pins.

The input violations and the model misses had one cause. From the change of
rate_nb the bench drove the modem inputs on the new clock's schedule, while the
core took them on the old clock up to the flush edge, up to 3.5 old periods
later. Those samples changed close to the old clock's edges at the input
registers, and the old clock took other values than the bench model assumed for
the filter history of the first six new words. The specification now requires
the modem to keep presenting its samples on the old clock, within the old
budget, up to the flush edge, and the interface specification says so for the
live ports and for a rate change outside a run. The bench keeps the old
schedule up to the latest flush edge allowed (3.5 old periods and 1.0 ns after
the change), leaves out its step of that edge and follows the new clock from
the next edge. The bench model takes the filter history from the amplitudes
that the bench drove for the old edges before the flush edge, each checked
against the port at its edge. The schedule applies to the RTL runs as well,
because the RTL then checks the same input timing as the netlist, and every
RTL check keeps its bound.

The bench of commit 35645f3 was run in a clean tree::

    make check-timing-sim BUILD=<build>/txcal
    make rate-seeds BUILD=<build>/txcal THREADS=4
    signoff run signoff/txcal.toml --only bench,coverage -j 4 --out <build>/so

The timing simulation took 41 s for the 34 simulations, 3 to 9 s each, and
ended:

.. code-block:: text

   timing-sim slow seed_04: PASS (100 timing-check lines, 100 explained; 35105 instances annotated; rate mux changes 16; ...; 4 s)
   timing-sim fast seed_16: PASS (0 timing-check lines, 0 explained; 35105 instances annotated; rate mux changes 10; ...; 4 s)
   check-timing-sim: 41 s for 34 simulations
   timing-sim: 34 passed, 0 failed

The 32 RTL seeds took 3.0 s and ended ``rate-seeds: 32 passed, 0 failed``. The
sign-off command ended ``PASS bench 17 of 17 items passed`` and ``PASS coverage
3 of 3 items passed`` in Verilator, in 41 s, with rtl_simulation_s at 13.8 s
(12.7 s before, on a machine shared with other jobs) and line and branch
coverage at 99.217% and 97.35%, as before. The verdicts of
the 13 simulations that failed in section 6 are listed below.

=========  ==============  ==============  =========================================
Run        First run       Rerun           Misses of the first run
=========  ==============  ==============  =========================================
seed 1     FAIL / FAIL     PASS / PASS     bench model (both); 5 inputs (fast)
seed 3     PASS / FAIL     PASS / PASS     bench model (fast)
seed 4     FAIL / FAIL     PASS / PASS     gap (both); 2 inputs (slow)
seed 5     FAIL / PASS     PASS / PASS     bench model
seed 7     FAIL / FAIL     PASS / PASS     gap (both); 1 input (slow)
seed 9     FAIL / PASS     PASS / PASS     1 input
seed 15    FAIL / FAIL     PASS / PASS     bench model
seed 16    FAIL / FAIL     PASS / PASS     gap (both); bench model and 1 input (slow)
=========  ==============  ==============  =========================================

Slow and fast are given in that order. No timing-check line fell on
``u_live_input`` in the rerun. The 1,707 explained lines of the slow corner
came from the power-up entries (1,224 and 476), the rate_nb synchronizer (1)
and the bridge toggles (6), and the 2 of the fast corner from the bridge
toggles and the scan data of ``u_clock_mux.u_wb_rst_sync.rst_sync_q2``. The bench model compared
8,100 words at the slow corner and 8,098 at the fast one, and rebuilt the
filter history for 11 single changes at each. The intervals seen are listed
below against the limits that the bench applied, which hold the allowance.

====================================  ================  ================  ==============
Interval                              Slow (ns)         Fast (ns)         Limit (ns)
====================================  ================  ================  ==============
flush edge to first new edge, wb->nb  38.184 - 49.906   39.019 - 49.906   36.890 - 50.910
flush edge to first new edge, nb->wb  29.572 - 36.902   29.215 - 36.902   28.210 - 37.891
request to first new edge, wb->nb     at most 76.311    at most 77.130    81.290
request to first new edge, nb->wb     at most 79.215    at most 80.083    83.460
====================================  ================  ================  ==============

The largest gap, 36.902 ns of seed 4, lies 11 ps above the bound at the pins.
After an unfinished change the first new edge came at most 79.616 ns (slow) and
81.500 ns (fast) after the request, against the burst limits of 123.520 and
130.030 ns.

Two checks were run once on a bad input. With the allowance set to 0
(``TSIM_EXTRA=+mux_allowance_ns=0``, a folder of its own) the target ended
``timing-sim: 30 passed, 4 failed``, seeds 4 and 16 failing at both corners with
``gap of the core clock``, 36.902 and 36.894 ns against 36.891 ns. Seed 7 no
longer fails so, because its bursts start a fraction of a period later with the
new schedule and its handover nb to wb no longer meets the near coincidence of
its clock edges. A copy of the bench outside the repository that took the
filter history one edge late failed 6 of RTL seeds 1 to 8, with 18 ``bench
drive timing`` and 21 ``live path model`` lines.

The points below were not run or not shown:

- the bounds' lower ends with the first stage's hold time, which the crossing
  report does not read; the excess of both token crossings is positive at both
  corners;
- a change that meets an unfinished handover, whose flush can come later than
  the bound that the bench waits for, so the bench can drive the new clock's
  schedule while the core still runs on the old one; no input violation
  occurred in such bursts here;
- the rate run, which still moves to the new clock at the request and was not
  simulated on the netlist;
- the mutant check, which was not rerun with the changed bench;
- the allowance at another layout, for which the crossing report must be run
  again.

11. Seeds 17 to 32
==================

The list of runs was then extended to all 32 seeds of the RTL record, so that
the timing simulation holds every near coincidence, burst below the spacing
and change during a measurement that the seeds draw. In the main build folder
on the layout of run 17, with the merged bench of commit 8fb35a6::

    make check-timing-sim THREADS=4

The 66 simulations took 79 s and ended ``timing-sim: 64 passed, 2 failed``:

.. code-block:: text

   timing-sim slow seed_29: FAIL (102 timing-check lines, 101 explained; ...)
     unexplained $setup u_live_input.phase_out[0]$_DFF_PP0_ (sg13g2_sdfrbpq_1) at 7397.538 ns, short by 77 ps
   timing-sim fast seed_19: FAIL (0 timing-check lines, 0 explained; ...)
     miss: 1 bench FAIL lines, first: FAIL rate_random: sample on tx: seed 19 burst 3: valid tx_phase 00000018 is no sample of this burst (at 7965.177 ns)

Seed 19's miss came from the bench. Its output log took a sample at every
edge of both clocks. At the flush edge of 7104.809 ns the wideband-clocked
outputs changed over about 30 ps, bit by bit, and a narrowband sample point
fell at 7105.849 ns, inside that change, where tx_valid was still 1 and
tx_phase read 0018, a value between the old word and 0. Under the port budgets
an output holds still only around the sampling point of the clock in force, so
the bench now logs the other clock's samples only without ``+port_timing``.
The RTL runs are unchanged, and the netlist's samples are taken where the
constraints make the outputs valid. The same seed with the RTL and the fast
port budgets passed before and after the change.

Seed 29's violation fell inside its burst below the minimum spacing (changes
of rate_nb at 7321.118, 7337.243, 7406.683 and 7470.020 ns), after the core
had gone over to clk_nb at 7390.0 ns and before the change back. The bench
cannot follow the clock in force in such a burst, and neither can a modem,
so the specification (section 6.2) now says that no input timing is given for
changes closer than 70 ns and that the first six words after the resume can
carry such samples in their filter history. ``tests/timing/explained.txt``
explains setup and hold at ``u_live_input`` from the first change of such a
burst to 130 ns after its last (the 128.0 ns bound and two allowances of
1.0 ns), and at no other time. The bench model still checks every word after
the burst's resume.

After both changes the target ended:

.. code-block:: text

   timing-sim slow seed_29: PASS (102 timing-check lines, 102 explained; 35105 instances annotated; rate mux changes 20; ...)
   timing-sim fast seed_19: PASS (0 timing-check lines, 0 explained; 35105 instances annotated; rate mux changes 10; ...)
   check-timing-sim: 70 s for 66 simulations
   timing-sim: 66 passed, 0 failed

The first run of this section is the check seen to fail for both changes. A
violation at ``u_live_input`` outside such a burst is still unexplained.

12. Release 1.3: second testbench and root gates
================================================

Release 1.3 stops the live and calibration parts at the core clock root with
``u_live_gate`` and ``u_cal_gate`` (block specification, section 8.3). The
timing simulation now also runs the five runs of the second testbench
(``tests/gating/tb_gating.sv``, gate_idle to gate_reset) at both corners, with
the same port budgets, explanations and annotation checks as the other runs,
and its clock monitor watches both gate outputs.

The layout is a working layout of the release 1.3 netlist, a copy of the main
build folder. Its clock insertion is 2.742 ns, over the 2.7 ns limit, and the
final layout will differ in its clock tree only. The results below are those
of this working layout. Every expected count is now taken from the netlist or
the SDF, so the target runs unchanged on the final layout. The files are
identified by these SHA-256 prefixes.

=============  ==============
File           SHA-256
=============  ==============
7_eco.def      4c3e4031c942
7_eco.v        241d53d6ec59
sdf/slow.sdf   0a3f24cfbd96
sdf/fast.sdf   51ea4844bcb3
=============  ==============

12.1 Changes
------------

The changes to the bench and the checks are listed below.

=====================================  ===================================================
Change                                 Reason
=====================================  ===================================================
``runs.txt`` names each run's bench;   the five runs of tb_gating beside live and seeds 1
gate_* runs added, gate_rate with 8    to 32; the target annotates and judges the SDF at
selection changes                      the named bench's dut, and the monitor reaches the
                                       design through ``TSIM_BENCH``
tb_gating takes ``+port_timing``       modem and feedback inputs and outputs at the
and the budget plusargs                budgets of the rate followed, as in tb_txcal
                                       (testbench README, section 3.1)
gate_chirp writes the twiddles first   its measurement and calibration ran on unwritten
                                       twiddles (section 12.3)
gate_rate follows the new clock from   it drove the inputs on the old clock up to 150 ns
the latest flush edge under            after each change, about 70 ns past the handover
``+port_timing``
roots live_clk and cal_clk             the gate outputs, with the Liberty widths of their
                                       sinks and the floor of the core clocks; a gated
                                       root may stay low through a run
empty fields and unapplied wires       the fixed counts of release 1.1 failed every run on
counted from the SDF                   this layout (section 12.3)
explanation after a core reset         gate_reset is the first reset run in the timing
assertion                              simulation (section 12.3)
=====================================  ===================================================

Without ``+port_timing`` the second testbench runs as before, and the twiddle
load is its one change on the RTL. ``make gating-bench`` passed all five runs,
``make gating-faults`` saw all ten faults fail on their own checks (gate_chirp's
word fault now at edge 25475), and the sign-off command's coverage and mutant
checks (``--only coverage,mutants``) gave the same result before and after the
change: lines 99.226%, branches 97.373%, 27 of 30 mutants and 19 of 20 in
control logic, with the same survivors.

12.2 Runs
---------

The SDF was made and the simulations ran at commit bb238b0 in a clean tree::

    make sdf BUILD=<build>/txcal
    make check-timing-sim BUILD=<build>/txcal THREADS=8

``make sdf`` took 112 s with 4 threads. The port budgets are those of
section 2, and the mean clock arrivals of this layout are given below.

===================  ===========  ===========
Figure               Slow (ns)    Fast (ns)
===================  ===========  ===========
wb latency           2.5244       1.0611
nb latency           2.4944       1.0502
hclk latency         1.7231       0.7186
===================  ===========  ===========

The 76 simulations took 172 s, eight side by side on a machine shared with
other jobs (127 s in an earlier run of the same target), and 4 to 121 s each.
gate_chirp is the longest at 121 s (slow) and 86 s (fast). The target ended:

.. code-block:: text

   timing-sim slow gate_reset: PASS (58 timing-check lines, 58 explained; 35175 instances annotated; rate mux changes 0; ...; 6 s)
   timing-sim fast gate_chirp: PASS (6 timing-check lines, 6 explained; 35175 instances annotated; rate mux changes 0; ...; 86 s)
   check-timing-sim: 172 s for 76 simulations
   timing-sim: 76 passed, 0 failed

Every run passed at both corners. The second testbench's runs gave the
figures below, the same at both corners but for one note of gate_chirp
(START_MEASURE's sweep appeared 43 edges after the command at the slow corner
and 42 at the fast one).

===========  ==============  ============  =============  ===========  ===========
Run          Words compared  Bursts timed  Selection      Lines slow   Lines fast
                                           changes        (explained)  (explained)
===========  ==============  ============  =============  ===========  ===========
gate_idle    20,804          10 of 24      0              44           4
gate_commit  2,445           6 of 12       0              44           6
gate_rate    1,648           5 of 10       8              45           4
gate_chirp   319, and 1,126  4 of 8        0              54           6
             chirp words
gate_reset   252             3 of 6        0              58           6
===========  ==============  ============  =============  ===========  ===========

The explained lines of each corner are listed below by entry of
``tests/timing/explained.txt``, for the live run and the 32 seeds and for the
five gate runs.

==============================================  ===========  ===========  ===========  ===========
Entry                                           Slow, live   Slow, gate   Fast, live   Fast, gate
                                                and seeds    runs         and seeds    runs
==============================================  ===========  ===========  ===========  ===========
setup or hold of a flop before 20 ns            1,386        210          132          20
setup or hold of a clock gate before 20 ns      66           10           0            0
``u_clock_mux.u_*_rate_sync.sync_q1``           3            0            0            0
``u_cdc_bridge.u_*_sync.sync_q1``               5            11           2            4
within 30.4 ns of a core reset assertion        0            14           0            2
``u_clock_mux.u_wb_rst_sync.rst_sync_q2``       1            0            1            0
==============================================  ===========  ===========  ===========  ===========

The clock roots were clean in every simulation. The shortest pulses over all
runs, the pulses counted and the runs in which the root pulsed are listed
below. Both gate outputs had the rate mux output's floor of 4.140 ns, and
Liberty minimum widths of 0.447 ns high and 0.320 ns low (slow) and 0.190 and
0.130 ns (fast), of the clock gates and flops below them (775 sinks below
live_clk, 2,021 below cal_clk).

==========  ================  ================  ==========  =====================
Root        Slow high / low   Fast high / low   Pulses      Runs with a pulse,
                                                slow        each corner
==========  ================  ================  ==========  =====================
rate_mux    4.416 / 4.264     4.370 / 4.308     184,375     38
live_clk    4.398 / 4.282     4.360 / 4.318     107,237     38
cal_clk     4.399 / 4.281     4.362 / 4.316     45,582      12
wb_control  4.378 / 4.302     4.356 / 4.324     197,403     38
nb_control  6.535 / 6.485     6.521 / 6.499     131,549     38
fabric      10.037 / 9.963    10.022 / 9.978    85,651      38
==========  ================  ================  ==========  =====================

cal_clk pulsed in gate_chirp, gate_reset and the seeds divisible by 3, which
run START_MEASURE. In the other runs no calibration unit is enabled after 20
ns, and the gate stays shut. The 500 selection changes of each corner, 8 of
them in gate_rate, left no shorter pulse at the rate mux within 40 ns.

The annotation summary was the same for every simulation of a corner, as
below.

====================================  ============  ============
Count                                 Slow          Fast
====================================  ============  ============
SDF cells matched                     35,176        35,176
instances with timing in the netlist  35,175        35,175
paths applied                         141,033 of    141,033 of
                                      141,033       141,033
wires applied                         90,627 of     90,627 of
                                      90,636        90,636
output wires below 0.5 ps in the SDF  36            36
timing checks applied                 76,325        76,325
instances fully annotated             35,168        35,168
instances partly annotated            7             7
SRAM paths left at the model's delay  12            12
infeasible negative-limit sets        7             0
empty fields (SDF and simulator)      3,841         3,841
====================================  ============  ============

12.3 Failures and their causes
------------------------------

No run failed on the layout's timing. The failures below were found on the way,
each in the record of its run.

Annotation counts. The existing target at commit 0ff0ced, unchanged, ended
``timing-sim: 0 passed, 66 failed`` on this layout, every run with these two
lines and nothing else:

.. code-block:: text

   miss: annotation: wires applied 90627, expected 90635
   miss: annotation: empty delval 3841, expected 3826

The 15 more empty fields are the reset-to-output arcs of the 15 registers
that the live gate's enable adds (drain_left, snapshot_q, beta_q and
started_q). The nine unapplied wires are the 0.3 ps wires to ahb_hreadyout
and scan_out[7:0]. Each of the 36 output wires below 0.5 ps was left unapplied
when it stood alone in an SDF with the routed netlist, and with the nine raised
to 0.6 ps in the whole file all 90,636 wires were applied, so only wires that
round to 0 ps are left out. The empty fields must now equal those of the SDF,
and the unapplied wires may be at most its output wires below half a
picosecond (``tests/timing/sdf_counts.py``, tools README, section 6).

gate_chirp. With the bench of commit b74a93b and the list and target of
commits 3abf02b and 3d4d86a, 8 of the 12 simulations of live and the gate runs
passed. gate_chirp failed at both corners with 10,704 missed checks, from
unknown outputs during START_CAL onwards:

.. code-block:: text

   FAIL gate_chirp: outputs known: tx_valid 1 tx_phase XX00 tx_env fff ... (at 113380.724 ns)
   FAIL gate_chirp: calibration result: register 00000108: expected 004d0eb3, got 00XX0XXX (mask ffffffff) (at 178518.023 ns)

The routed netlist without delays failed the same way, so the cause is not
timing. The run never wrote the twiddles, so its FFT read unwritten SRAM words,
and the search took unknown metrics. The RTL's branches turn an unknown
compare into one outcome, and with equal range ends both outcomes give the
expected set, while the netlist keeps the unknown. The bench now writes the
256 twiddles first, as firmware does at boot (specification, section 5), and
the netlist without delays then passed.

gate_reset. The same first run failed gate_reset on 14 setup lines at the slow
corner and 2 at the fast one:

.. code-block:: text

   unexplained $setup u_cdc_bridge.mem_wdata[0]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) at 5422.961 ns, short by 103 ps
   unexplained $setup u_bw_fir.coef[47]$_DFF_PP0_ (sg13g2_sdfrbpq_1) at 7990.877 ns, short by 10 ps

All fell 2.9 to 5.3 ns after core_rst_n fell (at 5418.023, 6798.023, 8178.023
and 9558.023 ns slow, 7988.019 ns fast), at the bridge's shadows, stage and
write data and at two FIR coefficients. A trace of three of them showed their
reset pins low before the clock edge of the check, at 5421.958 ns for
``mem_wdata[0]``, 5422.686 ns for ``shadow_coef_b[40]`` and 7989.796 ns for
``coef[47]``. Their D pins changed because the registers in front of them
cleared, and a register held in reset ignores D, so these lines are the
models' checks running through an asynchronous reset, not a path of the
layout. The monitor now prints each fall of core_rst_n, and the list explains
setup and hold within 30.4 ns of it: the 8.680 ns that the constraints allow
the reset to the synchronizers, one wideband period for the reset tree, which
the release's recovery checks bound, and one narrowband period to the next
edge.

The results of the 12 simulations before and after are given below, slow and
fast in that order.

===========  ==============  ==============  ==========================================
Run          First run       Now             Misses of the first run
===========  ==============  ==============  ==========================================
live         PASS / PASS     PASS / PASS
gate_idle    PASS / PASS     PASS / PASS
gate_commit  PASS / PASS     PASS / PASS
gate_rate    PASS / PASS     PASS / PASS
gate_chirp   FAIL / FAIL     PASS / PASS     unknown outputs and stored set
gate_reset   FAIL / FAIL     PASS / PASS     14 / 2 lines after a core reset assertion
===========  ==============  ==============  ==========================================

gate_rate passed before its handover was changed. The inputs that the bench
drove on the old clock after the handover met no timing check on this layout,
but they were not at the budget of the clock in force.

12.4 Checks shown to fail
-------------------------

Each new check was run once on a bad input at commit 9a826fe, in a
``TSIM_DIR`` of its own, with the runs named below. The results are given
below.

================================================  ==============================================
Bad input                                         Result
================================================  ==============================================
minimum high pulse of live_clk set to 5.0 ns      FAIL on live, seed_03 and gate_reset (slow):
(``TSIM_EXTRA=+tsim_live_clk_mpw_high_ns=5.0``)   high pulse of 4.3980 ns below the Liberty
                                                  minimum 5.0000 ns and allowance 0.2000 ns
glitch floor of cal_clk set to 4.3 ns             FAIL on seed_03 and gate_reset: low pulse of
(``TSIM_EXTRA=+tsim_cal_clk_floor_ns=4.3``)       4.2810 ns, a glitch below the floor 4.3000 ns;
                                                  live passed, as cal_clk does not pulse in it
a netlist with ``u_cal_gate.u_icg`` renamed       FAIL before any simulation: no pin
(``TSIM_NETLIST``)                                u_cal_gate.u_icg/GCLK
list without the core reset entry                 FAIL on gate_reset: 14 (slow) and 2 (fast)
(``TSIM_EXPLAINED``)                              unexplained timing-check lines
list with ``wires_not_applied <=8``               FAIL on gate_reset (slow): wires not applied
                                                  9, at most 8 expected
the fixed counts of release 1.1                   FAIL on all 66 runs (section 12.3)
================================================  ==============================================

12.5 Not run
------------

The points below were not run or not shown:

- the typical corner, scan shift, and the other runs of tb_txcal (workload,
  rate, resets, ahb, fft, search, chirp);
- the final layout of release 1.3;
- a resume at the first edge of the new clock in gate_rate, whose changes fall
  in the middle of holds, as on the RTL;
- a reset window for hresetn, whose assertions in gate_reset gave no line;
- the core reset entry holds for every flop, including those that core_rst_n
  does not reset; all 16 lines that it explained here were at registers of
  the core side;
- which of the output wires below 0.5 ps the simulator applies, so the count
  is bounded and not exact;
- metastability, as in section 9.
