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
