.. ---------------------------------------------------------------------------
.. mux_corners.rst : rate-mux checks at the three corners
.. ---------------------------------------------------------------------------

=================================
Rate-mux checks at three corners
=================================

The rate mux hands the core clock between clk_wb and clk_nb through two
latch-based gates (``u_clock_mux.u_wb_gate``, ``u_clock_mux.u_nb_gate``), an
OR merge and the core test mux, whose output is ``core_clk``. Its own control
flops run on the falling edge of each sample clock, behind the wb and nb test
muxes, and the fabric clock hclk enters through a test mux of its own. The
project's mux checks time the gate enables and the pulse width at these clock
roots. They were first written for the slow corner alone and now run at the
slow, typical and fast corners in every mode, each corner in a router session
of its own, because with several corners loaded the generated clocks'
latencies mix.

1. Checks
=========

Each session prints one ``CHECK`` line for every check below, with the corner,
mode, check name, pin and slack in ns, and ends in MET, MISS or MISSING. A check
that the mode should have and the timer does not give is MISSING, and any MISS
or MISSING fails the session.

========================  ====================================================  ==========
Check                     Where and what                                        Modes
========================  ====================================================  ==========
gating_setup.wb_gate      setup of wb_enable into ``u_wb_gate/GATE``            wideband
gating_hold.wb_gate       hold of wb_enable into ``u_wb_gate/GATE``             wideband
gating_setup.nb_gate      setup of nb_enable into ``u_nb_gate/GATE``            narrowband
gating_hold.nb_gate       hold of nb_enable into ``u_nb_gate/GATE``             narrowband
gating_setup.behind_mux   worst setup at the enable and scan-enable pins of     all
                          every clock gate behind the mux (321 in release
                          1.1, 323 in release 1.3)
gating_hold.behind_mux    the same for hold                                     all
gating_setup.live_gate    worst setup at the enable and scan-enable pins of     all
                          ``u_live_gate.u_icg``, from release 1.3
gating_hold.live_gate     the same for hold                                     all
gating_setup.cal_gate     the same as live_gate at ``u_cal_gate.u_icg``         all
gating_hold.cal_gate      the same for hold                                     all
pulse_high.<root>         high pulse at the root pin against the widest high    all
                          pulse that a clock pin below it requires
pulse_low.<root>          the same for the low pulse                            all
pulse_sinks.<root>        worst pulse-width check of the clock pins below the   all
                          root
pulse.wb_gate             worst pulse-width check at ``u_wb_gate/CLK``          wideband,
                                                                                narrowband
pulse.nb_gate             worst pulse-width check at ``u_nb_gate/CLK``          wideband,
                                                                                narrowband
========================  ====================================================  ==========

A check at another input of a mux cell would be printed under that cell's name
(gating_setup.merge, for example). None was found in these modes. The roots
are listed in the following table.

==========  =========================================  ======================
Root        Pin                                        Clock pins below it
==========  =========================================  ======================
core_clk    ``u_clock_mux.u_core_test_mux.u_mux/X``    every core register,
                                                       gate and SRAM
wb_clk      ``u_clock_mux.u_wb_test_mux.u_mux/X``      the wb control flops
nb_clk      ``u_clock_mux.u_nb_test_mux.u_mux/X``      the nb control flops
live_clk    ``u_live_gate.u_icg/GCLK``                 the FIR, Farrow and
                                                       phase delay (release
                                                       1.3)
cal_clk     ``u_cal_gate.u_icg/GCLK``                  the capture, FFT,
                                                       accumulator and chirp
                                                       units and their SRAMs
                                                       (release 1.3)
hclk_root   ``u_hclk_test_mux.u_mux/X``                the fabric registers
==========  =========================================  ======================

The pulse at a root runs from the late arrival of its opening edge to the early
arrival of its closing edge, with the derates of the constraints and without the
reconvergence credit that the sink checks get, so it is the more pessimistic of
the two. The requirement at a root is the largest Liberty width of the clock
pins below it, with high and low exchanged behind an inverter. The kit's mux2
cell has no pulse-width figure of its own.

The earlier figures stay as they were: ``mux_gating_checks``,
``mux_pulse_width_checks``, ``mux_gating_slack`` and ``mux_pulse_width_slack``
over every gating pin and clock pin behind the mux cells. The slow corner keeps
their names and the verdict line ``mux checks: <mode> clean``, and the typical
and fast corners add the corner to the names (``mux_gating_slack_wideband_fast_1p32V_m40C_ns``)
and to the verdict (``mux checks: wideband clean at fast_1p32V_m40C``).

