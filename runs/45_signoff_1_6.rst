.. ---------------------------------------------------------------------------
.. 45_signoff_1_6.rst : sign-off of release 1.6 with hresetn taken at a core edge
.. ---------------------------------------------------------------------------

======================================================================
Run 45: sign-off of release 1.6 with hresetn taken at a core edge
======================================================================

Run 44 found that the bridge's core half took hresetn's asynchronous clear into
units that hresetn does not reset, and changed the RTL (247a20f). The bridge
rule was added to make clip-rule (de68176), the views were committed
(4f46a5f), and tb/pending was updated (090a96b). The release was then built
and signed off from a clean clone of commit 090a96b in /work/rel17, beside the
lock, with an empty HOME::

   make signoff THREADS=8 SYNTH_THREADS=8 SIGNOFF_ARGS=--record

It built the layout from synthesis (30,510 cells; 7_eco.def, SHA-256 prefix
5f2d06582786, the same as the working build's) and wrote the views and feed
points. Its sign-off run passed 30 groups and failed faults: each of the 13
faults stopped with "No space left on device" while the project was copied
to /var/tmp, because old build folders had filled the disk. They were deleted
while the run went on. The own checks then ran, and every one passed (section
1). The sign-off command was run again whole, in the same clone and on the same
build, after runs/signoff.csv had been set back to the commit's copy::

   signoff run signoff/txcal.toml --record

It ended ``SIGNOFF PASS txcal: 31 passed; not applicable: frozen, levels,
record``, with faults 13 of 13 and rebuilt 14 of 14, in 29 minutes. Its
figures equal the first run's. The record (runs/signoff.csv) is this run's.

1. Own checks
=============

The own checks of the make signoff gave the following.

- Utilization and die ratio: met at every stage (54.58% after routing, 1.5:1).
- Clock insertion and skew: 2.222 ns in wideband, 2.187 ns in narrowband and
  2.088 ns in shift, with 0.273 ns of skew in each mode.
- The rate mux checks: clean in 3 modes at 3 corners.
- Scan shift at zero delay: 8 of 8 chains (longest 485). With SDF: 6 of 6.
- The four-state reset check: RTL, synthesis and the stitched netlist, with no
  unknown control output.
- The scan capture: none, slow, fast, slow_early and fast_early, each with 0
  mismatches and 3,554 registers compared.
- The SDF's parasitics: equal to sign-off's at three corners, but for their
  dates.
- The rate mux allowance: 1.120 ns slow and 0.427 ns fast, within 1.2 ns.
- The timing simulation: 153 of 153 in 258 s.
- The METAL tie flips: 9 of 9.

The power by use case and the sampled fault coverage ran in the working build
of 247a20f on the same layout. The power was 41.061 mW for the workload, 2.133
and 1.582 mW idle, and 12.053 and 8.639 mW live. The coverage was 763 of 1,000
faults, 76.3% (Wilson 95%: 73.6 to 78.8%), with the register bank at 61.9%.

2. Figures against release 1.5
==============================

=============================  ===========  ===========
Figure                         Run 33       Run 45
=============================  ===========  ===========
setup, wideband, slow          +0.802 ns    +0.864 ns
setup, narrowband, slow        +2.174 ns    +2.936 ns
setup, shift, slow             +3.417 ns    +3.389 ns
hold, worst                    +0.1263 ns   +0.1356 ns
power, workload, typical       41.136 mW    41.064 mW
static IR drop                 0.111%       0.138%
clock insertion (own check)    2.641 ns     2.222 ns
clock skew (own check)         0.562 ns     0.273 ns
synthesized cells              n/a          30,510
=============================  ===========  ===========

Shift setup is 28 ps lower, within 50 ps, and every other margin is higher.
Wideband setup is 249 ps above run 42's. Its worst path is now the
accumulator SRAM's read, u_spectrum_acc.u_acc to acc_q[4]. The 37-stage path
inside u_spectrum_acc that bound run 42 no longer binds. The layout is new,
since the RTL changed, and no tree setting was changed.

3. Worst paths
==============

The worst setup path at the slow corner and the worst hold path at the fast
corner of each mode, as ``make path-excerpts`` prints them from the run::

   == wideband, setup, slow_1p08V_125C
   paths     30 in the report, worst below
   start     u_spectrum_acc.u_acc.u_macro
   end       u_spectrum_acc.acc_q[4]$_DFFE_PN0P_ (max, group clk_wb_core)
   clock     launch pin 2.091 ns, capture pin 10.512 ns
   data      3 stages, arrival 9.1876, required 10.0520, slack 0.8644 ns
       6.942  u_spectrum_acc.u_acc.u_macro/A_DOUT[4] (RM_IHPSG13_2P_512x32_c2_bm_bist)
       0.144  rebuffer5105/X (sg13g2_buf_8)
       0.010  u_spectrum_acc.acc_q[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)
   == wideband, hold, fast_1p32V_m40C
   paths     25 in the report, worst below
   start     u_spectrum_acc.write_addr[4]$_DFFE_PN0P_
   end       u_spectrum_acc.write_addr[8]$_DFFE_PN0P_ (min, group clk_wb_core)
   clock     launch pin 0.827 ns, capture pin 0.928 ns
   data      2 stages, arrival 0.9664, required 0.8192, slack 0.1472 ns
       0.139  u_spectrum_acc.write_addr[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       0.001  u_spectrum_acc.write_addr[8]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
   == narrowband, setup, slow_1p08V_125C
   paths     30 in the report, worst below
   start     fb_valid
   end       u_capture.clockgate$_27 (max, group clk_nb_core)
   clock     launch pin 0.582 ns, capture pin 14.609 ns
   data      9 stages, arrival 11.1494, required 14.0851, slack 2.9357 ns
       0.322  u_capture._0934_/Y (sg13g2_nand2_2)
       0.320  u_capture._0963_/Y (sg13g2_a21oi_1)
       0.318  rebuffer8303/X (sg13g2_buf_2)
       0.310  input5621/X (sg13g2_buf_2)
   == narrowband, hold, fast_1p32V_m40C
   paths     25 in the report, worst below
   start     u_spectrum_acc.write_addr[4]$_DFFE_PN0P_
   end       u_spectrum_acc.write_addr[8]$_DFFE_PN0P_ (min, group clk_nb_core)
   clock     launch pin 0.816 ns, capture pin 0.915 ns
   data      2 stages, arrival 0.9547, required 0.8075, slack 0.1472 ns
       0.139  u_spectrum_acc.write_addr[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       0.001  u_spectrum_acc.write_addr[8]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
   == shift, setup, slow_1p08V_125C
   paths     10 in the report, worst below
   start     rate_nb
   end       u_clock_mux.u_wb_rate_sync.sync_q1$_DFF_PP0_ (max, group path)
   clock     launch at the port's clock edge, capture at the port or constraint
   data      4 stages, arrival 0.2616, required 3.6504, slack 3.3887 ns
       0.127  rebuffer8161/X (sg13g2_buf_1)
       0.118  input5651/X (sg13g2_buf_8)
       0.017  rate_nb (in)
       0.001  u_clock_mux.u_wb_rate_sync.sync_q1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   == shift, hold, fast_1p32V_m40C
   paths     5 in the report, worst below
   start     ahb_hwdata[6]
   end       u_cdc_bridge.send_wdata[6]$_DFFE_PP_ (min, group scan_clk)
   clock     launch pin 0.764 ns, capture pin 0.827 ns
   data      5 stages, arrival 0.9166, required 0.7810, slack 0.1356 ns
       0.062  input5591/X (sg13g2_buf_4)
       0.053  u_cdc_bridge._2077_/Y (sg13g2_nand3_1)
       0.034  u_cdc_bridge._2078_/Y (sg13g2_nand2_1)
       0.003  ahb_hwdata[6] (in)
