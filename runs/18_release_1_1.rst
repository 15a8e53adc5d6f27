.. ---------------------------------------------------------------------------
.. 18_release_1_1.rst : release 1.1, release bars and a rebuild from a clone
.. ---------------------------------------------------------------------------

===================
Run 18: release 1.1
===================

Release 1.1 was judged twice after run 17.

1. Release bars
===============

``signoff run signoff/txcal.toml --release`` ran on the build of run 17 (layout
of commit f47c053), at commit b02f687, from 16:39:51 to 16:48:18 (8 minutes
27 seconds). Under the release bars the DRC deck left out the kit's extra
rules, as the command does for a release of over 10,000 cells, and the record
check compared every figure with runs/signoff.csv. It ended:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 76 s
   PASS  slack        60 of 60 items passed, 77 s
   PASS  lvs          13 of 13 items passed, 467 s
   PASS  drc          3 of 3 items passed, 501 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txcal: 30 passed; not applicable: frozen, rebuilt, levels, faults

The IR sweep of the release layout (runs/ir_margin.rst) ran beside it.

2. Rebuild from a clean clone
=============================

A fresh clone of commit e17eeec, with an empty build folder (build/ a plain
folder inside the clone) and an empty HOME, ran::

    make signoff THREADS=8

That is synthesis, every layout stage to the ECO stage's GDS, the whole
sign-off command with the kit's extra DRC rules, the project's checks on the
routed database and the hand-off views with their checks. It started at
17:36:38 and ended at 18:10:36 (34 minutes, 29 of them in the DRC deck, which
runs beside the other checks), with make's exit status 0. The verdict lines
were:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 105 s
   PASS  power        6 of 6 items passed, 426 s
   PASS  drc          3 of 3 items passed, 1747 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txcal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FIGURE utilization_1_floorplan_pct 52.17
   FIGURE clock_insertion_wideband_ns 2.519
   FIGURE clock_skew_wideband_ns 0.481
   FIGURE clock_insertion_narrowband_ns 2.501
   mux checks: wideband clean
   mux checks: narrowband clean
   mux checks: shift clean
   FIGURE scan_chains_failed 0
   FIGURE reset_unknown_or_valid_samples 0
   pass scan chains: 8 chains, 3824 registers, 323 clock gates on scan_en
   pass models: 1400 figures of 4 models within 20 ps or 2%, insertion within 12.0 ps after derate

The routed DEF had the same SHA-256 (4281b08991c7) as run 17's, and every
figure of the sign-off report equalled run 17's: 40.884 mW, setup
+0.712 ns, hold +0.065 ns, 557,520 um2 of cells, 30,569 synthesized cells.

3. Continuous integration
=========================

``.ci/run`` (``make check``) in another fresh clone of commit e17eeec, with an
empty HOME, ended ``4 passed, 0 failed`` in 7 minutes 34 seconds.

Not run for the release: a rebuild at another thread count, and any check at a
commit later than e17eeec, whose changes are to the run records only.