2. Run
======

The layout is that of release 1.1 (runs 17 and 18), a copy of the signed-off
build folder (``<build>``). Its files are identified by these SHA-256 prefixes.

=============  ==============
File           SHA-256
=============  ==============
7_eco.def      4281b08991c7
7_eco.odb      cd269cc30fa2
7_eco.spef     7f37397a984c
=============  ==============

The check ran at commit fe1b6ac, with a clean working tree, as::

    make check-mux BUILD=<build> CHECK_DATABASE=<build>/7_eco.odb \
        CHECK_SPEF=<build>/7_eco.spef

Each corner reads the libraries below. The kit characterizes its fast SRAM
views at -55 C, so they go with the -40 C cells, as in the flow and the
hand-off views.

=================  ==================================  ===============================
Corner             Cell library                        SRAM libraries
=================  ==================================  ===============================
slow_1p08V_125C    sg13g2_stdcell_slow_1p08V_125C      <macro>_slow_1p08V_125C
typ_1p20V_25C      sg13g2_stdcell_typ_1p20V_25C        <macro>_typ_1p20V_25C
fast_1p32V_m40C    sg13g2_stdcell_fast_1p32V_m40C      <macro>_fast_1p32V_m55C
=================  ==================================  ===============================

The nine sessions, with 2 threads each, took 17.7 s together. Run alone, each
took 1.5 to 2.3 s and at most 575 MB of memory (shift about 310 MB). The
target ended:

.. code-block:: text

   mux checks: shift clean at fast_1p32V_m40C
   mux: clean in 3 modes at 3 corners

Every one of the 150 CHECK lines ended in MET. The wideband log of the slow
corner, ``<build>/checks/mux_wideband.log``, ends:

.. code-block:: text

   CHECK slow_1p08V_125C wideband gating_setup.wb_gate     u_clock_mux.u_wb_gate/GATE                           2.874 MET
   CHECK slow_1p08V_125C wideband gating_hold.wb_gate      u_clock_mux.u_wb_gate/GATE                           5.284 MET
   CHECK slow_1p08V_125C wideband gating_setup.behind_mux  u_capture.clockgate$_28/GATE                         0.955 MET
   ...
   CHECK slow_1p08V_125C wideband pulse.nb_gate            u_clock_mux.u_nb_gate/CLK                            6.144 MET
   FIGURE mux_gating_checks_wideband 651
   FIGURE mux_pulse_width_checks_wideband 7430
   FIGURE mux_gating_slack_wideband_ns 0.955
   FIGURE mux_pulse_width_slack_wideband_ns 3.912
   mux checks: wideband clean

3. Results
==========

The slacks of this run are listed below by mode, in ns. The tables were
formatted from the CHECK lines of its nine logs. Where a check names a
worst pin, that pin is the same at all three corners, but for
pulse_sinks.hclk_root in shift, which is ``u_cdc_bridge.u_send_gate.u_icg/CLK``
at the slow and typical corners and ``u_cdc_bridge.ack_seen$_DFF_PN0_/CLK`` at
the fast one.

The wideband mode gave the slacks below.

