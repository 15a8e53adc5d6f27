.. ---------------------------------------------------------------------------
.. 33_signoff_1_5.rst : sign-off and release runs of release 1.5
.. ---------------------------------------------------------------------------

=====================================================
Runs 33 and 34: sign-off and release of release 1.5
=====================================================

Run 33 is ``make signoff THREADS=8 SYNTH_THREADS=8 SIGNOFF_ARGS=--record`` on
a clean clone of commit b338369 beside the lock, with an empty HOME. It
rebuilt the base (7_eco.def, SHA-256 prefix 2d0784a47ef3, as release 1.4)
and the METAL 2 change (9_metal.def, c2c2b1d6e162, as run 32), and signed off
both configurations, each followed by its own checks. Run 34 is ``signoff
run signoff/txcal.toml --release`` and the same for txcal_metal.toml in that
clone at commit cf518d7, which adds the record.

=====================  ===========================  ===========================
Figure                 Base (txcal)                 Change (txcal_metal)
=====================  ===========================  ===========================
run 33 verdict         SIGNOFF PASS, 31 passed      SIGNOFF PASS, 32 passed
run 34 verdict         SIGNOFF PASS, 32 passed      SIGNOFF PASS, 33 passed
lock, rebuilt, faults  2/2, 1/1, 8/8                2/2, 13/13, 3/3
frozen                 n/a                          11/11: 2 added, 2 removed,
                                                    0 resized, 0 moved, 57 nets
setup wb / nb / shift  +0.8025 / +2.1741 / +3.4172  +0.8022 / +2.1738 / +3.4172
hold, worst (fast)     +0.1263 ns (shift)           +0.1263 ns (shift)
power, workload        41.121 mW                    41.136 mW
clock skew (own)       0.512 ns                     0.562 ns
insertion (own)        2.641 ns                     2.641 ns
timing simulation      145 of 147                   145 of 147
=====================  ===========================  ===========================

Worst paths of the change (``make path-excerpts``, run 33):

.. code-block:: text

   == wideband, setup, slow_1p08V_125C
   start     fb_valid
   end       u_capture.clockgate$_29 (max, group clk_wb_core)
   data      8 stages, arrival 9.3308, required 10.1330, slack 0.8022 ns
   == narrowband, setup, slow_1p08V_125C
   start     scan_in[0]
   end       u_clock_mux.nb_keep$_DFFE_PP0P_ (max, group clk_nb)
   data      3 stages, arrival 4.2054, required 6.3793, slack 2.1738 ns
   == shift, setup, slow_1p08V_125C
   start     rate_nb
   data      4 stages, arrival 0.2469, required 3.6642, slack 3.4172 ns
   == shift, hold, fast_1p32V_m40C
   data      4 stages, arrival 1.0737, required 0.9474, slack 0.1263 ns

The own checks passed in both configurations (utilization, clock report,
rate mux checks at three corners, scan shift at zero delay and with SDF at
three corners, reset, scan capture in five runs with 0 mismatches, SDF
extraction equal to sign-off's at three corners, allowance, tie flips, and on
the change the same-cycle clear checker and the per-pin reach), except the
timing simulation. Its run gate_reset fails in both configurations:

.. code-block:: text

   timing-sim slow gate_reset: FAIL (79 timing-check lines, 77 explained; ...)
     unexplained $setup u_ahb_rst_core_sync.rst_sync_q1$_DFF_PN0_ at 15899.326 ns, short by 66 ps
     unexplained $setup u_core_rst_sync.rst_sync_q2$_DFF_PN0_ at 15899.333 ns, short by 69 ps
   timing-sim fast gate_reset: FAIL (2 timing-check lines, 1 explained; ...)
     unexplained $setup u_cdc_bridge.mem_wdata[1]$_DFFE_PN0P_ at 18129.032 ns, short by 22 ps

gate_reset gained a sixth core reset and bank reads in this release, and the
violations fall in those steps. The run passes on the RTL, with BENCH PASS in
the same simulation, and at the typical corner. The cause was not analysed,
and the miss stands in tb/pending. The change's clock skew is 49 ps
above the base's, because its two registers join the nearest leaves of their
clocks. The power by use case was not run on this layout.
