.. ---------------------------------------------------------------------------
.. 12_release.rst : release 1.0, release bars and a rebuild from a clone
.. ---------------------------------------------------------------------------

===================
Run 12: release 1.0
===================

Release 1.0 was judged twice after run 11.

1. Release bars
===============

``signoff run signoff/txcal.toml --release`` ran on the build of run 11 (layout
of commit 26d87c5), at commit 457a31e, in 6 minutes 35 seconds. Under the
release bars the DRC deck left out the kit's extra rules, as the command does
for a release of over 10,000 cells, and the record check compared every
figure with runs/signoff.csv. It ended:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 54 s
   PASS  crossings    13 of 13 items passed, 61 s
   PASS  lvs          13 of 13 items passed, 382 s
   PASS  drc          3 of 3 items passed, 390 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txcal: 30 passed; not applicable: frozen, rebuilt, levels, faults

2. Rebuild from a clean clone
=============================

A fresh clone of commit 1133284, with an empty build folder (build/ a plain
folder inside the clone) and an empty HOME, ran::

    make signoff THREADS=8

That is synthesis, every layout stage to GDS, the whole sign-off command with
the kit's extra DRC rules, the project's checks on the routed database and the
hand-off views with their checks. It started at 09:10:11 and ended at 09:29:02
(18 minutes 51 seconds, 16 of them in the DRC deck), with make's exit status
0. The verdict lines were:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 967 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txcal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FIGURE utilization_1_floorplan_pct 51.92
   FIGURE die_aspect_ratio 1.500
   FIGURE clock_insertion_wideband_ns 2.619
   FIGURE clock_skew_wideband_ns 0.414
   FIGURE clock_insertion_narrowband_ns 2.597
   mux checks: wideband clean
   mux checks: narrowband clean
   mux checks: shift clean
   FIGURE scan_chains_failed 0
   FIGURE reset_unknown_or_valid_samples 0
   pass scan chains: 8 chains, 3806 registers, 289 clock gates on scan_en
   pass constraints wideband slow: setup +1.0890, hold +0.2118, every port of 200 alike
   pass models: 1400 figures of 4 models within 20 ps or 2%, insertion within 11.9 ps after derate

The routed DEF had the same SHA-256 (7d610074e5b8) as run 11's, and every
figure of the sign-off report equalled run 11's: setup +1.104 ns, hold
+0.026 ns, IR drop 0.155%, 52.0 mW, 560,563 um2 of cells, a die of
2,566,374 um2, 30,258 synthesized cells and no DRC violation. Only the
simulator's run time differed. The flow repeats exactly at a fixed thread
count.

3. Continuous integration
=========================

``.ci/run`` (``make check``) in another fresh clone of commit 1133284, with an
empty HOME, ended ``4 passed, 0 failed`` in 4 minutes 57 seconds.

Not run for the release: a rebuild at another thread count, and any check at a
commit later than 1133284, whose changes are to the documents and run records
only.
