.. ---------------------------------------------------------------------------
.. 47_release_1_6.rst : release run of release 1.6
.. ---------------------------------------------------------------------------

=================================
Run 47: release run of release 1.6
=================================

The release run was made in the clone of run 45 (/work/rel17, begun clean at
commit 090a96b, with an empty HOME and beside the lock). The clone was brought
to commit 74b9c49, which adds run 45's record in runs/signoff.csv and changes
only documents, the README, the run records and the pictures. The build was
that of run 45::

   signoff run signoff/txcal.toml --release

It ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txcal: 32 passed; not applicable: frozen, levels

Its figures equal run 45's: setup +0.864 ns (wideband, slow), hold +0.136 ns,
power 41.064 mW, 30,510 synthesized cells. The lock (2 items), rebuilt (14
views) and faults (13 entries) checks passed. tb/pending holds two rows that
no check of the run reads: mutant 6 and the SRAM contents at a core reset.

The project's own checks were not run again for this run. They ran in run 45
on the same layout and all passed.
