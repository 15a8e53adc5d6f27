.. ---------------------------------------------------------------------------
.. 40_signoff_1_6.rst : sign-off and release runs of release 1.6
.. ---------------------------------------------------------------------------

==============================================
Run 40: sign-off and release of release 1.6
==============================================

Release 1.6 was built and signed off from a clean clone of commit 5a448f9 in
/work/rel16, beside the lock, with an empty HOME::

   make signoff THREADS=8 SYNTH_THREADS=8 SIGNOFF_ARGS=--record

It built the layout from synthesis (7_eco.def, SHA-256 prefix 22b57462e2e7,
the same as the working build's), wrote the views and feed points, ran the
sign-off command and then the project's own checks. The sign-off run ended
SIGNOFF FAIL with 30 groups passed, on one item of the faults check::

   fail clock_sink_detoured: the command exited with 0 and did not print 'clock report: MISS clk_wb_core insertion'

The planted 1 mm detour of one free-clock leaf no longer reached the 2.7 ns
limit, since the new tree leaves 0.46 ns below it. Commit ccd6bfd lengthens
the detour to 2 mm, which gave 3.301 ns and the report's MISS by hand. The
clone was then brought to ccd6bfd, which changes only documents and the
faults file, and the sign-off run was made again on the same build::

   signoff run signoff/txcal.toml --record

It ended ``SIGNOFF PASS txcal: 31 passed; not applicable: frozen, levels,
record``, with faults 13 of 13 and rebuilt 14 of 14, and wrote the record in
runs/signoff.csv.

1. Own checks
=============

The own checks of the same make signoff all passed.

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
utilization and die ratio              met at every stage, 52.32% at the floorplan
clock insertion and skew               2.239 ns, 0.238 ns (router's extraction)
rate mux checks                        clean in 3 modes at 3 corners
scan shift, zero delay                 8 of 8 chains
four-state reset check                 RTL, synthesis and stitched netlist pass
scan capture, 5 runs                   0 mismatches, 3,551 registers compared
timing simulation, 3 corners           153 of 153
SDF of the sign-off extraction         equal to sign-off's but for the date
rate mux allowance                     1.032 ns slow, 0.400 ns fast, within 1.2 ns
scan shift with SDF                    6 of 6
METAL tie flips                        9 of 9 reads
=====================================  ==============================================

2. Figures against release 1.5
==============================

The sign-off figures are compared with release 1.5's run 33 below.

=============================  ===========  ===========
Figure                         Run 33       Run 40
=============================  ===========  ===========
setup, wideband, slow          +0.802 ns    +0.829 ns
setup, narrowband, slow        +2.174 ns    +2.639 ns
setup, shift, slow             +3.417 ns    +3.379 ns
hold, worst                    +0.1263 ns   +0.1078 ns
power, workload, typical       41.136 mW    41.562 mW
static IR drop                 0.111%       0.174%
clock insertion (own check)    2.641 ns     2.239 ns
clock skew (own check)         0.562 ns     0.238 ns
synthesized cells              n/a          30,631
placed cells                   n/a          36,762
=============================  ===========  ===========

Hold is 18 ps lower and shift setup 38 ps lower, both within 50 ps. The worst
hold path is a shift-mode input, ahb_hwdata[10] to u_reg_bank.tau_lo[10].

3. Worst paths
==============

The worst setup path at the slow corner and the worst hold path at the fast
corner of each mode, as make path-excerpts prints them from the run::

   == wideband, setup, slow_1p08V_125C
   paths     30 in the report, worst below
   start     fb_valid
   end       u_capture.clockgate$_27 (max, group clk_wb_core)
   clock     launch pin 0.612 ns, capture pin 10.273 ns
   data      8 stages, arrival 8.8941, required 9.7235, slack 0.8294 ns
       0.632  u_capture._0964_/Y (sg13g2_nor2_2)
       0.355  input5641/X (sg13g2_buf_2)
       0.314  u_capture._0934_/Y (sg13g2_nand2_1)
       0.239  u_capture._0960_/Y (sg13g2_nor2_1)
   == wideband, hold, fast_1p32V_m40C
   paths     25 in the report, worst below
   start     u_spectrum_acc.write_en$_DFFE_PN0P_
   end       u_spectrum_acc.u_acc.u_macro (min, group clk_wb_core)
   clock     launch pin 0.825 ns, capture pin 0.897 ns
   data      4 stages, arrival 1.1681, required 1.0280, slack 0.1401 ns
       0.171  u_spectrum_acc.write_en$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       0.101  hold9783/X (sg13g2_dlygate4sd1_1)
       0.068  rebuffer2408/X (sg13g2_buf_2)
       0.004  u_spectrum_acc.u_acc.u_macro/B_MEN (RM_IHPSG13_2P_512x32_c2_bm_bist)
   == narrowband, setup, slow_1p08V_125C
   paths     30 in the report, worst below
   start     fb_valid
   end       u_capture.clockgate$_27 (max, group clk_nb_core)
   clock     launch pin 0.600 ns, capture pin 14.602 ns
   data      8 stages, arrival 11.2818, required 13.9212, slack 2.6394 ns
       0.632  u_capture._0964_/Y (sg13g2_nor2_2)
       0.355  input5641/X (sg13g2_buf_2)
       0.314  u_capture._0934_/Y (sg13g2_nand2_1)
       0.239  u_capture._0960_/Y (sg13g2_nor2_1)
   == narrowband, hold, fast_1p32V_m40C
   paths     25 in the report, worst below
   start     u_spectrum_acc.write_en$_DFFE_PN0P_
   end       u_spectrum_acc.u_acc.u_macro (min, group clk_nb_core)
   clock     launch pin 0.820 ns, capture pin 0.892 ns
   data      4 stages, arrival 1.1635, required 1.0234, slack 0.1401 ns
       0.171  u_spectrum_acc.write_en$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       0.101  hold9783/X (sg13g2_dlygate4sd1_1)
       0.068  rebuffer2408/X (sg13g2_buf_2)
       0.004  u_spectrum_acc.u_acc.u_macro/B_MEN (RM_IHPSG13_2P_512x32_c2_bm_bist)
   == shift, setup, slow_1p08V_125C
   paths     10 in the report, worst below
   start     rate_nb
   end       u_clock_mux.u_wb_rate_sync.sync_q1$_DFF_PP0_ (max, group path)
   clock     launch at the port's clock edge, capture at the port or constraint
   data      4 stages, arrival 0.2687, required 3.6480, slack 3.3793 ns
       0.132  rebuffer8184/X (sg13g2_buf_1)
       0.118  input5671/X (sg13g2_buf_8)
       0.018  rate_nb (in)
       0.001  u_clock_mux.u_wb_rate_sync.sync_q1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   == shift, hold, fast_1p32V_m40C
   paths     5 in the report, worst below
   start     ahb_hwdata[10]
   end       u_reg_bank.tau_lo[10]$_DFFE_PP0P_ (min, group scan_clk)
   clock     launch pin 0.770 ns, capture pin 0.893 ns
   data      5 stages, arrival 0.9574, required 0.8496, slack 0.1078 ns
       0.095  u_reg_bank._1515_/Y (sg13g2_a22oi_1)
       0.067  input5585/X (sg13g2_buf_4)
       0.023  u_reg_bank._1516_/Y (sg13g2_inv_1)
       0.002  ahb_hwdata[10] (in)

4. Explained lines of the timing simulation
===========================================

Each entry of the timing simulation's list of explained lines is given below with the lines that it explained over the 153 simulations of the run. Entries with a count of 0 explained nothing on this layout and stand for causes that the netlist tracing keeps general.

=====  =====  ===================================================================
Line   Count  Entry
=====  =====  ===================================================================
34      4335  power-up: $setup,$hold at *
35       306  power-up: $setup,$hold at *
36         0  power-up: $setup,$hold at scan_lockup_*
39         6  first stages of the synchronizers on asynchronous crossings: $setup,$hold at u_clock_mux.u_*_rate_sync.sync_q1$*
40         3  first stages of the synchronizers on asynchronous crossings: $setup,$hold at u_clock_mux.u_*_token_sync.sync_q1$*
41        86  first stages of the synchronizers on asynchronous crossings: $setup,$hold at u_cdc_bridge.u_*_sync.sync_q1$*
44         1  inputs during rate changes below the minimum spacing: $setup,$hold at u_live_input.*
47      4291  core reset assertion: $setup,$hold at @core_rst_n
50        43  core reset assertion at clock gates: $setup at @core_rst_n:gates
53         6  core reset assertion at the bridge's load gate and answer words: $setup at u_cdc_bridge.u_load_gate.u_icg
54         5  core reset assertion at the bridge's load gate and answer words: $setup at u_cdc_bridge.ans_*$*
57        23  host reset assertion: $setup,$hold at @hresetn
60         1  host reset assertion at the bridge's handshake: $setup,$hold at u_cdc_bridge.ack_seen$*
61         1  host reset assertion at the bridge's handshake: $setup,$hold at u_cdc_bridge.in_flight$*
62         0  host reset assertion at the bridge's handshake: $setup,$hold at u_cdc_bridge.req_toggle$*
63         0  host reset assertion at the bridge's handshake: $setup,$hold at u_cdc_bridge.auto_flight$*
64         0  host reset assertion at the bridge's handshake: $setup,$hold at u_cdc_bridge.auto_pending$*
65         0  host reset assertion at the bridge's handshake: $setup,$hold at u_cdc_bridge.u_send_gate.u_icg
68         0  host reset assertion at the gates of macro read registers: $setup at @hresetn:read
71         0  scan data cleared by a reset, not selected while scan_en is 0: $setup:SCD at @core_rst_n:scan
72         0  scan data cleared by a reset, not selected while scan_en is 0: $setup:SCD at @hresetn:scan
75        12  reset release: $recovery,$removal,$recrem at *rst*_sync.rst_sync_q?$*
78        14  scan data of the spare flip-flops and lockup latches, not selected while scan_en is 0: $setup:SCD,$hold:SCD at g_spare[*].u_group.g_ff.u_ff
79         1  scan data of the spare flip-flops and lockup latches, not selected while scan_en is 0: $setup,$hold at scan_lockup_*
=====  =====  ===================================================================

5. Not checked here
===================

The sampled stuck-at coverage was measured on the working build of the same
layout (22b57462e2e7), not in the clone: 757 of 1,000 faults, 75.7% (95%
interval 72.9 to 78.3%), the register bank at 73.7%. The power by use case was
also run on the working build (integration notes, section 8).
