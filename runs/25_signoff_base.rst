.. ---------------------------------------------------------------------------
.. 25_signoff_base.rst : spare-cell base, sign-off from a clean clone
.. ---------------------------------------------------------------------------

==========================================================
Run 25: sign-off of the spare-cell base from a clean clone
==========================================================

The base of release 1.4 carries the REVISION register, 28 groups of spare
cells and the eight METAL tie pairs (block specification, section 8.4). Its
layout is attempt B3 of run 24, on release 1.3's outline, floorplan, pins and
grid. This run rebuilt it from a clean clone and signed it off whole, so that
the metal-only change of release 1.4 (run 26) starts from a signed-off
database.

1. Command
==========

A fresh clone of commit 44575e7, with build/ a plain folder inside the clone
and an empty HOME, ran::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It took 57 minutes 42 seconds. The sign-off command passed, and make's exit
status was 2 because the hand-off views failed their models comparison
(section 4). The routed DEF, build/txcal/7_eco.def, has the SHA-256 prefix
2d0784a47ef3, the same as attempt B3 built in the working tree (run 24). The
figures that the record option wrote stayed in the clone. The committed
runs/signoff.csv holds release 1.4's (run 27).

2. Sign-off command
===================

The clone has no lock folder beside it, so the lock check had nothing to
compare and its line is left out below. The base's configuration freezes
nothing, and the record check only wrote the figures. The verdict lines were:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  bench        18 of 18 items passed, 80 s
   PASS  crossings    13 of 13 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 161 s
   PASS  electrical   28 of 28 items passed, 164 s
   PASS  slack        60 of 60 items passed, 168 s
   PASS  corners      15 of 15 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  constrained  26 of 26 items passed, 362 s
   PASS  clocks       24 of 24 items passed, 362 s
   PASS  exceptions   3 of 3 items passed, 363 s
   PASS  sdc          32 of 32 items passed, 364 s
   PASS  gatesim      24 of 24 items passed, 393 s
   PASS  macros       19 of 19 items passed, 429 s
   PASS  power        6 of 6 items passed, 450 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  ir           2 of 2 items passed, 612 s
   PASS  mutants      2 of 2 items passed, 662 s
   PASS  rtl          7 of 7 items passed, 702 s
   PASS  lvs          13 of 13 items passed, 708 s
   PASS  drc          3 of 3 items passed, 1838 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txcal: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The design's own bench alone reached 99.2% of lines and 97.4% of branches, and
caught 90.0% of the mutants drawn over all modules and 95.0% of the control
draw. The survivors are the same four as in release 1.3 (6, 16 and 30 of the
first draw, 111 of the control draw). The equivalence check notes that it is
not a full proof, because 331 of 13,579 compare points rest on 20,000 random
cycles (u_bw_fir.coef[0] and others).

The table sets the sign-off figures against the limits and release 1.3 (run
22). Setup in the narrowband and shift modes comes from the worst paths of
the sign-off command's timing reports (section 7).

