.. ---------------------------------------------------------------------------
.. 28_release_1_4.rst : release run of release 1.4
.. ---------------------------------------------------------------------------

==============================
Run 28: release run of 1.4
==============================

The release bars of the sign-off command run in the working tree at commit
e917951, whose runs/signoff.csv is run 27's record. The layout is the one that
``make finish`` built in the working tree, with the change's DEF 9_metal.def
(SHA-256 prefix 7d3390400073) on the base DEF 7_eco.def (2d0784a47ef3), the
same as run 27's clean clone::

    signoff run signoff/txcal.toml --release

The lock check compares the project with the locked files beside the
checkout, and the record check compares the figures with runs/signoff.csv.
Only the design's own bench counts for coverage and mutants at a release.

The run ended SIGNOFF PASS: 31 checks passed, and rebuilt, levels and faults
had nothing to judge (no rebuilt view listed, no hardened block, no fault
listed). The lock check passed (2 of 2 items), and the record check found all
18 figures within 2% of run 27's record. Frozen passed 11 of 11 items, equiv
6 of 6 and rtl 7 of 7, and the figures equal run 27's: power 41.145 mW, setup
+0.802 ns, hold +0.126 ns, 30,779 cells from synthesis. DRC took 720 s of the
run.

Continuous integration
======================

``.ci/run`` on a clean clone of commit 9c3e3fc with an empty HOME failed one
step of seven: ``ci`` places release 1.4's RTL in full, and the spare
placement step stopped at group 17, whose flip-flop the change's RTL drops
(20 cells, where the step wanted 21). Commit fb5df0b lets the step take 20 or
21 cells; the metal-only build starts from the base's own commit and gave the
same DEFs after it (9_metal.def 7d3390400073, base 2d0784a47ef3). ``.ci/run``
on a clean clone of fb5df0b with an empty HOME then passed 7 steps of 7 in
8 min 42 s.
