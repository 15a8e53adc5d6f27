.. ---------------------------------------------------------------------------
.. 11_signoff_pass.rst : sign-off of the 1.5:1 layout, with its limiting paths
.. ---------------------------------------------------------------------------

======================================
Run 11: sign-off passes on the new die
======================================

The layout was built with ``make finish`` (8 threads) from commit 26d87c5, the
feed points were regenerated (unchanged), and the sign-off command was run
whole with ``--record``, followed by the project's checks on the same routed
database (``make -k checks`` with the routed netlist and its SPEF). The global
route ended with no overflow (the tightest area at (878, 403) um, 91%), and
detailed routing with no violation. The run ended:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 60 s
   PASS  crossings    13 of 13 items passed, 65 s
   PASS  ir           2 of 2 items passed, 340 s
   PASS  lvs          13 of 13 items passed, 400 s
   PASS  drc          3 of 3 items passed, 981 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

1. Figures
==========

The table gives the figures of the sign-off report and of the project's
checks against those of run 6, the last passing layout on the old die.

=====================================  ===========  ===========  ==========
Figure                                 Run 6        Run 11       Limit
=====================================  ===========  ===========  ==========
setup, wideband, slow (ns)             +0.752       +1.104       >= 0
setup, narrowband, slow (ns)           +2.394       +2.091       >= 0
setup, shift, slow (ns)                +3.524       +3.524       >= 0
hold, every mode, fast (ns)            +0.057       +0.026       >= 0
static IR drop (%)                     0.057        0.155        2
power, workload (mW)                   52.1         52.0         -
standard-cell area (um2)               561,455      560,563      -
die (um)                               1,947.84 x   1,962.24 x   1.5:1,
                                       1,307.88     1,307.88     2,567,000 um2
global-route overflow (tracks)         138          0            0
insertion, clk_wb or clk_nb (ns)       2.522        2.619        <= 2.7
skew per domain (ns)                   0.423        0.414        <= 0.6
utilization at the floorplan (%)       51.9         51.9         52
scan chains shifting, routed netlist   8 of 8       8 of 8       8
=====================================  ===========  ===========  ==========

The insertion is the clock script's latest sink in wideband, at the core
(2.619 ns; 2.597 ns in narrowband, 2.522 ns for scan_clk in shift). The mux's
own flops now sit at 0.570 ns (clk_wb side) and 0.687 ns (clk_nb side). The
rate-mux gating and pulse-width checks were clean in all three modes, and the
four-state reset check found no unknown control output after each reset on the
RTL and on the routed netlist.

The static drop rose from 0.057% to 0.155% because the rail-to-strap via stacks
have two cut columns instead of the strap's full width (run 8). It stays under
a tenth of the limit.

2. Limiting paths
=================

The excerpts below are the worst setup path at the slow corner and the worst
hold path at the fast corner of each mode, from the sign-off command's timing
reports, as ``make path-excerpts`` prints them. Each gives the clock arrival at
both ends and the largest stage delays.

.. code-block:: text

   == wideband, setup, slow_1p08V_125C
   start     u_spectrum_acc.acc_q[0]$_DFFE_PN0P_
   end       u_spectrum_acc.inband[40]$_DFFE_PN0P_ (max, group clk_wb_core)
   clock     launch pin 2.620 ns, capture pin 11.046 ns
   data      40 stages, arrival 9.5084, required 10.6124, slack 1.1040 ns
       0.459  u_spectrum_acc.acc_q[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
       0.277  u_spectrum_acc._2708_/X (sg13g2_and3_1)
       0.254  u_spectrum_acc._2647_/X (sg13g2_a21o_2)
       0.252  u_spectrum_acc._2659_/X (sg13g2_a21o_1)

The wideband mode is limited by the in-band sum of the accumulator, a 41-bit
carry chain of 40 stages with no single slow stage. A faster adder structure
in synthesis would be tried next.

.. code-block:: text

   == narrowband, setup, slow_1p08V_125C
   start     scan_in[0]
   end       u_clock_mux.u_nb_rate_sync.sync_q1$_DFF_PP0_ (max, group clk_nb)
   clock     launch pin 0.579 ns, capture pin 7.133 ns
   data      3 stages, arrival 4.3180, required 6.4095, slack 2.0915 ns
       0.661  input5641/X (sg13g2_dlygate4sd3_1)
       0.142  hold9674/X (sg13g2_buf_1)
       0.001  u_clock_mux.u_nb_rate_sync.sync_q1$_DFF_PP0_/SCD (sg13g2_sdfrbpq_2)

The narrowband mode is limited by the scan input of chain 0, which enters the
first clk_nb flop of the rate mux on the falling edge, half a period after the
port's budget, through a delay cell put in for hold in shift. Its core paths
have more slack. Starting chain 0 at a rising-edge register would be tried next.

.. code-block:: text

   == shift, setup, slow_1p08V_125C
   start     rate_nb
   end       u_clock_mux.u_nb_rate_sync.sync_q1$_DFF_PP0_ (max, group path)
   clock     launch at the port's clock edge, capture at the port or constraint
   data      3 stages, arrival 0.1363, required 3.6605, slack 3.5242 ns
       0.118  input5639/X (sg13g2_buf_8)
       0.017  rate_nb (in)
       0.002  u_clock_mux.u_nb_rate_sync.sync_q1$_DFF_PP0_/D (sg13g2_sdfrbpq_2)

The shift mode's least setup slack is the 4.0 ns bound on rate_nb into its
synchronizers, which is a bound, not a limit of the shift clock. Nothing needs
to be tried here.

.. code-block:: text

   == wideband, hold, fast_1p32V_m40C
   start     u_capture.req_data[10]$_DFFE_PN0P_
   end       u_capture.u_cap0.u_macro (min, group clk_wb_core)
   clock     launch pin 0.975 ns, capture pin 0.972 ns
   data      5 stages, arrival 1.3602, required 1.3344, slack 0.0258 ns
       0.133  u_capture.req_data[10]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       0.113  rebuffer1703/Y (sg13g2_inv_1)
       0.078  rebuffer1702/X (sg13g2_buf_1)
       0.060  rebuffer1704/Y (sg13g2_inv_2)

The same path is the worst hold path in narrowband and shift (+0.0258 ns), with
the clock arrivals of those modes. Hold in every mode is limited by the write
data of u_cap0, whose hold time the flow's estimate reads about 0.1 ns lower
than the sign-off extraction does. A hold repair on the extracted parasitics
after routing, in the ECO stage, would be tried next.

3. Not checked here
===================

The hand-off views were built and checked by ``make views`` on this layout,
outside the sign-off run. The release bars and a rebuild from a clean clone
are runs of their own.