=========================================  ==============  ==============  ==============
Figure                                     Limit           Release 1.3     Base (run 25)
=========================================  ==============  ==============  ==============
power, sign-off workload, typical          <= 42.0 mW      41.257 mW       41.121 mW
setup, wideband 8.680 ns, slow             >= 0 ns         +0.782 ns       +0.803 ns
setup, narrowband 13.020 ns, slow          >= 0 ns         +2.257 ns       +2.174 ns
setup, shift 40 ns, slow                   >= 0 ns         +3.522 ns       +3.417 ns
hold, every mode and corner                >= 0 ns         +0.115 ns       +0.126 ns
cell area                                  -               562,088 um2     565,489 um2
synthesized cells (sign-off's count)       about 32,000    30,595          30,852
wire length                                -               1.969e6 um      1.954e6 um
die area                                   <= 2,567,000    2,566,374 um2   2,566,374 um2
core cycles per averaged spectrum          <= 2,450        2,358           2,358
amplitude in to envelope out               <= 15 cycles    13 cycles       13 cycles
output resumes after a rate change         <= 16 cycles    15 cycles       15 cycles
=========================================  ==============  ==============  ==============

The worst hold is in the shift mode at the fast corner. The wideband and
narrowband modes read +0.145 ns there. Wideband setup and hold are better than
in release 1.3, and the narrowband and shift setup margins are smaller. Run 24
found no cause for the latter beyond the move of the tree and placement that
came with the FIR built alone and the spares.

3. Project checks
=================

The first pass of ``make checks`` in this clone wrote its log together with
the output of an earlier clone run of commit 010dac8. That run had been
killed, but its processes were still running in its deleted folder. The log
held lines of both, among them a capture failure with no figures and a
missing SPEF, so it could not be read as this clone's. The checks were
therefore run again in the clone with the same command (``make -k checks``
with the arguments that ``make signoff`` gives it), and every check passed
with exit status 0. The main lines of that second log were:

.. code-block:: text

   utilization: 1_floorplan met (and 2_place, 3_cts, 5_route)
   clock report: wideband met (insertion 2.7 ns, skew 0.6 ns)       2.641 ns, 0.512 ns
   clock report: narrowband met                                     2.626 ns, 0.512 ns
   clock report: shift met                                          2.513 ns, 0.512 ns
   mux: clean in 3 modes at 3 corners
   FIGURE scan_chains_failed 0
   capture none: PASS; 64 random and 16 directed patterns, seed 1, 3519 registers compared, 320 left out, 0 mismatches
   capture slow: PASS; (the same counts), 449 s
   capture fast: PASS; (the same counts), 443 s
   timing-sim: 76 passed, 0 failed
   check-sdf-extraction: slow.spef and fast.spef equal the sign-off command's but for their date
   FIGURE rate_mux_crossings_slow_ns 1.0428
   FIGURE rate_mux_crossings_fast_ns 0.4156
   CHECKS EXIT 0

In the directed capture patterns the live gate was closed in 12 and held 8,988
of 8,988 register bits, and the calibration gate was closed in 12 and held
21,264 of 21,264. Insertion is 59 ps under the limit of 2.7 ns and missed the
base's target of 2.55 ns (run 24, section 3). Skew rose from 0.462 ns in
release 1.3 to 0.512 ns. The rate mux's crossings with the derates sum to
1.043 ns at the slow corner, within the allowance of 1.2 ns and above release
1.3's 0.942 ns. The cause of that rise was not isolated.

4. Hand-off views
=================

The views failed on one comparison only. At three AHB inputs the timing
models' hold arcs ask for more hold time than the block's own figure, by more
than the check's tolerance of 20 ps. The figures are the same in the
wideband and narrowband models, and the table gives them (ns, hold against the
rise of hclk).

=============  ==========  ==========  ==========  ==========  ==========  ==========
Input          Slow,       Slow,       Slow,       Fast,       Fast,       Fast,
               block       model       over (ps)   block       model       over (ps)
=============  ==========  ==========  ==========  ==========  ==========  ==========
ahb_hready     0.5044      0.5512      46.8        0.2290      0.2516      22.6
ahb_hsel       0.5056      0.5524      46.8        0.2295      0.2522      22.7
ahb_htrans[1]  0.5116      0.5585      46.9        0.2322      0.2549      22.7
=============  ==========  ==========  ==========  ==========  ==========  ==========

The model errs on the side of a longer hold at the chip's level. In release 1.3
the models exceeded the block's figure there by about 9 ps, with a hold
requirement of 1.04 ns at these inputs against 0.50 ns now. The block's figure measures every path within a window
of the worst slack at each port (0.3 ns), because the reconvergence credit
differs from register to register. A window of 2.0 ns left the block's figure
unchanged, so the window is not the cause. The cause was not found. Every
other comparison of the views passed:

.. code-block:: text

   pass scan chains: 8 chains, 3839 registers, 325 clock gates on scan_en
   pass txcal.lef: 204 signal pins (and each of the four timing views)
   pass constraints wideband slow: setup +0.8681, hold +0.3226, every port of 200 alike
   pass constraints wideband fast: setup +2.5919, hold +0.1416, every port of 200 within the gap between the two files' reference registers (0.9 ps late, 0.9 ps early)
   pass constraints narrowband slow: setup +2.1749, hold +0.3226, every port of 200 alike
   pass constraints narrowband fast: setup +3.7662, hold +0.1416, every port of 200 within the gap between the two files' reference registers (0.9 ps late, 0.9 ps early)
   pass constraints shift slow: setup +3.4213, hold +0.3226, every port of 200 alike
   pass constraints shift fast: setup +3.7662, hold +0.1345, every port of 200 within the gap between the two files' reference registers (9.6 ps late, 8.8 ps early)

5. Power
========

``make power-cases`` ran in the clone after the sign-off, on the routed DEF
2d0784a47ef3 (wire capacitance 279.50 pF). Every case passed in its bench.
The summary read (mW, typical corner):

.. code-block:: text

   case             total  internal switching  leakage clock net  share    tree reg clk  window (ns) sim (s) power (s)
   calibration     41.117    32.219     8.890  0.00866    14.469  35.2%   6.492   7.977    1365609.3     163        32
   live_wb         11.757     7.681     4.067  0.00865     5.242  44.6%   2.442   2.800     200000.0      24        39
   live_nb          8.434     5.423     3.002  0.00865     3.648  43.3%   1.703   1.945     200000.0      12        39
   idle             1.538     1.105     0.424  0.00861     1.530  99.5%   0.933   0.597     200000.0      20        34
   idle_nb          1.182     0.859     0.314  0.00861     1.174  99.3%   0.696   0.478     200000.0       2        34
   leakage        0.00861                      0.00861   (idle state)

The calibration case lies 0.009% below the sign-off command's 41.1207 mW. The
power record of release 1.4 in runs/power sets these cases against release
1.3 and the change.

In the sign-off command's power at the typical corner, the 588 spare cells
draw 0.081 uW, all of it leakage, and the METAL tie pairs 0.001 uW.

6. What was not run here
========================

- The equivalence check of the placed netlist (``make check``, in CI) is not
  part of ``make signoff``. ``make equiv`` on B3's placement ended EQUIVALENT
  (run 24).
- The lock and record checks were not judged. The base is not released on its
  own, and release 1.4's release run (run 28) judges both.
- No breakdown of the power by tree part or unit was made on the base.

7. Worst paths
==============

``make path-excerpts`` read the sign-off command's timing reports in the
clone. The excerpts below give the worst setup path at the slow corner in each
mode and the worst hold path, which is in the shift mode at the fast corner,
each with its three largest stage delays (ns).

.. code-block:: text

   == wideband, setup, slow_1p08V_125C
   start     fb_valid
   end       u_capture.clockgate$_29 (max, group clk_wb_core)
   clock     launch pin 0.603 ns, capture pin 10.652 ns
   data      8 stages, arrival 9.3305, required 10.1330, slack 0.8025 ns
       0.581  input5468/X (sg13g2_buf_1)
       0.529  u_capture._0964_/Y (sg13g2_nor2_2)
       0.368  u_capture._0934_/Y (sg13g2_nand2_2)

   == narrowband, setup, slow_1p08V_125C
   start     scan_in[0]
   end       u_clock_mux.nb_keep$_DFFE_PP0P_ (max, group clk_nb)
   clock     launch pin 0.587 ns, capture pin 7.112 ns
   data      3 stages, arrival 4.2051, required 6.3793, slack 2.1741 ns
       0.644  hold9715/X (sg13g2_dlygate4sd3_1)
       0.124  input5500/X (sg13g2_buf_1)
       0.000  u_clock_mux.nb_keep$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)

   == shift, setup, slow_1p08V_125C
   start     rate_nb
   end       u_clock_mux.u_wb_rate_sync.sync_q1$_DFF_PP0_ (max, group path)
   clock     launch at the port's clock edge, capture at the port or constraint
   data      4 stages, arrival 0.2469, required 3.6642, slack 3.4172 ns
       0.118  input5498/X (sg13g2_buf_8)
       0.112  rebuffer1142/X (sg13g2_buf_1)
       0.017  rate_nb (in)

   == shift, hold, fast_1p32V_m40C
   start     u_cdc_bridge.ans_rdata[2]$_DFFE_PP0P_
   end       u_ahb_slave.rdata_q[2]$_DFFE_PP0P_ (min, group scan_clk)
   clock     launch pin 0.824 ns, capture pin 0.991 ns
   data      4 stages, arrival 1.0663, required 0.9400, slack 0.1263 ns
       0.167  u_cdc_bridge.ans_rdata[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       0.050  u_ahb_slave._157_/Y (sg13g2_a22oi_1)
       0.025  u_ahb_slave._158_/Y (sg13g2_inv_1)

The worst hold path in the wideband and narrowband modes runs from
u_bw_fir.delay_line[42] to u_bw_fir.delay_line[54], at +0.1447 ns in both.
