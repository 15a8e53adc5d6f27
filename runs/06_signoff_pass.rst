.. ---------------------------------------------------------------------------
.. 06_signoff_pass.rst : whole sign-off run that passed
.. ---------------------------------------------------------------------------

=====================================
Run 6: sign-off passes in every mode
=====================================

The layout was rebuilt from commit 2510fd8 with ``make finish`` (8 threads),
the feed points regenerated, and the sign-off command run whole with
``--record``. It ended:

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  slack        60 of 60 items passed
   PASS  sdc          32 of 32 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 1312 s
   SIGNOFF PASS txcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures below come from that run's report, the slacks at the corner named.

=====================================  ===========  ==========
Figure                                 Value        Limit
=====================================  ===========  ==========
setup, wideband, slow (ns)             +0.752       >= 0
setup, narrowband, slow (ns)           +2.394       >= 0
setup, shift, slow (ns)                +3.524       >= 0
hold, wideband and narrowband, fast    +0.063       >= 0
hold, shift, fast (ns)                 +0.057       >= 0
clock latency, register pins (ns)      2.425        -
clock skew, register pins (ns)         0.328        -
static IR drop (%)                     0.057        2
power, workload (mW)                   52.1         -
utilization, sign-off count (%)        54.4         -
standard-cell area (um2)               561,455      -
logic cells (synthesis)                29,400       64,000
DRC, router violations                 0, 0         0
=====================================  ===========  ==========

The project's own checks, run on the same routed database with its extracted
parasitics (``make checks``), all passed:

.. code-block:: text

   FIGURE clock_insertion_wideband_ns 2.522
   FIGURE clock_skew_wideband_ns 0.423
   FIGURE mux_gating_slack_wideband_ns 0.808
   FIGURE mux_pulse_width_slack_wideband_ns 3.929
   FIGURE utilization_1_floorplan_pct 51.91
   FIGURE scan_chains_failed 0
   FIGURE reset_unknown_or_valid_samples 0

Their insertion and skew include the SRAM clock pins, which the sign-off
command's clock figures leave out, so they read higher. The static drop is low
because the 704 feed points lie on every TopMetal1 strap at the assumed 60 um
chip pitch; a sparser chip grid would raise it. Global routing left 138 tracks
of overflow on Metal2 and Metal4, which detailed routing cleared with no
violation.
