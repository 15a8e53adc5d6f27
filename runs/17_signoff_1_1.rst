.. ---------------------------------------------------------------------------
.. 17_signoff_1_1.rst : release 1.1's layout, shift capture paths in the flow
.. ---------------------------------------------------------------------------

=================================================================
Run 17: sign-off of release 1.1, shift capture paths in the flow
=================================================================

Run 16 passed with +0.031 ns of hold at the fast corner in shift, on a path
from ahb_hwdata[1] into the bridge's request word send_wdata[1]. The flow's
constraints timed the functional ports against their functional clocks only,
so no repair in the flow saw that capture path. Commit f47c053 gives the
functional inputs and outputs the shift mode's budgets against scan_clk in
the flow's constraints as well (-add_delay), and nothing else.

1. Layout
=========

``make finish THREADS=8`` rebuilt every stage from synthesis (30,576 cells,
3,824 registers). The global route ended with no overflow (the tightest area
at (1123, 619) um, 91%), the ECO stage added 67 hold buffers and routed 133
nets again, and detailed routing ended with no violation. The flow's own
report after the ECO stage read shift hold +0.107 ns, where run 15's read
-0.007 ns. The same commit and thread count built the same DEF (SHA-256
4281b08991c7) in a second worktree before this run.

2. Sign-off
===========

::

    signoff run signoff/txcal.toml --record

It started at 16:07:08 and ended at 16:29:47 (23 minutes; the DRC deck ran
for 1,353 s of them, beside the other checks):

.. code-block:: text

   PASS  slack        60 of 60 items passed, 102 s
   PASS  power        6 of 6 items passed, 396 s
   PASS  mutants      2 of 2 items passed, 492 s
   PASS  ir           2 of 2 items passed, 507 s
   PASS  lvs          13 of 13 items passed, 583 s
   PASS  drc          3 of 3 items passed, 1353 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks on the same routed database (``make -k checks`` with
7_eco.odb, its SPEF and 7_eco.v) all passed, and ``make views`` wrote and
checked the hand-off views (every constraint file and model within its
tolerance).

3. Figures
==========

=====================================  ===========  ===========  ===========  ==========
Figure                                 Run 11       Run 16       Run 17       Limit
                                       (1.0)        (attempt 3)  (1.1)
=====================================  ===========  ===========  ===========  ==========
power, workload, typical (mW)          51.98        40.94        40.88        <= 47.0
setup, wideband, slow (ns)             +1.104       +0.860       +0.712       >= 0
setup, narrowband, slow (ns)           +2.091       +2.249       +2.133       >= 0
setup, shift, slow (ns)                +3.524       +3.524       +3.414       >= 0
hold, fast, least of all modes (ns)    +0.026       +0.031       +0.065       >= 0
static IR drop, VDD / VSS (%)          0.147 /      0.141 /      0.106 /      2
                                       0.155        0.159        0.103
standard-cell area (um2)               560,563      561,098      557,520      -
synthesized cells (sign-off's count)   30,258       30,504       30,569       about 32,000
insertion, wb / nb / shift (ns)        2.619 /      2.372 /      2.519 /      <= 2.7
                                       2.597 /      2.366 /      2.501 /
                                       2.522        2.498        2.437
skew per domain (ns)                   0.414        0.503        0.481        <= 0.6
utilization at the floorplan (%)       51.9         52.1         52.2         52
=====================================  ===========  ===========  ===========  ==========

Hold rose from +0.031 to +0.065 ns; the least hold is now the same in every
mode, at the log memory's write data in u_gss_search, where the flow's
estimate reads hold better than sign-off's extraction, as it did at u_cap0's
in release 1.0. Setup in wideband fell by 0.148 ns, on a path from the FIR's
sum into the Farrow's coefficients that the new constraints do not touch: the
placement moved. The clock figures are the project's clock script. The power
by class and unit is runs/power, release 1.1.

4. Path excerpts
================

The worst setup path in wideband and the worst hold path in shift, as ``make
path-excerpts`` prints them (the largest stage delays first):

.. code-block:: text

   == wideband, setup, slow_1p08V_125C
   paths     30 in the report, worst below
   start     u_bw_fir.sum[3]$_DFF_PP0_
   end       u_farrow.coef3[16]$_DFF_PP0_ (max, group clk_wb_core)
   clock     launch pin 2.411 ns, capture pin 10.814 ns
   data      35 stages, arrival 9.6893, required 10.4014, slack 0.7122 ns
       0.517  u_bw_fir.sum[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
       0.331  u_farrow._7358_/X (sg13g2_xor2_1)
       0.321  u_farrow._7218_/X (sg13g2_xor2_1)
       0.310  u_farrow._7673_/X (sg13g2_xor2_1)
   == shift, hold, fast_1p32V_m40C
   paths     5 in the report, worst below
   start     u_gss_search.log_data[21]$_DFFE_PN0P_
   end       u_gss_search.u_log.u_macro (min, group scan_clk)
   clock     launch pin 0.874 ns, capture pin 0.814 ns
   data      4 stages, arrival 1.2610, required 1.1956, slack 0.0654 ns
       0.218  u_gss_search.log_data[21]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       0.085  hold8609/X (sg13g2_dlygate4sd1_1)
       0.084  rebuffer2208/X (sg13g2_buf_1)
       0.000  u_gss_search.u_log.u_macro/A_DIN[21] (RM_IHPSG13_1P_256x64_c2_bm_bist)
