.. ---------------------------------------------------------------------------
.. 07_release.rst : make signoff from a clean checkout
.. ---------------------------------------------------------------------------

===============================
Run 7: release run from a clone
===============================

A fresh clone of commit 3af29db, with an empty build folder and an empty HOME,
ran ``make signoff`` (8 threads): synthesis, every layout stage to GDS, the
sign-off command and the project's own checks. It ended:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS txcal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FIGURE clock_insertion_wideband_ns 2.522
   FIGURE clock_skew_wideband_ns 0.423
   FIGURE scan_chains_failed 0
   FIGURE reset_unknown_or_valid_samples 0

Every figure equalled run 6's (setup +0.752, +2.394 and +3.524 ns in
wideband, narrowband and shift at the slow corner, hold +0.057 ns, IR drop
0.057%, 561,455 um2 of cells), so the flow repeats exactly at a fixed thread
count, and the record check now compares against runs/signoff.csv. The whole
run took about 45 minutes, 20 of them in the DRC deck.
