.. ---------------------------------------------------------------------------
.. rate_change.rst : rate change in the testbench, rate-mux timing checks
.. ---------------------------------------------------------------------------

===============================
Rate change and rate-mux checks
===============================

The block must change rate mid-stream without a reset, and its rate mux must
stay clean in timing in every mode. Both were first shown again at commit
63bacec on the layout of run 6, and then at commit 26d87c5 on the layout of
run 11, the signed-off layout of the new die.

At 63bacec the working tree held uncommitted changes to the AHB reset
(rtl/ahb_slave.v, rtl/txcal.v, constraints/common.sdc, signoff/txcal.toml), so
each run was repeated in a clean export of 63bacec (``git archive``), where it
printed the same lines. That layout was the main build's 6_finish of run 6,
copied into a scratch build folder (``<build>`` below), identified by these
SHA-256 prefixes.

=============  ==============
File           SHA-256
=============  ==============
6_finish.def   8af29f2f5674
6_finish.odb   886b8629eebb
6_finish.spef  0c6548faf553
=============  ==============

At 26d87c5 the working tree differed from the commit only in the pictures and
the integration notes. The bench ran in a scratch build folder, and the mux
checks are those of run 11's own ``make -k checks`` on build/txcal.

1. Rate change in the testbench
===============================

The testbench's rate run was run on the RTL, with seed 1::

    make bench BUILD=<build> THREADS=3 BENCH_ARGS='+test=rate +period_ns=8.68'

The run loads both correction sets (wideband tau -2048, narrowband tau 1024)
and changes rate from wideband to narrowband and back in a tagged stream. Its
log, ``<build>/bench/sim.log``, ends:

.. code-block:: text

   NOTE rate: wb->nb: resume 13 cycles (first sample on new edge 6, tx_valid after new edge 18) (at 3321.100 ns)
   NOTE rate: nb->wb: resume 15 cycles (first sample on new edge 8, tx_valid after new edge 22) (at 7487.500 ns)
   FIGURE resume_cycles 15
   BENCH PASS

At 26d87c5 it printed the same four lines.

The bench prints a FAIL line for every miss, and none was printed. tx_valid
fell at each change, no old-rate sample was valid after the fall, and the first
new samples followed each other with the envelope and phase of the new set.
CORR_WB and CORR_NB read back unchanged, and a change in each direction during
START_CAL ended in ABORTED and RATE_ABORT with both stored sets unchanged.
Output resumed 13 cycles of the new clock after the change to narrowband and 15
after the change back to wideband, which are the specification's figures for
tau 1024 and tau -2048, against the limit of 16.

The simulator also printed 2,468 warnings from the hold checks of the SRAM
models, each with both events in the same time step of the zero-delay RTL
simulation. The bench does not read them.

2. Rate-mux checks
==================

The project's gating and pulse-width checks behind the rate mux were run on the
routed database with its SPEF, at the slow corner, in each mode::

    make check-mux BUILD=<build> CHECK_DATABASE=<build>/6_finish.odb \
        CHECK_SPEF=<build>/6_finish.spef

Every mode ended clean. The wideband log, ``<build>/checks/mux_wideband.log``,
ends:

.. code-block:: text

   mux checks: mode wideband, 289 clock gates behind the mux, report in <build>/checks/mux_wideband.rpt
   FIGURE mux_gating_checks_wideband 587
   FIGURE mux_pulse_width_checks_wideband 7330
   FIGURE mux_gating_slack_wideband_ns 0.808
   FIGURE mux_pulse_width_slack_wideband_ns 3.929
   mux checks: wideband clean

At 26d87c5 on run 11's layout the wideband log, ``build/txcal/checks/mux_wideband.log``,
ends:

.. code-block:: text

   mux checks: mode wideband, 289 clock gates behind the mux, report in build/txcal/checks/mux_wideband.rpt
   FIGURE mux_gating_checks_wideband 587
   FIGURE mux_pulse_width_checks_wideband 7330
   FIGURE mux_gating_slack_wideband_ns 0.925
   FIGURE mux_pulse_width_slack_wideband_ns 3.931
   mux checks: wideband clean

The figures of all three modes are given below, beside those of run 6, whose
record kept the wideband mode only.

==========================================  =======  =======  ========
Figure                                      Run 6    63bacec  Run 11,
                                                              26d87c5
==========================================  =======  =======  ========
resume_cycles (limit 16)                    15       15       15
wideband gating checks                      -        587      587
wideband worst gating slack (ns)            0.808    0.808    0.925
wideband pulse-width checks                 -        7,330    7,330
wideband worst pulse-width slack (ns)       3.929    3.929    3.931
narrowband gating checks                    -        587      587
narrowband worst gating slack (ns)          -        0.810    0.927
narrowband pulse-width checks               -        7,330    7,330
narrowband worst pulse-width slack (ns)     -        3.973    3.968
shift gating checks                         -        1,156    1,156
shift worst gating slack (ns)               -        0.833    0.936
shift pulse-width checks                    -        7,326    7,326
shift worst pulse-width slack (ns)          -        19.608   19.572
==========================================  =======  =======  ========

3. Not checked
==============

The rate run ran once, with seed 1, on the RTL in the simulator. It was not run
on the routed netlist, which the sign-off command's gate-level check does. The
mux checks time the slow corner only. Gating and pulse-width slack at the fast
corner are judged by the sign-off command's slack check, which was not run for
the record at 63bacec and passed in every mode and corner in run 11.

4. Repeating the record
=======================

The two commands above repeat both results on another commit or layout, with
BUILD set to its build folder. The excerpts are the last lines of
``bench/sim.log`` (without the SRAM model warnings) and the FIGURE and result
lines of ``checks/mux_<mode>.log``.
