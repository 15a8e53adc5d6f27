.. ---------------------------------------------------------------------------
.. 41_release_1_6.rst : release run of release 1.6
.. ---------------------------------------------------------------------------

==============================
Run 41: release of release 1.6
==============================

The release run was made in the clone of run 40 (/work/rel16, begun clean at
commit 5a448f9, with an empty HOME and beside the lock), brought to commit
150fb33, which adds run 40's record in runs/signoff.csv and changes only
documents, the README and the pictures. The build was that of run 40::

   signoff run signoff/txcal.toml --release

It ended::

   PASS  faults       13 of 13 items passed, 109 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txcal: 32 passed; not applicable: frozen, levels

Every figure of the run equals run 40's: setup +0.829 ns (wideband, slow),
hold +0.108 ns, power 41.562 mW, 30,631 synthesized cells and 565,870 um2 of
cell area. The lock and rebuilt (14 views) checks passed, and tb/pending holds
one row, mutant 6, which no check of the run reads as open.

The project's own checks were not run again for this run. They ran in run 40
on the same layout and all passed.

Superseded
==========

After this run, the continuous-integration test of a clean clone of commit
3b1cd71 failed on make equiv: the equivalence check of the placed netlist
against the RTL ended undecided after its 1800 s, on 83 points of
u_farrow.coef1, and on 18 points of u_farrow.coef3 when run again on an idle
machine. A run with 8 threads was stopped after 2,040 s, still undecided. The
Farrow stage is now built alone in synthesis, like the FIR, and the check then
proved the placed netlist in about two minutes. That changes the netlist and
the layout, so the release was signed off again in run 42, and runs 40 and 41
no longer stand for the head.
