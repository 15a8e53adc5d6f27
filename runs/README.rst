.. ---------------------------------------------------------------------------
.. README.rst : table of layout runs
.. ---------------------------------------------------------------------------

======
Runs
======

Each run below went through the layout flow with 4 or 8 threads. Runs 5 to 7
are whole runs of the sign-off command on the routed layout, which extracts
afresh and times every mode at the slow, typical and fast corners. Slack is the
worst over the named modes at the slow corner, hold the worst at both corners,
both after extraction unless the stage says otherwise. Overflow is the global
router's final figure in tracks. DRC is the router's count after detailed
routing. Area is the standard-cell area without fill. Each run that decided
something has its own record, whose title the last column gives.

====  ==========  ===========  =========  ========  ========  ========  =====  ========  ==========================
Run   Netlist     Stage        WNS (ns)   TNS (ns)  Hold      Overflow  DRC    Area      Record
                                                    (ns)                         (um2)
====  ==========  ===========  =========  ========  ========  ========  =====  ========  ==========================
1     N=7, 32.3k  6_finish     -1.593 nb  -1.593    +0.061    111       0      ~537,000  first full layout  
2     run 1       4_groute     -1.536 nb  -18.03    +0.089    n/a       n/a    n/a       placed clock trunk
3     N=7, 28.7k  6_finish     -1.854 nb  -1.854    +0.058    n/a       0      537,316   clock-gated netlist 
4     N=9, 30.4k  6_finish     +0.665 wb  0.000     +0.004    116       0      558,313   nine taps, all modes
5     N=9, 30.4k  sign-off     +0.752 wb  0.000     +0.057    n/a       0      561,455   first whole sign-off
6     N=9, 30.4k  sign-off     +0.752 wb  0.000     +0.057    138       0      561,455   sign-off passes    
7     N=9, 30.4k  sign-off     +0.752 wb  0.000     +0.057    138       0      561,455   release run        
8     N=9, 30.4k  4_groute     +0.377 wb  0.000     +0.106    0         n/a    n/a       die 1.5:1, no overflow
9     run 8       4_groute     +0.337 wb  0.000     +0.107    0         n/a    n/a       clock rule, placed trunk
10    N=9, 30.3k  sign-off     +0.690 wb  0.000     +0.012    0         0      n/a       new outline (missed)
11    N=9, 30.3k  sign-off     +1.104 wb  0.000     +0.026    0         0      560,563   sign-off on the new die
12    N=9, 30.3k  sign-off     +1.104 wb  0.000     +0.026    0         0      560,563   release 1.0
13    N=9, 30.3k  7_eco        +1.196 wb  0.000     +0.054    0         0      n/a       power 1: clock sizes
14    N=9, 30.5k  7_eco        +1.234 wb  0.000     +0.079    0         0      n/a       power 2: register gating
15    N=9, 30.5k  sign-off     +0.860 wb  0.000     +0.031    0         0      n/a       power 3: twiddle reads
16    run 15      sign-off     +0.860 wb  0.000     +0.031    0         0      561,098   sign-off of attempt 3
17    N=9, 30.6k  sign-off     +0.712 wb  0.000     +0.065    0         0      557,520   sign-off of release 1.1
18    N=9, 30.6k  sign-off     +0.712 wb  0.000     +0.065    0         0      557,520   release 1.1
19    N=9, 30.6k  sign-off     +0.712 wb  0.000     +0.065    0         0      557,520   sign-off of release 1.2
20    N=9, 30.6k  sign-off     +0.712 wb  0.000     +0.065    0         0      557,520   release 1.2
21    N=9, 30.6k  7_eco        +0.772 wb  0.000     +0.100    0         0      n/a       gates near the root
22    N=9, 30.6k  sign-off     +0.782 wb  0.000     +0.115    0         0      562,088   sign-off of release 1.3
23    N=9, 30.6k  sign-off     +0.782 wb  0.000     +0.115    0         0      562,088   release 1.3
24    N=9, base   7_eco        +0.868 wb  0.000     +0.112    n/a       n/a    n/a       spare base layouts
25    N=9, base   sign-off     +0.803 wb  0.000     +0.126    n/a       0      565,489   sign-off of the base
26    N=9, 1.4    9_metal      +0.868 wb  0.000     +0.112    n/a       n/a    n/a       metal-only change
27    N=9, 1.4    sign-off     +0.802 wb  0.000     +0.126    n/a       0      565,489   sign-off of release 1.4
28    N=9, 1.4    sign-off     +0.802 wb  0.000     +0.126    n/a       0      565,489   release 1.4
29    N=9, 1.4    timing sim   n/a        n/a       n/a       n/a       n/a    n/a       shift and typical timing sim
30    N=9, 1.4    fault sim    n/a        n/a       n/a       n/a       n/a    n/a       sampled fault coverage
31    N=9, base   equivalence  n/a        n/a       n/a       n/a       n/a    n/a       full equivalence
32    N=9, 1.5    9_metal      +0.802 wb  0.000     +0.126    n/a       n/a    n/a       second metal-only change
33    N=9, 1.5    sign-off     +0.802 wb  0.000     +0.126    n/a       0      565,489   sign-off of release 1.5
34    N=9, 1.5    sign-off     +0.802 wb  0.000     +0.126    n/a       0      565,489   sign-off of release 1.5
35    N=9, 1.5    timing sim   n/a        n/a       n/a       n/a       n/a    n/a       causes of the gate_reset lines
36    N=9, base   7_eco        +0.977 wb  0.000     +0.138    1         0      562,682   clock tree of release 1.6
37    N=9, 1.5    fault sim    n/a        n/a       n/a       n/a       n/a    n/a       coverage of the capture
38    N=9, base   3_cts        +0.834 wb  0.000     +0.049    n/a       n/a    560,824   spares in the scan chains
39    N=9, base   timing sim   n/a        n/a       n/a       n/a       n/a    n/a       timing sim of release 1.6
40    N=9, 1.6    sign-off     +0.829 wb  0.000     +0.108    n/a       0      565,870   sign-off of release 1.6
41    N=9, 1.6    sign-off     +0.829 wb  0.000     +0.108    n/a       0      565,870   release of release 1.6
42    N=9, 1.6    sign-off     +0.615 wb  0.000     +0.101    n/a       0      565,115   sign-off, Farrow alone
43    N=9, 1.6    sign-off     +0.615 wb  0.000     +0.101    n/a       0      565,115   release of release 1.6
44    N=9, 1.6    timing sim   n/a        n/a       n/a       n/a       n/a    n/a       timing sim causes, bridge
45    N=9, 1.6    sign-off     +0.864 wb  0.000     +0.136    n/a       0      567,292   sign-off of release 1.6
46    N=9, 1.6    9_metal      +0.876 wb  0.000     +0.142    n/a       0      n/a       metal trial on scan spares
47    N=9, 1.6    sign-off     +0.864 wb  0.000     +0.136    n/a       0      567,292   release of release 1.6
48    N=9, 1.6    sign-off     +0.864 wb  0.000     +0.136    n/a       0      567,292   sign-off record of 1.6
49    N=9, 1.6    sign-off     +0.864 wb  0.000     +0.136    n/a       0      567,292   release on the record
50    N=9, 1.6    sign-off     +0.960 wb  0.000     +0.121    0         0      589,328   sign-off record, mends
51    N=9, 1.6    sign-off     +0.960 wb  0.000     +0.121    0         0      589,328   release on run 50
====  ==========  ===========  =========  ========  ========  ========  =====  ========  ==========================

