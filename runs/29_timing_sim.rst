.. ---------------------------------------------------------------------------
.. 29_timing_sim.rst : timing simulation at three corners, both input ends
.. ---------------------------------------------------------------------------

======================================================================
Run 29: scan shift with SDF, the typical corner and both input ends
======================================================================

The timing simulation of the routed block had run at the slow and fast
corners only, with each input driven at one point of its budget, and the
chains had been shifted at zero delay only. This run adds the typical corner
to the SDF and to every timing simulation, shifts every chain with SDF at the
three corners, and drives the inputs at the early end of their budgets as
well as the late end, in the timing simulation and in the scan capture.

The layout is release 1.4's, 9_metal.def (SHA-256 prefix 7d3390400073) and its
netlist 9_metal.v (f45136af47b7), copied from the main build folder into a
scratch build folder (``<build>`` below). The SDF was written there by
``make sdf``, and the extraction compared with the last sign-off run's
parasitics of the same layout. The check-timing-sim runs ran at commit fefccec,
check-scan-sdf at d58689b and check-capture at 411321c, with no change to the
files that they read. The
simulator's runs took one thread each, side by side, on a machine shared with
other jobs.

1. Typical corner
=================

The typical SPEF is the extraction as it stands, without the scaling of the
slow and fast copies. The sign-off command writes a typical file of its own,
so ``make check-sdf-extraction`` now compares all three::

    make sdf BUILD=<build>/txcal SDF_THREADS=4
    make check-sdf-extraction SIGNOFF_PARASITICS=<main build>/signoff/txcal/parasitics

.. code-block:: text

   check-sdf-extraction: slow.spef equals .../parasitics/slow_1p08V_125C.spef but for its date
   check-sdf-extraction: typ.spef equals .../parasitics/typ_1p20V_25C.spef but for its date
   check-sdf-extraction: fast.spef equals .../parasitics/fast_1p32V_m40C.spef but for its date

``make sdf`` took 208 s with 4 threads for the three corners. The corners are
listed below. The SDF triplets carry the corner's delay, and the typical
corner reads the maximum field as the slow one does.

======  =========================  ===========================  ===========  =====
Corner  Cell Liberty               SRAM Liberty                 Capacitance  Field
======  =========================  ===========================  ===========  =====
slow    ``slow_1p08V_125C``        ``slow_1p08V_125C``          x 1.12       max
typ     ``typ_1p20V_25C``          ``typ_1p20V_25C``            x 1.00       max
fast    ``fast_1p32V_m40C``        ``fast_1p32V_m55C``          x 0.88       min
======  =========================  ===========================  ===========  =====

The mean clock arrivals at the registers, which the port budgets count from,
are given below. The scan_clk figure is shift_timing.tcl's, in the shift
mode.

=============  ===========  ===========  ===========
Clock (ns)     Slow         Typical      Fast
=============  ===========  ===========  ===========
clk_wb_core    2.3366       1.4667       0.9790
clk_nb_core    2.3216       1.4571       0.9725
hclk           1.5292       0.9521       0.6242
scan_clk       2.227        1.395        0.934
=============  ===========  ===========  ===========

The typical SDF annotated as the other two do (35,313 cells matched, 141,527
paths, 76,577 timing checks, 3,869 empty fields, 10 of 33 output wires below
half a picosecond unapplied). It has no infeasible negative-limit set, so
``tests/timing/explained.txt`` now gives that count as ``slow=7,typ=0,fast=0``.

2. Scan shift with SDF
======================

``make check-scan-sdf`` shifts all eight chains at once in
``tests/scan/tb_shift.sv`` on the routed netlist, with the kit's models, the
corner's SDF and every timing check, as the timing simulation runs. scan_clk
runs at the shift mode's 40 ns, and scan_in changes at the early or the late
end of the shift mode's 0 to 10 ns input budget after the mean scan_clk
arrival (block specification, section 6.5). scan_out is sampled at the late
end of its 10 ns output budget and must hold its value up to the early end
after the next edge. scan_en is held at 1 from time 0, because the clock
gates' latches must take their test enable before the first edge. Its
changes are timed in the capture check.

