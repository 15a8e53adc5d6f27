.. ---------------------------------------------------------------------------
.. 27_signoff_1_4.rst : release 1.4, sign-off from a clean clone
.. ---------------------------------------------------------------------------

==================================================
Run 27: sign-off of release 1.4 from a clean clone
==================================================

Release 1.4 adds STATUS.CLIPPED and CMD.CLEAR_CLIP and sets METAL to 1 as a
metal-only change on the spare-cell base of commit 44575e7 (block
specification, section 8.5). ``make signoff`` rebuilds that base from its own
commit in build/base, maps the changed netlist onto its spares and routes the
change on Metal2 to Metal4 (run 26). The sign-off command then checks the
changed layout, with the frozen check comparing it against the base. Besides
the change, the commits after the base write the hand-off views from the final
stage, let the utilization check read the base's stages, leave registers
outside the scan chains out of the scan capture together with what they feed,
and let the floorplan check take a spare group whose flip-flop a change took.

1. Command
==========

A fresh clone of commit 187658c, with build/ a plain folder inside the clone
and an empty HOME, ran::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It took 57 minutes 33 seconds. The sign-off command passed, and make's exit
status was 2 because the hand-off views failed the same models comparison as
the base's (section 4). runs/signoff.csv, which the record option wrote, is
committed as e917951.

The routed DEFs of the clone have these SHA-256 prefixes:

===========================================  ==============
DEF                                          SHA-256 prefix
===========================================  ==============
build/txcal/9_metal.def (the change)         7d3390400073
build/base/src/build/txcal/7_eco.def (base)  2d0784a47ef3
===========================================  ==============

The base equals run 25's. ``make finish`` in the working tree built the same
two DEFs.

2. Sign-off command
===================

The clone has no lock folder beside it, so the lock check had nothing to
compare (its line is left out below), and the record check only wrote the
figures. Run 28 judges both. The
frozen, equiv and rtl checks, which compare the change with the base and with
the changed RTL, passed. The verdict lines were:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  bench        18 of 18 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 83 s
   PASS  placement    3 of 3 items passed, 90 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  crossings    13 of 13 items passed, 151 s
   PASS  electrical   28 of 28 items passed, 151 s
   PASS  corners      15 of 15 items passed, 159 s
   PASS  slack        60 of 60 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  frozen       11 of 11 items passed, 255 s
   PASS  constrained  26 of 26 items passed, 309 s
   PASS  clocks       24 of 24 items passed, 309 s
   PASS  exceptions   3 of 3 items passed, 310 s
   PASS  sdc          32 of 32 items passed, 311 s
   PASS  macros       19 of 19 items passed, 377 s
   PASS  gatesim      24 of 24 items passed, 404 s
   PASS  power        6 of 6 items passed, 506 s
   PASS  routing      6 of 6 items passed, 618 s
   PASS  ir           2 of 2 items passed, 698 s
   PASS  mutants      2 of 2 items passed, 711 s
   PASS  rtl          7 of 7 items passed, 753 s
   PASS  lvs          13 of 13 items passed, 809 s
   PASS  drc          3 of 3 items passed, 1687 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txcal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check found 0 changes in base_layers, pins, pin_order, outline and
ports and in the layers Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2. It counted 2 cells added and 2 removed (the two spare flip-flops
under their new names), none resized or moved, and 58 nets rerouted. Run 26
gives the change in detail.

Coverage and mutants read as on the base. The design's own bench alone
reached 99.2% of lines and 97.4% of branches and caught 90.0% and 95.0% of the
two draws, with the same four survivors (6, 16, 30 and 111). The equivalence
check notes that it is not a full proof, because 333 of 13,585 compare points
rest on 20,000 random cycles (u_bw_fir.coef[0] and others), against 331 of
13,579 on the base.

The table sets the sign-off figures against the limits, release 1.3 (run 22)
and the base (run 25). Setup in the narrowband and shift modes comes from the
worst paths of the timing reports (section 7), and insertion and skew from the
project's clock script.