Runs 8 and 9 went from the floorplan to global routing only, with the
frozen netlist of commit 980c148. Run 9's row is the tree builder with the
clock rule; the placed trunk of that run, on the same placement, ended at
+0.596 ns and a hold of -1.150 ns at global routing and was rejected. Runs 10
to 12 use the netlist of commit ba56c12 (30,265 cells from synthesis). Run 10
missed the clock insertion limit and the record check, and its cell area was not
kept.

Runs 13 to 16 are the three power attempts of release 1.1 and the sign-off of
the third. Run 17 is release 1.1's layout, with the shift capture paths timed
in the flow's constraints, signed off whole; run 18 is its release run and
the rebuild from a clean clone.
Run 13 is the sized clock tree with the ECO stage, on the netlist of release
1.0; its figures are the sign-off command's slack check run alone. Run 14's
slack and hold are the flow's own figures after the ECO stage, since only the
power check was run on it. Run 15 ran the sign-off command in parts (slack,
clocks, power and the function and logic checks) and run 16 whole, on the same
layout. Each attempt's power breakdown is in runs/power.

The trial synthesis that set the tap count has a record of its own, and so do
the IR drop at sparser chip grids and the rate change with the rate-mux checks,
which were measured again on run 11's layout. The power by use case has a
record too. It was measured on run 11's layout and again on run 17's, the
layout of release 1.1, and the IR sweep was also repeated on run 17's.

