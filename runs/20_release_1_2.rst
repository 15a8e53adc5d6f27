.. ---------------------------------------------------------------------------
.. 20_release_1_2.rst : release 1.2, release bars
.. ---------------------------------------------------------------------------

===================
Run 20: release 1.2
===================

``signoff run signoff/txcal.toml --release`` ran in the main build folder at
commit 5afe436, from 22:34:08 to 22:44:31 (10 minutes 23 seconds). The build
holds the layout of run 17, the same routed DEF that run 19 rebuilt (SHA-256
prefix 4281b08991c7), and the commits after bd6b560 change documents only.
Under the release bars the DRC deck left out the kit's extra rules, as the
command does for a release of over 10,000 cells, the lock check compared the
locked limits, and the record check compared every figure with
runs/signoff.csv. The run shared the machine with run 19's project checks.
It ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 26 s
   PASS  slack        60 of 60 items passed, 87 s
   PASS  gatesim      22 of 22 items passed, 292 s
   PASS  power        6 of 6 items passed, 377 s
   PASS  mutants      2 of 2 items passed, 482 s
   PASS  lvs          13 of 13 items passed, 574 s
   PASS  drc          3 of 3 items passed, 616 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txcal: 30 passed; not applicable: frozen, rebuilt, levels, faults

The continuous-integration entry point, ``.ci/run``, ran on a fresh clone of
commit f70e77a with an empty HOME and ended ``5 passed, 0 failed`` in 5 minutes
55 seconds, the 32 rate seeds among its steps (``rate-seeds: 32 passed, 0
failed``).