Each chain takes 502 bits of 0101.., 502 of 1010.. and 502 from an LFSR of its
own, then zeros, so every register sees both a rise and a fall at its input
and a chain of another length or with another chain's data fails. Every bit
that leaves a chain after its power-up content is compared. The chain
lengths are those of the hand-off view, read from the database, and the
inversion is traced in the netlist. The runs are judged by
``tests/timing/verdict.py`` with the list of explained lines and the clock
monitor of the timing simulation::

    make check-scan-sdf BUILD=<build>/txcal SHIFT_JOBS=3

.. code-block:: text

   timing-sim shift slow late: PASS (0 timing-check lines, 0 explained; 35312 instances annotated; ...; 29 s)
   timing-sim shift fast early: PASS (0 timing-check lines, 0 explained; 35312 instances annotated; ...; 31 s)
   check-scan-sdf: 62 s for 6 simulations
   scan-sdf: 6 passed, 0 failed

All six runs passed, with no timing-check line, no mismatch and every
register toggled on every chain. The simulator reports violations only, not
the margin of a check that passes. The bench measures the margin that scan_out
leaves at the ports instead, as the least time from its last change to the
sampling point (setup room) and from the hold end to its first change
(hold room). The figures were the same at both input ends, and are listed
below with the bits compared of each chain.

=====  ======  ========  =====================  =====================
Chain  Length  Bits      Setup room (ns)        Hold room (ns)
                         slow / typ / fast      slow / typ / fast
=====  ======  ========  =====================  =====================
0      502     1,506     28.890 29.328 29.577   1.024 0.612 0.390
1      483     1,525     29.006 29.401 29.621   0.917 0.549 0.352
2      483     1,525     28.565 29.154 29.483   1.313 0.760 0.472
3      439     1,569     28.677 29.209 29.505   1.204 0.713 0.453
4      483     1,525     28.620 29.178 29.497   1.259 0.738 0.459
5      483     1,525     28.876 29.317 29.568   1.038 0.627 0.398
6      483     1,525     27.984 28.818 29.287   1.809 1.033 0.635
7      483     1,525     27.558 28.574 29.148   2.192 1.245 0.759
=====  ======  ========  =====================  =====================

Every chain passed at each corner and input end. The least hold room is
0.352 ns, on chain 1 at the fast corner. The clock monitor saw every root
carry scan_clk with no miss, the shortest pulses being 19.894 ns low at the
fabric root (slow) and 20.011 ns high at live_clk (fast). The whole target
took 135 s, 62 s of it for the simulations with three side by side.

3. Timing simulation at three corners
=====================================

``TSIM_CORNERS`` now holds slow, typ and fast, and the list of runs adds the
live run and seeds 1 to 4 and 16 with every input at one end of its budget
(``+port_inputs=min`` or ``max``). Without that plusarg the inputs change at the
late end at the slow and typical corners and at the early end at the fast one.
The bench's drive points confirm it. In early_01 at the slow corner the modem
inputs changed 2.337 ns after the wideband edge and the AHB inputs 1.529 ns
after hclk, against 5.837 and 10.529 ns in late_01. In late_01 at the fast
corner they changed at 4.479 and 9.624 ns, against 0.979 and 0.624 ns in
seed_01::

    make check-timing-sim BUILD=<build>/txcal TSIM_JOBS=3

.. code-block:: text

   check-timing-sim: 427 s for 147 simulations
   timing-sim: 147 passed, 0 failed

Every run passed at every corner. The verdict of each run is given below with
its count of timing-check lines, every one of them explained. The last column
gives the end of the budget at which the inputs changed, at the slow, typical
and fast corners in turn or at all three.

