.. ---------------------------------------------------------------------------
.. 16_signoff_attempt_3.rst : whole sign-off of attempt 3's layout, with --record
.. ---------------------------------------------------------------------------

===========================================
Run 16: sign-off of attempt 3's layout
===========================================

The layout of run 15 (commit d6cc435, built with ``make finish THREADS=8``)
was signed off whole, with the power goal of 47.0 mW in the locked limits and
tb/pending emptied, since the goal was met::

    signoff run signoff/txcal.toml --record

It started at 15:19:00 and wrote its report at 15:41:34 (22 minutes, 17 of
them in the DRC deck with the kit's extra rules). It ended:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 85 s
   PASS  power        6 of 6 items passed, 313 s
   PASS  ir           2 of 2 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 449 s
   PASS  lvs          13 of 13 items passed, 517 s
   PASS  drc          3 of 3 items passed, 1354 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

1. Figures
==========

=====================================  ===========  ===========  ==========
Figure                                 Run 11       Run 16       Limit
                                       (1.0)        (1.1)
=====================================  ===========  ===========  ==========
power, workload, typical (mW)          51.98        40.94        <= 47.0
setup, wideband, slow (ns)             +1.104       +0.860       >= 0
setup, narrowband, slow (ns)           +2.091       +2.249       >= 0
setup, shift, slow (ns)                +3.524       +3.524       >= 0
hold, every mode, fast (ns)            +0.026       +0.031       >= 0
static IR drop, VDD / VSS (%)          0.147 /      0.141 /      2
                                       0.155        0.159
standard-cell area (um2)               560,563      561,098      -
synthesized cells (sign-off's count)   30,258       30,504       about 32,000
die (um2)                              2,566,374    2,566,374    2,567,000
insertion, wb / nb / shift (ns)        2.619 /      2.372 /      <= 2.7
                                       2.597 /      2.366 /
                                       2.522        2.498
skew per domain (ns)                   0.414        0.503        <= 0.6
=====================================  ===========  ===========  ==========

The clock figures are the project's clock script on the same routed database
(``make -k checks`` with 7_eco.odb and its SPEF, run 15). Run 11's hold of
+0.026 ns was in the functional modes, at u_cap0's write data; run 16's
functional hold is +0.136 ns, at a register-bank word's scan input, and its
least hold is in shift.

2. Limiting paths
=================

- Setup, wideband, slow: fb_valid into the enable of a clock gate in
  u_capture (clockgate$_28), +0.860 ns.
- Hold, shift, fast: ahb_hwdata[1] into the bridge's request word
  send_wdata[1], +0.031 ns. Run 15 gives the cause: the flow's constraints do
  not time the AHB inputs against scan_clk, so the ECO stage does not repair
  the path.
- IR: 1.91 mV on VSS at a chirp-generator cell in the west, as in run 11.

The power by class and unit is runs/power, attempt 3 (the same layout and the
same power check).

3. Path excerpts
================

The worst setup path in wideband and the worst hold path in shift, from the
run's reports as ``make path-excerpts`` prints them (the largest stage delays
first):

.. code-block:: text

   == wideband, setup, slow_1p08V_125C
   paths     30 in the report, worst below
   start     fb_valid
   end       u_capture.clockgate$_28 (max, group clk_wb_core)
   clock     launch pin 0.567 ns, capture pin 10.374 ns
   data      8 stages, arrival 9.0174, required 9.8769, slack 0.8595 ns
       0.736  input5499/X (sg13g2_dlygate4sd1_1)
       0.447  u_capture._0964_/Y (sg13g2_nor2_2)
       0.350  u_capture._0934_/Y (sg13g2_nand2_2)
       0.188  u_capture._0960_/Y (sg13g2_nor2_2)
   == shift, hold, fast_1p32V_m40C
   paths     5 in the report, worst below
   start     ahb_hwdata[1]
   end       u_cdc_bridge.send_wdata[1]$_DFFE_PP0P_ (min, group scan_clk)
   clock     launch pin 0.829 ns, capture pin 1.004 ns
   data      5 stages, arrival 0.9903, required 0.9596, slack 0.0307 ns
       0.071  u_cdc_bridge._2451_/Y (sg13g2_a22oi_1)
       0.065  input5452/X (sg13g2_buf_4)
       0.022  u_cdc_bridge._2452_/Y (sg13g2_inv_1)
       0.003  ahb_hwdata[1] (in)

Run 17 takes the shift hold path into the flow's constraints and is release
1.1's layout; its sign-off replaced this run's figures in runs/signoff.csv.