=======================  ====================================================  ======  ======  ======
Check                    Pin                                                   slow    typ     fast
=======================  ====================================================  ======  ======  ======
gating_setup.wb_gate     ``u_clock_mux.u_wb_gate/GATE``                        2.874   3.324   3.577
gating_hold.wb_gate      ``u_clock_mux.u_wb_gate/GATE``                        5.284   4.912   4.701
gating_setup.behind_mux  ``u_capture.clockgate$_28/GATE``                      0.955   2.001   2.614
gating_hold.behind_mux   ``u_spectrum_acc.clockgate$_20/GATE``                 1.022   0.624   0.390
pulse_high.core_clk      ``u_clock_mux.u_core_test_mux.u_mux/X``               3.920   4.071   4.160
pulse_low.core_clk       ``u_clock_mux.u_core_test_mux.u_mux/X``               3.838   4.007   4.127
pulse_sinks.core_clk     ``u_gss_search.log_data[10]$_DFFE_PN0P_/CLK``         3.912   4.050   4.158
pulse_high.wb_clk        ``u_clock_mux.u_wb_test_mux.u_mux/X``                 4.164   4.236   4.276
pulse_low.wb_clk         ``u_clock_mux.u_wb_test_mux.u_mux/X``                 3.999   4.125   4.205
pulse_sinks.wb_clk       ``u_clock_mux.u_wb_rate_sync.sync_q1$_DFF_PP0_/CLK``  4.029   4.145   4.219
pulse_high.nb_clk        ``u_clock_mux.u_nb_test_mux.u_mux/X``                 6.317   6.395   6.441
pulse_low.nb_clk         ``u_clock_mux.u_nb_test_mux.u_mux/X``                 6.222   6.334   6.400
pulse_sinks.nb_clk       ``u_clock_mux.nb_enable$_DFFE_PP0P_/CLK``             6.256   6.359   6.416
pulse_high.hclk_root     ``u_hclk_test_mux.u_mux/X``                           9.597   9.752   9.845
pulse_low.hclk_root      ``u_hclk_test_mux.u_mux/X``                           9.650   9.778   9.860
pulse_sinks.hclk_root    ``u_cdc_bridge.u_send_gate.u_icg/CLK``                9.636   9.781   9.862
pulse.wb_gate            ``u_clock_mux.u_wb_gate/CLK``                         3.968   4.109   4.197
pulse.nb_gate            ``u_clock_mux.u_nb_gate/CLK``                         6.144   6.284   6.370
=======================  ====================================================  ======  ======  ======

The narrowband mode gave the slacks below. The wb_clk, nb_clk and hclk_root
checks and the two gate clock pins equal those of wideband, because both
sample clocks and hclk run in either mode and only the core clock changes.

=======================  ====================================================  ======  ======  ======
Check                    Pin                                                   slow    typ     fast
=======================  ====================================================  ======  ======  ======
gating_setup.nb_gate     ``u_clock_mux.u_nb_gate/GATE``                        5.056   5.450   5.676
gating_hold.nb_gate      ``u_clock_mux.u_nb_gate/GATE``                        7.341   7.018   6.824
gating_setup.behind_mux  ``u_capture.clockgate$_28/GATE``                      2.767   3.812   4.425
gating_hold.behind_mux   ``u_spectrum_acc.clockgate$_20/GATE``                 1.022   0.624   0.390
pulse_high.core_clk      ``u_clock_mux.u_core_test_mux.u_mux/X``               6.091   6.241   6.330
pulse_low.core_clk       ``u_clock_mux.u_core_test_mux.u_mux/X``               6.010   6.180   6.299
pulse_sinks.core_clk     ``u_gss_search.log_data[10]$_DFFE_PN0P_/CLK``         6.083   6.221   6.329
pulse_high.wb_clk        ``u_clock_mux.u_wb_test_mux.u_mux/X``                 4.164   4.236   4.276
pulse_low.wb_clk         ``u_clock_mux.u_wb_test_mux.u_mux/X``                 3.999   4.125   4.205
pulse_sinks.wb_clk       ``u_clock_mux.u_wb_rate_sync.sync_q1$_DFF_PP0_/CLK``  4.029   4.145   4.219
pulse_high.nb_clk        ``u_clock_mux.u_nb_test_mux.u_mux/X``                 6.317   6.395   6.441
pulse_low.nb_clk         ``u_clock_mux.u_nb_test_mux.u_mux/X``                 6.222   6.334   6.400
pulse_sinks.nb_clk       ``u_clock_mux.nb_enable$_DFFE_PP0P_/CLK``             6.256   6.359   6.416
pulse_high.hclk_root     ``u_hclk_test_mux.u_mux/X``                           9.597   9.752   9.845
pulse_low.hclk_root      ``u_hclk_test_mux.u_mux/X``                           9.650   9.778   9.860
pulse_sinks.hclk_root    ``u_cdc_bridge.u_send_gate.u_icg/CLK``                9.636   9.781   9.862
pulse.wb_gate            ``u_clock_mux.u_wb_gate/CLK``                         3.968   4.109   4.197
pulse.nb_gate            ``u_clock_mux.u_nb_gate/CLK``                         6.144   6.284   6.370
=======================  ====================================================  ======  ======  ======

The shift mode gave the slacks below. Both rate gates are held shut and the
sample clocks stand still, so the mode has no rate gate checks, and every root
carries scan_clk.