===========  ============  ============  ============  ===============
Run          Slow          Typical       Fast          Inputs
===========  ============  ============  ============  ===============
live         PASS (50)     PASS (14)     PASS (0)      late/late/early
live_early   PASS (51)     PASS (14)     PASS (0)      early
seed_01      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_02      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_03      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_04      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_05      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_06      PASS (52)     PASS (16)     PASS (0)      late/late/early
seed_07      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_08      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_09      PASS (53)     PASS (14)     PASS (1)      late/late/early
seed_10      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_11      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_12      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_13      PASS (50)     PASS (14)     PASS (3)      late/late/early
seed_14      PASS (51)     PASS (14)     PASS (0)      late/late/early
seed_15      PASS (50)     PASS (15)     PASS (1)      late/late/early
seed_16      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_17      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_18      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_19      PASS (51)     PASS (14)     PASS (0)      late/late/early
seed_20      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_21      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_22      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_23      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_24      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_25      PASS (51)     PASS (15)     PASS (0)      late/late/early
seed_26      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_27      PASS (51)     PASS (17)     PASS (0)      late/late/early
seed_28      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_29      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_30      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_31      PASS (50)     PASS (14)     PASS (0)      late/late/early
seed_32      PASS (50)     PASS (14)     PASS (0)      late/late/early
early_01     PASS (50)     PASS (14)     PASS (0)      early
early_02     PASS (50)     PASS (14)     PASS (0)      early
early_03     PASS (50)     PASS (14)     PASS (0)      early
early_04     PASS (50)     PASS (14)     PASS (0)      early
early_16     PASS (51)     PASS (14)     PASS (0)      early
late_01      PASS (50)     PASS (14)     PASS (0)      late
late_02      PASS (50)     PASS (14)     PASS (0)      late
late_03      PASS (50)     PASS (14)     PASS (0)      late
late_04      PASS (50)     PASS (14)     PASS (0)      late
late_16      PASS (50)     PASS (14)     PASS (0)      late
gate_idle    PASS (50)     PASS (14)     PASS (0)      late/late/early
gate_commit  PASS (50)     PASS (14)     PASS (0)      late/late/early
gate_rate    PASS (51)     PASS (14)     PASS (0)      late/late/early
gate_chirp   PASS (59)     PASS (16)     PASS (2)      late/late/early
gate_reset   PASS (64)     PASS (18)     PASS (2)      late/late/early
===========  ============  ============  ============  ===============

The explained lines of each corner over the 49 runs are listed below by entry
of ``tests/timing/explained.txt``.

==============================================  =======  =======  =======
Entry                                           Slow     Typical  Fast
==============================================  =======  =======  =======
setup or hold of a flop before 20 ns            2,205    686      0
setup or hold of a clock gate before 20 ns      196      0        0
``u_clock_mux.u_*_rate_sync.sync_q1``           1        2        0
``u_clock_mux.u_*_token_sync.sync_q1``          0        3        0
``u_cdc_bridge.u_*_sync.sync_q1``               72       4        6
within 30.4 ns of a core reset assertion        11       4        0
``u_clock_mux.u_wb_rst_sync.rst_sync_q2``       0        0        3
==============================================  =======  =======  =======

The token synchronizers' entry explained a line for the first time, at the
typical corner. No line fell at ``u_live_input``, at either end of the
budgets. The clock roots were clean in every run, with the typical corner's
shortest pulses at 4.397 / 4.283 ns (rate_mux, high / low) and 10.037 /
9.963 ns (fabric) in the live run. gate_chirp was the longest run at 93, 108
and 78 s. The others took 3 to 12 s.

4. Scan capture at both input ends
==================================

``make check-capture`` now runs each corner with SDF a second time, with
scan_in, scan_en and the functional inputs at the early end of the shift
mode's budgets (``slow_early``, ``fast_early``). The outputs are still
sampled at the late end. The target was run with ``-o`` on the netlists, so
that make does not rebuild the layout chain behind them::

    make check-capture BUILD=<build>/txcal CAPTURE_THREADS=1 \
        -o <build>/txcal/9_metal.v -o <build>/txcal/synth/txcal.v

All five runs passed. Every run compared 3,518 registers over 64 random and 16
directed patterns (seed 1), with 321 left out as before, no mismatch and no
timing-check violation in the netlist under test. Both root gates held every
register behind them in the 12 patterns that closed each. The runs are listed
below with the input drive point after the scan_clk edge, the mean arrival
plus the budget.

