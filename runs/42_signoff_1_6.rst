.. ---------------------------------------------------------------------------
.. 42_signoff_1_6.rst : sign-off of release 1.6 with the Farrow built alone
.. ---------------------------------------------------------------------------

===========================================================
Run 42: sign-off of release 1.6 with the Farrow built alone
===========================================================

Runs 40 and 41 signed off release 1.6 with the Farrow stage built flat, and
the continuous-integration test then failed on the equivalence check of that
netlist (runs/41_release_1_6.rst). Commit 670f23f builds the Farrow
alone in synthesis, and 730421e commits the views of the new layout. The release was
then built and signed off from a clean clone of commit 730421e in /work/rel16b,
beside the lock, with an empty HOME::

   make signoff THREADS=8 SYNTH_THREADS=8 SIGNOFF_ARGS=--record

It built the layout from synthesis (30,264 cells; 7_eco.def, SHA-256 prefix
0f7067d8bddd, the same as the working build's), wrote the views and feed
points, and ended ``SIGNOFF PASS txcal: 31 passed; not applicable: frozen,
levels, record``, with faults 13 of 13 and rebuilt 14 of 14. The continuous-
integration test of a clean clone of the same commit passed 8 of 8 steps, the
equivalence check among them.

1. Own checks
=============

The own checks of the same make signoff gave the results below.

In the clone, utilization and die ratio (met at every stage), clock insertion
and skew (2.345 and 0.370 ns), the rate mux checks (clean in 3 modes at 3
corners), scan shift at zero delay (8 of 8 chains), the four-state reset check
(RTL, synthesis and stitched netlist) and the scan capture at zero delay,
slow and fast (0 mismatches, 3,551 registers compared) passed, and so did
the capture with early inputs at the slow corner. The capture with early
inputs at the fast corner, the SDF comparison, the timing simulation, scan
shift with SDF, the rate mux allowance and the METAL tie flips had not finished
in the clone when the release landed, nor scan shift with SDF, the allowance
and the tie flips in the working build; they count as failing.

The timing simulation was run on the working build of the same layout
(``make check-timing-sim THREADS=10 TSIM_JOBS=10``) and gave 146 of 153. The
seven failures are setups that no entry explains::

   slow seed_03, early_03, late_03   u_clock_mux.u_wb_rst_sync.rst_sync_q2, short by 6 ps
   fast seed_13                      u_clock_mux.u_wb_rst_sync.rst_sync_q2, short by 22 ps
   slow reset_core                   u_gss_search.u_log.u_cg.u_icg, 60 ps; u_cdc_bridge.core_down, 26 ps
   typ reset_core                    u_cdc_bridge.core_down, 3 ps (three lines)
   slow reset_host                   u_fft_ctrl.bridge_wait[0], wr_data0[21], tw_addr[2], tw_wen, 53 to 104 ps

The first is the line that release 1.5's list explained by the scan data of
that flop, an entry that was dropped when run 40's layout explained nothing
with it. core_down samples the core reset's hclk synchronizer, whose output
asserts asynchronously. The FFT unit's lines come 1 ns after hresetn falls at
registers that hresetn does not clear, and may be the kind of fault that run
39 found in the slave. None of them was analysed, and the check stands failed
in tb/pending.

2. Figures against release 1.5
==============================

The sign-off figures are compared with release 1.5's run 33 below.

=============================  ===========  ===========
Figure                         Run 33       Run 42
=============================  ===========  ===========
setup, wideband, slow          +0.802 ns    +0.615 ns
setup, narrowband, slow        +2.174 ns    +2.630 ns
setup, shift, slow             +3.417 ns    +3.375 ns
hold, worst                    +0.1263 ns   +0.1012 ns
power, workload, typical       41.136 mW    41.424 mW
static IR drop                 0.111%       0.108%
clock insertion (own check)    2.641 ns     2.345 ns
clock skew (own check)         0.562 ns     0.370 ns
synthesized cells              n/a          30,264
placed cells                   n/a          36,688
=============================  ===========  ===========

Hold is 25 ps lower and shift setup 42 ps lower, within 50 ps. Wideband setup
is 187 ps lower, beyond the 50 ps that the plan allowed. Its path runs 37
stages inside u_spectrum_acc, from square_re[1] to scaled[25], and its capture
clock arrives 0.214 ns before its launch clock (launch pin 2.138 ns, capture
pin 10.604 ns less the 8.680 ns period), within the block's 0.370 ns of skew.
The same RTL with the Farrow built flat gave +0.829 ns on the same tree
settings (run 40), so the figure follows where the tree builder put this
pair's leaves, and no further tree attempt was made.

3. Worst paths
==============

The worst setup path at the slow corner and the worst hold path at the fast
corner of each mode, as make path-excerpts prints them from the run::

   == wideband, setup, slow_1p08V_125C
   paths     30 in the report, worst below
   start     u_spectrum_acc.square_re[1]$_DFFE_PN0P_
   end       u_spectrum_acc.scaled[25]$_DFFE_PN0P_ (max, group clk_wb_core)
   clock     launch pin 2.138 ns, capture pin 10.604 ns
   data      37 stages, arrival 9.4419, required 10.0565, slack 0.6146 ns
       0.998  u_spectrum_acc._3599_/Y (sg13g2_o21ai_1)
       0.571  u_spectrum_acc.square_re[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
       0.307  u_spectrum_acc._3600_/Y (sg13g2_a22oi_1)
       0.273  u_spectrum_acc._3557_/X (sg13g2_a21o_2)
   == wideband, hold, fast_1p32V_m40C
   paths     25 in the report, worst below
   start     u_capture.req_data[14]$_DFFE_PN0P_
   end       u_capture.req_data[10]$_DFFE_PN0P_ (min, group clk_wb_core)
   clock     launch pin 0.809 ns, capture pin 0.904 ns
   data      2 stages, arrival 0.9469, required 0.8016, slack 0.1453 ns
       0.138  u_capture.req_data[14]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       0.000  u_capture.req_data[10]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
   == narrowband, setup, slow_1p08V_125C
   paths     30 in the report, worst below
   start     scan_in[0]
   end       u_clock_mux.u_nb_rst_sync.rst_sync_q2$_DFF_PN0_ (max, group clk_nb)
   clock     launch pin 0.594 ns, capture pin 7.150 ns
   data      2 stages, arrival 3.7792, required 6.4089, slack 2.6297 ns
       0.668  input5548/X (sg13g2_dlygate4sd3_1)
       0.001  u_clock_mux.u_nb_rst_sync.rst_sync_q2$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
   == narrowband, hold, fast_1p32V_m40C
   paths     25 in the report, worst below
   start     u_capture.req_data[14]$_DFFE_PN0P_
   end       u_capture.req_data[10]$_DFFE_PN0P_ (min, group clk_nb_core)
   clock     launch pin 0.801 ns, capture pin 0.895 ns
   data      2 stages, arrival 0.9392, required 0.7939, slack 0.1453 ns
       0.138  u_capture.req_data[14]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       0.000  u_capture.req_data[10]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
   == shift, setup, slow_1p08V_125C
   paths     10 in the report, worst below
   start     rate_nb
   end       u_clock_mux.u_wb_rate_sync.sync_q1$_DFF_PP0_ (max, group path)
   clock     launch at the port's clock edge, capture at the port or constraint
   data      4 stages, arrival 0.2753, required 3.6501, slack 3.3747 ns
       0.137  rebuffer8183/X (sg13g2_buf_1)
       0.119  input5546/X (sg13g2_buf_8)
       0.018  rate_nb (in)
       0.001  u_clock_mux.u_wb_rate_sync.sync_q1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   == shift, hold, fast_1p32V_m40C
   paths     5 in the report, worst below
   start     ahb_hwdata[26]
   end       u_reg_bank.centre_phase[10]$_DFFE_PP0P_ (min, group scan_clk)
   clock     launch pin 0.770 ns, capture pin 0.938 ns
   data      4 stages, arrival 0.9963, required 0.8951, slack 0.1012 ns
       0.117  input5476/X (sg13g2_buf_1)
       0.107  u_reg_bank._1206_/X (sg13g2_a21o_1)
       0.002  ahb_hwdata[26] (in)
       0.000  u_reg_bank.centre_phase[10]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)


5. Not checked here
===================

The sampled stuck-at coverage and the power by use case were measured on the
working build of the same layout (0f7067d8bddd), not in the clone: 768 of
1,000 sampled faults detected, 76.8% (95% interval 74.1 to 79.3%), the
register bank at 73.8% (31 of 42), against 70.7% and 15% on release 1.5's
netlist (run 30).