=======================  ====================================================  ======  ======  ======
Check                    Pin                                                   slow    typ     fast
=======================  ====================================================  ======  ======  ======
gating_setup.behind_mux  ``u_capture.u_cap1.u_cg.u_icg/SCE``                   19.667  23.112  25.089
gating_hold.behind_mux   ``u_spectrum_acc.clockgate$_20/GATE``                 1.022   0.624   0.390
pulse_high.core_clk      ``u_clock_mux.u_core_test_mux.u_mux/X``               19.577  19.734  19.820
pulse_low.core_clk       ``u_clock_mux.u_core_test_mux.u_mux/X``               19.533  19.685  19.801
pulse_sinks.core_clk     ``u_gss_search.log_data[10]$_DFFE_PN0P_/CLK``         19.592  19.719  19.825
pulse_high.wb_clk        ``u_clock_mux.u_wb_test_mux.u_mux/X``                 19.714  19.849  19.888
pulse_low.wb_clk         ``u_clock_mux.u_wb_test_mux.u_mux/X``                 19.417  19.611  19.764
pulse_sinks.wb_clk       ``u_clock_mux.u_wb_rate_sync.sync_q1$_DFF_PP0_/CLK``  19.620  19.739  19.851
pulse_high.nb_clk        ``u_clock_mux.u_nb_test_mux.u_mux/X``                 19.711  19.845  19.889
pulse_low.nb_clk         ``u_clock_mux.u_nb_test_mux.u_mux/X``                 19.479  19.656  19.793
pulse_sinks.nb_clk       ``u_clock_mux.nb_enable$_DFFE_PP0P_/CLK``             19.674  19.783  19.878
pulse_high.hclk_root     ``u_hclk_test_mux.u_mux/X``                           19.570  19.747  19.831
pulse_low.hclk_root      ``u_hclk_test_mux.u_mux/X``                           19.542  19.698  19.817
pulse_sinks.hclk_root    see above                                             19.675  19.781  19.875
=======================  ====================================================  ======  ======  ======

The least margin is the hold of the enable of ``u_spectrum_acc.clockgate$_20``
at the fast corner, 0.390 ns, the same in every mode. The core_clk pulse of
wideband at the slow corner is 4.208 ns low for 0.370 ns required (3.838 ns).
The figures of the slow corner equal those that the slow-only check gave on
the same layout in run 17's ``make -k checks``. These are 651 gating checks in
each functional mode and 1,284 in shift, 7,430 and 7,426 clock pins, worst
gating slacks of 0.955, 1.022 and 1.022 ns and worst pulse-width slacks of
3.912, 3.968 and 19.592 ns (wideband, narrowband, shift).

The sign-off command's slack check of run 18, on the same DEF with its own
extraction, agrees within 25 ps on the figures that both give. It gives the
wideband pulse width as 3.905, 4.043 and 4.155 ns at the three corners
(3.912, 4.050 and 4.158 ns here), the wb gate enable at the slow corner as
2.882 ns setup and 5.276 ns hold (2.874 and 5.284 ns here), and the hold of
``u_spectrum_acc.clockgate$_20/GATE`` at the fast corner as 0.367 ns (0.390 ns
here).

4. Failing on bad input
=======================

The target was run three more times, each with one input spoiled in a scratch
folder and its logs in a scratch ``CHECKS_DIR``. Each ended with make's exit
code 2 and named the failing sessions.

- A pulse-width requirement above the real pulse: a copy of the constraints
  whose wideband.sdc ends in ``set_min_pulse_width -low 4.5 [get_clocks
  clk_wb_core]``, given as ``CONSTRAINTS=<copy>``. The wideband sessions failed
  with, at the slow corner:

  .. code-block:: text

     CHECK slow_1p08V_125C wideband pulse_low.core_clk       u_clock_mux.u_core_test_mux.u_mux/X                 -0.292 MISS
     CHECK slow_1p08V_125C wideband pulse_sinks.core_clk     u_bw_fir.sum[3]$_DFF_PP0_/CLK                       -0.271 MISS
     ...
     mux checks: MISS pulse width low at u_farrow.coef3[3]$_DFF_PP0_/CLK, 4.229 ns for 4.500 ns
     ...
     mux checks: MISS pulse width at 3688 more clock pins
     ...
     mux checks: wideband failed
     mux: failed in wideband/slow_1p08V_125C wideband/typ_1p20V_25C wideband/fast_1p32V_m40C