Release 1.2 adds tests on run 17's layout, each with a record of its own: the
seeded rate change on the RTL, the timing simulation of the routed netlist,
the scan capture simulation and the rate-mux checks at three corners. Run 19
rebuilt that layout from a clean clone and signed it off with the new tests,
and run 20 is its release run.

Release 1.3 stops the live path and the calibration units at the core clock
root between uses. Run 21 holds its layout attempts, the trial trees at the
tree step and seven routed ones; its row is attempt L6 after the ECO stage,
with the flow's own extraction. Run 22 rebuilt L6 from a clean clone and
signed it off whole with the project's own checks, and run 23 is its release
run. The ECO stage's hold repair on the sign-off extraction, the rate mux's
allowance with the derates, the power by use case, the idle breakdowns of
releases 1.1 and 1.3, and the IR sweep have records of their own.

Release 1.5 keeps release 1.4's base and makes its change again as METAL 2.
Runs 29 to 31 are no layouts. Run 29 simulates scan shift with SDF at three
corners, the timing simulation runs at the typical corner and the inputs at
both ends of their budgets, on release 1.4's layout. Run 30 samples the
stuck-at coverage of the scan capture patterns by fault simulation, on release
1.4's netlist and again on release 1.5's, and its record gives the figures
with their intervals. Run 31 is the equivalence of the base's placed netlist
with the root gates in place, and the proof with the gates cut out. Run 32 is
the METAL 2 change, mapped with the reach applied to every pin and with its
hold repaired on a spare delay cell; its slack and hold are sign-off's, run in
parts.

Runs 33 and 34 are release 1.5's sign-off of both configurations from a
clean clone and its release runs; they share one record.

Run 36 is release 1.6's clock tree plan on release 1.5's base netlist and
placement, built from the tree step. Its row is the flow's own figures after
the ECO stage, and its record gives the attempts and a run of the sign-off
command in parts.
Run 38 takes the base of REVISION.BASE 2, with the spare flip-flops in
balanced chains, to the tree stage only. Its first build joined the spares to
their nearest registers' clocks in the layout. The second gives them core_clk
in the RTL, so that the RTL, the synthesized netlist and the layout hold the
same clock, and the row gives its figures, the flow's on placement estimates.

Runs 45 and 47 are release 1.6's sign-off and release run with hresetn taken at
a core edge. Run 48 is one make signoff of the same layout from a clean clone
that ran through without a restart, with the power by use case and the sampled
coverage in the same build. It was release 1.6's sign-off record before the
mends of run 50, and its record compares it with run 45 line by line. Run 49 is the release run on run 48's
build.

Run 50 is release 1.6's sign-off record with the five mends of the RTL at
resets, rate changes and aborts, laid out anew from synthesis, and run 51 the
release run on its build. They replace runs 48 and 49, whose layout no longer
stands for the head.
