.. ---------------------------------------------------------------------------
.. 49_release_1_6_record.rst : release run on release 1.6's sign-off record
.. ---------------------------------------------------------------------------

=====================================================
Run 49: release run on release 1.6's sign-off record
=====================================================

The release run was made in the clone of run 48 (/work/rel18, begun clean at
commit 66759a0, with an empty HOME and beside the lock), on run 48's build.
The clone was brought to commit b3f536d, which adds run 48's record and
changes only the README and the run records::

   signoff run signoff/txcal.toml --release

It took 12 minutes and ended::

   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  faults       13 of 13 items passed, 135 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txcal: 32 passed; not applicable: frozen, levels

Its figures equal run 48's: setup +0.864 ns (wideband, slow), +2.936 ns
(narrowband) and +3.389 ns (shift), hold +0.136 ns, power 41.064 mW, IR drop
0.138%, 30,510 synthesized cells and 567,292 um2 of cell area. The lock (2
items) passed. tb/pending holds two rows that no check of the run reads:
mutant 6 and the SRAM contents at a core reset.

Disk use, sampled with df every 20 s as in run 48, peaked during this run at
20.5 GB above run 48's start, against 11.4 GB in run 48 itself, and at least
107 GB stayed free. The cause was not traced.

The project's own checks were not run again for this run. They ran in run 48's
make signoff on the same build and all passed.