- A missing check: a copy of the constraints whose wideband.sdc also holds
  ``u_clock_mux.u_wb_gate/GATE`` at 0, so that both rate gates are shut. The
  gate enable, the gates behind the mux and the core_clk pulse lost their
  timing, and each wideband session failed with seven lines such as:

  .. code-block:: text

     CHECK slow_1p08V_125C wideband gating_setup.wb_gate     -                                                        - MISSING
     ...
     mux checks: MISS no check gating_setup.wb_gate
     ...
     mux checks: MISS no clock-gating check found
     mux checks: wideband failed

- A missing corner library: ``FLOW_HOME`` set to a copy of the platform whose
  lib folder lacks sg13g2_stdcell_fast_1p32V_m40C.lib. The three fast
  sessions stopped before reading the layout:

  .. code-block:: text

     mux checks: no library <copy>/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
     mux: failed in wideband/fast_1p32V_m40C narrowband/fast_1p32V_m40C shift/fast_1p32V_m40C

A pulse-width report line that shows MET or VIOLATED but cannot be read also
fails the session. That path was not driven by a bad input.

5. Not covered
==============

- The test muxes' select, scan_mode, is held by case analysis in all three
  modes, so it has no gating check. A change of scan_mode while the clocks run
  is not timed.
- Each rate gate's enable is timed in its own mode only, since the other mode
  holds it shut. The handover between the gates is shown in the testbench's
  rate run (the run record "Rate change and rate-mux checks"), not here.
- The OR merge has no gating check, because at most one of its inputs carries
  a clock in any mode.
- All corners read the same SPEF, the flow's extraction of 7_eco, which has one
  RC corner. Sign-off extracts afresh.
- The pulse at a root is a bound drawn from arrival times, not a Liberty check
  of the mux cell, and it takes no reconvergence credit.
- Only the layout of release 1.1 was checked.
- The sign-off command's slack check covers setup, hold and pulse width at
  every pin, gating enables among them, at the slow, typical and fast corners
  in run 18. This check adds the named mux pins and roots, and the pulse at the
  root pins, which no sign-off figure names.

6. Root gates of release 1.3
============================

Release 1.3 stops the live and calibration parts at the core clock root with
``u_live_gate`` and ``u_cal_gate`` (block specification, section 8.3). The
checks now time the enable and scan-enable pins of each gate by name, beside
the worst of all gates behind the mux, and take the gates' outputs as the
roots live_clk and cal_clk. The script finds both gates by the same walk from
the mux cells as every other gate, so a gate missing from the netlist leaves
its checks MISSING. Each corner gives 28 CHECK lines in wideband
and narrowband and 24 in shift, 240 in all.

6.1 Run
-------

The layout is a working layout of the release 1.3 netlist, a copy of the main
build folder. Its clock insertion is 2.742 ns, over the 2.7 ns limit, and the
final layout will differ in its clock tree only, so the figures below belong to
this working layout and the check is run again on the final one. Its files are
identified by these SHA-256 prefixes.

=============  ==============
File           SHA-256
=============  ==============
7_eco.def      4c3e4031c942
7_eco.odb      76be79714545
7_eco.spef     7f5cce94cac2
=============  ==============

The check ran at commit bb238b0 in a clean tree, as::

    make check-mux CHECK_DATABASE=<build>/7_eco.odb CHECK_SPEF=<build>/7_eco.spef

The nine sessions took 23.5 s together and ended ``mux: clean in 3 modes at 3
corners``. All 240 CHECK lines ended in MET. Each session counts 323 clock gates
behind the mux, 655 gating checks in each functional mode and 1,292 in shift,
and 7,464 clock pins (7,460 in shift).

6.2 Results
-----------

The new checks gave the slacks below, in ns. The enable of both gates is timed
at its GATE pin in the functional modes. In shift the setup check falls on the
SCE pin, which scan_en drives, and hold stays at GATE.