==========  ====================  ==========  ========  ============
Run         Inputs (ns)           Mismatches  Verdict   Time (s)
==========  ====================  ==========  ========  ============
none        10.000                0           PASS      19
slow        2.227 + 10.000        0           PASS      418
fast        0.934 + 10.000        0           PASS      427
slow_early  2.227 + 0.000         0           PASS      446
fast_early  0.934 + 0.000         0           PASS      452
==========  ====================  ==========  ========  ============

In a first run at commit fefccec the early-end runs still drove the late end,
because the run's corner name shadowed the loop's. The bench's line
``capture: inputs 10.000 ns (scan)`` showed it, and that run was stopped.
Commit 411321c mends the name, and the early-end runs above print
``capture: inputs 0.000 ns (scan) and 0.000 ns after each edge``.

5. Checks seen to fail
======================

The new check was run on three bad inputs at the slow corner, each in a folder
of its own, at commits fefccec to 411321c, which leave the shift check as it
is. The results are given below.

================================================  ==============================================
Bad input                                         Result
================================================  ==============================================
scan_clk at 2.5 ns, with input and output         FAIL: 144,254 timing-check lines, 65
budgets of 0.2 ns                                 explained; 1,234 and 631 mismatches on chains
                                                  0 and 7; 126 monitor lines, pulses below the
                                                  floors
scan_in at the early end less 1.5 ns              FAIL: 1,273 setup lines at the first registers
                                                  of chains 3 and 7; every chain one bit early,
                                                  631 to 1,276 mismatches a chain
chains 2 and 5 crossed at registers 2:100 and     FAIL before simulation: chains: chain 2 stops
5:300 by their scan inputs                        at net scan_in[5] after 683 registers
================================================  ==============================================

The second ran with ``SHIFT_ENDS=early SHIFT_EXTRA=+scan_input_ns=-1.5`` and
the third with ``SHIFT_NETLIST`` naming the crossed netlist, which was made
by the command below. The exchange of two registers' places that the capture
faults use leaves every chain's length and is not seen by a shift, so the
capture check keeps that fault::

    python3 tests/scan/swap_registers.py --inputs-only <build>/txcal/9_metal.v \
        <build>/txcal/checks/shift_sdf/scan_chains.csv <build>/txcal/shift_fault/crossed.v

The first is the planted fault for the list of faults. It needs no build step,
and its command and message are::

    make check-scan-sdf SHIFT_DIR=<build>/txcal/shift_fault/period SHIFT_CORNERS=slow \
        SHIFT_ENDS=late SHIFT_JOBS=1 \
        SHIFT_EXTRA="+scan_period_ns=2.5 +scan_input_ns=0.2 +output_ns=0.2"

.. code-block:: text

   timing-sim shift slow late: FAIL (144254 timing-check lines, 65 explained; ...)
     miss: 14 bench FAIL lines, first: FAIL shift: chain 7, bit 1: scan_out 0, expected 1 (at 1217.027 ns)
   scan-sdf: 0 passed, 1 failed

6. Times
========

The times of each target on this layout are listed below, for planning the
checks after a sign-off run.

==========================  ============  ========  ========================
Target                      Wall time     Threads   Simulations
==========================  ============  ========  ========================
``make sdf``                208 s         4         none, three corners
``check-sdf-extraction``    2 s           1         none
``check-scan-sdf``          135 s         3         6, 27 to 31 s each
``check-timing-sim``        437 s         3         147, 3 to 108 s each
``check-capture``           1,857 s       1         5, 19 to 452 s each
==========================  ============  ========  ========================

7. Not checked
==============

The points below were not run or not shown:

- scan_en's changes in shift, since it stays at 1. The capture check changes
  it at both ends of its budget;
- the first bits out of each chain, which are its power-up content;
- the margin of each cell timing check that passes, which the simulator does
  not report. The rooms of section 2 are margins at the ports only;
- the scan capture at the typical corner, and the second testbench's runs at
  the early end;
- the output budget's early end in the capture and the timing simulation,
  where outputs are sampled at the late end alone;
- a planted fault for the early-end runs of the timing simulation and the
  capture, whose drive points were read from the benches' own lines.
