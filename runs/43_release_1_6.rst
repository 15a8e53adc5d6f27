.. ---------------------------------------------------------------------------
.. 43_release_1_6.rst : release run of release 1.6
.. ---------------------------------------------------------------------------

==============================
Run 43: release of release 1.6
==============================

The release run was made in the clone of run 42 (/work/rel16b, begun clean at
commit 730421e, with an empty HOME and beside the lock), brought to commit
8a97ddb, which adds run 42's record in runs/signoff.csv and changes only the
run records. The build was that of run 42, while run 42's own checks still
ran in the same clone::

   signoff run signoff/txcal.toml --release

It ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txcal: 32 passed; not applicable: frozen, levels

Its figures equal run 42's: setup +0.615 ns (wideband, slow), hold +0.101 ns,
power 41.424 mW, 30,264 synthesized cells. The lock, rebuilt (14 views) and
faults (13 entries) checks passed, and tb/pending holds one row, mutant 6.

Superseded
==========

The timing simulation of run 42's layout failed 7 of 153 runs. Run 44 traced
them, and one group was a fault: the bridge's core half took hresetn's
asynchronous clear into the FFT unit. The RTL now takes hresetn at a core
edge there, which changes the netlist and the layout. The release was
therefore signed off again in run 45, and runs 42 and 43 no longer stand for
the head.