===========================  =============================  ======  ======  ======
Check                        Pin                            slow    typ     fast
===========================  =============================  ======  ======  ======
gating_setup.live_gate, wb   ``u_live_gate.u_icg/GATE``     2.391   4.611   5.902
gating_setup.live_gate, nb   ``u_live_gate.u_icg/GATE``     6.601   8.821   10.112
gating_setup.live_gate, sh   ``u_live_gate.u_icg/SCE``      24.454  26.064  27.002
gating_hold.live_gate, all   ``u_live_gate.u_icg/GATE``     2.710   1.674   1.097
gating_setup.cal_gate, wb    ``u_cal_gate.u_icg/GATE``      2.382   4.651   5.939
gating_setup.cal_gate, nb    ``u_cal_gate.u_icg/GATE``      6.592   8.861   10.149
gating_setup.cal_gate, sh    ``u_cal_gate.u_icg/SCE``       24.248  25.935  26.914
gating_hold.cal_gate, all    ``u_cal_gate.u_icg/GATE``      3.127   1.943   1.258
===========================  =============================  ======  ======  ======

The pulse checks at the new roots gave the slacks below. The sink check of
live_clk falls on one of the phase delay's leaf gates (``clockgate$_13``,
``$_17`` or ``$_25``, by corner and mode), and that of cal_clk on
``u_fft_ctrl.clockgate$_21/CLK`` everywhere, which is also the worst sink of
core_clk.

=======================  ========================  ========================  ========================
Check                    Wideband                  Narrowband                Shift
                         slow / typ / fast         slow / typ / fast         slow / typ / fast
=======================  ========================  ========================  ========================
pulse_high.live_clk      3.915 / 4.077 / 4.167     6.087 / 6.247 / 6.336     19.575 / 19.739 / 19.827
pulse_low.live_clk       3.903 / 4.059 / 4.167     6.077 / 6.233 / 6.340     19.596 / 19.738 / 19.840
pulse_sinks.live_clk     3.981 / 4.125 / 4.199     6.150 / 6.293 / 6.367     19.625 / 19.777 / 19.853
pulse_high.cal_clk       3.864 / 4.037 / 4.136     6.036 / 6.207 / 6.305     19.524 / 19.699 / 19.796
pulse_low.cal_clk        3.880 / 4.045 / 4.157     6.053 / 6.218 / 6.330     19.573 / 19.724 / 19.830
pulse_sinks.cal_clk      3.927 / 4.081 / 4.167     6.096 / 6.249 / 6.336     19.570 / 19.733 / 19.821
=======================  ========================  ========================  ========================

The least margin of the new checks is the hold of ``u_live_gate``'s enable at
the fast corner, 1.097 ns. The least of all checks is still the hold of a gate
enable in ``u_spectrum_acc`` at the fast corner, now ``clockgate$_19``, 0.334
ns. The low pulse of core_clk in wideband at the slow corner has 3.898 ns of
slack (3.838 ns in release 1.1).

6.3 Failing on bad input
------------------------

Each new check was run once on a copy of the constraints with one line added
to wideband.sdc, at the slow corner in wideband (``CHECK_MODES=wideband
MUX_CORNERS=slow_1p08V_125C``, a ``CHECKS_DIR`` and ``CONSTRAINTS`` of its
own). Each ended with make's exit code 2 and the lines below.

=====================================================  ==========================================
Line added                                             Result
=====================================================  ==========================================
``set_clock_uncertainty -setup 9.0`` on the CLK pins   gating_setup.live_gate -6.348 MISS,
of both gates                                          gating_setup.cal_gate -6.357 MISS
``set_clock_uncertainty -hold 3.5`` on the same pins   gating_hold.live_gate -0.740 MISS,
                                                       gating_hold.cal_gate -0.323 MISS
``set_min_pulse_width -high 4.5`` on the CLK pins of   pulse_high.live_clk -0.194 MISS,
``u_farrow``, ``-low 4.5`` on those of ``u_capture``   pulse_sinks.live_clk -0.161 MISS,
                                                       pulse_low.cal_clk -0.324 MISS,
                                                       pulse_sinks.cal_clk -0.214 MISS
=====================================================  ==========================================

The uncertainty at a gate's clock pin also reaches the gates behind it, so the
SRAM gates of ``u_fft_ctrl`` and ``u_spectrum_acc`` failed with them. A netlist
without the gates was not given to this check. It would leave the four gating
checks MISSING and the two roots without a pin, which the script fails as for
the roots of release 1.1.

6.4 Not covered
---------------

- The gates' checks are those of the timer. The pulses that the gates pass at
  run time, and the lack of glitches at their outputs, are shown by the timing
  simulation (the run record "Timing simulation of the routed block", section
  12).
- The parasitics are the flow's extraction of this layout, as in section 2.
- The final layout of release 1.3 was not checked.