=========================================  ==============  ==============  ==============  ==============
Figure                                     Limit           Release 1.3     Base            Release 1.4
=========================================  ==============  ==============  ==============  ==============
power, sign-off workload, typical          <= 42.0 mW      41.257 mW       41.121 mW       41.145 mW
setup, wideband 8.680 ns, slow             >= 0 ns         +0.782 ns       +0.803 ns       +0.802 ns
setup, narrowband 13.020 ns, slow          >= 0 ns         +2.257 ns       +2.174 ns       +2.174 ns
setup, shift 40 ns, slow                   >= 0 ns         +3.522 ns       +3.417 ns       +3.417 ns
hold, every mode and corner                >= 0 ns         +0.115 ns       +0.126 ns       +0.126 ns
static IR drop, 60 um chip grid            <= 2%           0.120%          -               0.111%
clock slew at register pins, typical       <= 150 ps       79 ps           -               91.7 ps
insertion, wideband, slow                  <= 2.7 ns       2.603 ns        2.641 ns        2.641 ns
skew per domain                            <= 0.6 ns       0.462 ns        0.512 ns        0.512 ns
cell area                                  -               562,088 um2     565,489 um2     565,489 um2
synthesized cells (sign-off's count)       about 32,000    30,595          30,852          30,779
placed cells                               -               -               -               37,059
wire length                                -               1.969e6 um      1.954e6 um      1.962e6 um
rate mux crossings with derates, slow      <= 1.2 ns       0.942 ns        1.043 ns        1.043 ns
=========================================  ==============  ==============  ==============  ==============

The sign-off command's own clock skew read 0.288 ns and its port skew 0.157 ns,
and its clocks check passed. The router left 0 violations and the DRC deck
found none. Hold is worst in the shift mode at the fast corner, and the
wideband and narrowband modes read +0.145 ns there. The change moved wideband
setup and the worst hold by less than 1 ps and added 0.024 mW of power. Against
release 1.3 the wideband setup, hold and power are better. The narrowband and
shift setup, skew and insertion are worse. These come with the base, where run
24 traced them no further than the move of the tree and placement, and the
change left them as they were. The rate mux's crossings with the derates rose
from 0.942 to 1.043 ns with the base too, within the allowance of 1.2 ns, and
the rise was not traced further. The change's synthesis counts 73 cells fewer
than the base's, and the layout keeps every cell of the base.

3. Project checks
=================

Every check of ``make checks`` passed on the changed database. Their main
figures, condensed from the log:

.. code-block:: text

   utilization: 1_floorplan met (and 2_place, 3_cts, 5_route, the base's stages)
   clock report: wideband met (insertion 2.7 ns, skew 0.6 ns)       2.641 ns, 0.512 ns
   clock report: narrowband met                                     2.626 ns, 0.512 ns
   clock report: shift met                                          2.513 ns, 0.512 ns
   mux: clean in 3 modes at 3 corners
   FIGURE scan_chains_failed 0
   capture none: PASS; 64 random and 16 directed patterns, seed 1, 3518 registers compared, 321 left out, 0 mismatches
   capture slow: PASS; (the same counts), 482 s
   capture fast: PASS; (the same counts), 513 s
   timing-sim: 76 passed, 0 failed
   check-sdf-extraction: slow.spef and fast.spef equal the sign-off command's but for their date
   FIGURE rate_mux_crossings_slow_ns 1.0428
   FIGURE rate_mux_crossings_fast_ns 0.4156

The utilization check reads the stages of the base's build. The clock
figures equal the base's, and the two new registers join existing leaves. The
reset checks passed. The scan capture compared one register fewer than on the
base (3,518 against 3,519). It leaves out the registers outside the chains and
what they feed, which in release 1.4 are env_clip_q and CLIPPED, and with them
u_cdc_bridge.ans_rdata[4]. In the directed patterns the live gate
was closed in 12 and held 8,988 of 8,988 register bits, and the calibration
gate was closed in 12 and held 21,264 of 21,264.

4. Hand-off views
=================

The views failed on the same models comparison as the base's (run 25, section
4) and passed every other check (the LEF, the pins of each timing view, the
constraints of each mode and corner and the scan chain view). The hold arcs of
the models at ahb_hready, ahb_hsel and ahb_htrans[1] ask for more hold time
than the block does, by more than the check's 20 ps. The figures are the same
in the wideband and narrowband models (ns, hold against the rise of hclk).

=============  ==========  ==========  ==========  ==========  ==========  ==========
Input          Slow,       Slow,       Slow,       Fast,       Fast,       Fast,
               block       model       over (ps)   block       model       over (ps)
=============  ==========  ==========  ==========  ==========  ==========  ==========
ahb_hready     0.5053      0.5521      46.8        0.2293      0.2520      22.7
ahb_hsel       0.5064      0.5533      46.9        0.2299      0.2525      22.6
ahb_htrans[1]  0.5124      0.5593      46.9        0.2325      0.2552      22.7
=============  ==========  ==========  ==========  ==========  ==========  ==========

The cause was not found. The constraint comparisons read as follows:

.. code-block:: text

   pass constraints wideband slow: setup +0.8681, hold +0.3227, every port of 200 alike
   pass constraints wideband fast: setup +2.5919, hold +0.1416, every port of 200 within the gap between the two files' reference registers (1.1 ps late, 1.0 ps early)
   pass constraints narrowband slow: setup +2.1748, hold +0.3227, every port of 200 alike
   pass constraints narrowband fast: setup +3.7662, hold +0.1416, every port of 200 within the gap between the two files' reference registers (1.1 ps late, 1.0 ps early)
   pass constraints shift slow: setup +3.4213, hold +0.3227, every port of 200 alike
   pass constraints shift fast: setup +3.7662, hold +0.1343, every port of 200 within the gap between the two files' reference registers (1.2 ps late, 1.1 ps early)

5. Power
========

``make power-cases`` ran in the clone on the changed layout. The table gives
the totals (mW, typical corner).

====================  ==========  ============
Case                  Base        Release 1.4
====================  ==========  ============
calibration           41.117      41.142
live, wideband        11.757      11.800
live, narrowband      8.434       8.464
idle, wideband        1.538       1.548
idle, narrowband      1.182       1.189
====================  ==========  ============

The power record of release 1.4 in runs/power sets these against release 1.3
and gives the spares' power.

6. What was not run here
========================

- The equivalence check of the placed netlist (``make check``, in CI) is not
  part of ``make signoff``. ``make equiv-full``, with the root gates in place,
  was not run again for this release and ended undecided in release 1.3.
- The lock and record checks were not judged here. Run 28 judges them.
- No breakdown of the power by tree part or unit was made on release 1.4.

7. Worst paths
==============

``make path-excerpts`` read the sign-off command's timing reports in the
clone. The excerpts give the worst setup path at the slow corner in each mode
and the worst hold path, in the shift mode at the fast corner, each with its
three largest stage delays (ns).

.. code-block:: text

   == wideband, setup, slow_1p08V_125C
   start     fb_valid
   end       u_capture.clockgate$_29 (max, group clk_wb_core)
   clock     launch pin 0.603 ns, capture pin 10.652 ns
   data      8 stages, arrival 9.3311, required 10.1331, slack 0.8020 ns
       0.581  input5468/X (sg13g2_buf_1)
       0.529  u_capture._0964_/Y (sg13g2_nor2_2)
       0.368  u_capture._0934_/Y (sg13g2_nand2_2)

   == narrowband, setup, slow_1p08V_125C
   start     scan_in[0]
   end       u_clock_mux.nb_keep$_DFFE_PP0P_ (max, group clk_nb)
   clock     launch pin 0.587 ns, capture pin 7.112 ns
   data      3 stages, arrival 4.2056, required 6.3793, slack 2.1736 ns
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
   start     u_cdc_bridge.ans_rdata[5]$_DFFE_PP0P_
   end       u_ahb_slave.rdata_q[5]$_DFFE_PP0P_ (min, group scan_clk)
   clock     launch pin 0.854 ns, capture pin 0.998 ns
   data      4 stages, arrival 1.0739, required 0.9480, slack 0.1259 ns
       0.149  u_cdc_bridge.ans_rdata[5]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       0.046  u_ahb_slave._164_/Y (sg13g2_a22oi_1)
       0.024  u_ahb_slave._165_/Y (sg13g2_inv_1)

The worst setup paths are the base's, within 0.6 ps. The worst hold path moved
from bit 2 of the bridge's read data on the base (+0.1263 ns) to bit 5. The
worst hold in the wideband and narrowband modes is the base's, from
u_bw_fir.delay_line[42] to u_bw_fir.delay_line[54] at +0.1447 ns.
