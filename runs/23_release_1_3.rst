.. ---------------------------------------------------------------------------
.. 23_release_1_3.rst : release run of release 1.3
.. ---------------------------------------------------------------------------

==============================
Run 23: release run of 1.3
==============================

The release bars of the sign-off command were run in the main checkout at
commit c518515, whose runs/signoff.csv is run 22's record (commit bf8edce),
on the layout of run 22 (the same routed DEF, SHA-256 prefix b5955acdddc2,
built in the main folder from commit 20e79cc)::

    signoff run signoff/txcal.toml --release -j 8 --out <folder>

It started at 02:46:53 and took 12 minutes. Commits made while it ran changed
documents only. The lock check compared the project with the locked files
(the testbench, its pending list and the limits with the power goal of 42.0
mW), and the record check compared the figures with runs/signoff.csv. Only
the design's own bench counts for coverage and mutants at a release. The
verdict lines were:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  slack        60 of 60 items passed, 155 s
   PASS  power        6 of 6 items passed, 347 s
   PASS  gatesim      22 of 22 items passed, 414 s
   PASS  ir           2 of 2 items passed, 483 s
   PASS  lvs          13 of 13 items passed, 558 s
   PASS  drc          3 of 3 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 704 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txcal: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check named the same four survivors as run 22 (6, 16 and 30 of the
draw over all modules, 111 of the control draw); the testbench's pending list
holds the first three with their reasons.

CI ran ``.ci/run`` on a clean clone of commit c518515 with an empty HOME: 7
passed, 0 failed (the sign-off command's function checks, the model's checks,
the cases, the 32 rate seeds, the second testbench, the gating-rule check, and
synthesis, placement, equivalence, early sign-off and the floorplan check) in
6 minutes 51 seconds.
