.. ---------------------------------------------------------------------------
.. 51_release_1_6_mended.rst : release run on run 50's sign-off record
.. ---------------------------------------------------------------------------

===============================================
Run 51: release run on run 50's sign-off record
===============================================

The release run was made in the clone of run 50 (/work/rel20, begun clean at
commit 1a2fd37, with an empty HOME and beside the lock), on run 50's build.
The clone was brought to commit 56cb902, which adds run 50's record and
changes only documents, run records and runs/signoff.csv::

   signoff run signoff/txcal.toml --release

It took 13 minutes and ended::

   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  faults       13 of 13 items passed, 161 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txcal: 32 passed; not applicable: frozen, levels

Its figures equal run 50's: setup +0.960 ns (wideband, slow), +2.599 ns
(narrowband) and +3.355 ns (shift), hold +0.121 ns, power 41.318 mW, IR drop
0.116%, 30,613 synthesized cells and 589,328 um2 of cell area. The lock (2
items) passed. tb/pending holds two rows that no check of the run reads:
mutant 6 and the SRAM contents at a core reset.

The project's own checks were not run again for this run. They ran in run 50's
make signoff on the same build and all passed.
