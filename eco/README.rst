.. ---------------------------------------------------------------------------
.. README.rst : metal-only changes on the base as patches
.. ---------------------------------------------------------------------------

=========================
txcal metal-only changes
=========================

1. Form
=======

A metal-only change keeps every cell, the pins, the outline and the layers
from Via4 up as the base has them, and joins spare cells on Metal1 to Metal4
(the block specification, sections 8.4 and 8.5). The head holds the base's
RTL, model and testbench, so that make rebuilds the base's database from the
tree as it is. The change itself is the metal-only stage, a script run on
that database, and every change to the RTL, the model and the testbench
stands in this folder as a patch.

Release 1.6 is a base revision (REVISION.BASE 2), and no change has been made
on it yet, so the folder holds no patch. Release 1.5 was the second change on
the base of REVISION.BASE 1 (METAL 2). Its patches are in its own commit and
are rebuilt from there, as the README states.

2. Making a change
==================

The patches are named NN_topic.patch and applied in name order. Each opens
with a few lines of text, which patch skips. make copies the committed tree
without build/, .git, runs/, doc/ and views/ into build/metal/src and applies
every ``eco/*.patch`` there with ``patch -p1`` from the copy's root. The copy
is then synthesized, mapped onto the base's spares and routed:

============================  ===============================================
Command                       Result
============================  ===============================================
make metal                    the patched copy, its synthesis and the change's
                              layout build/txcal/9_metal
make metal-pin-reach          every joined pin within 400 um of the pin it
                              connects
make metal-reach-fault        the mapping stopping when no spare lies within
                              5 um
make metal-hold-fault         the stage stopping when a changed endpoint stays
                              below its hold target
============================  ===============================================

With no patch in the folder, make metal stops with "no patch in eco/". A
change also needs a sign-off configuration of its own with the same limits,
a frozen section on the base's routed DEF and targets of its own, as release
1.5 had (signoff/txcal_metal.toml in its commit).

A change to the base's RTL, model or testbench at the head can move the
context of the patches, so the copy is made and tested again after every
such change.

3. Spare flip-flops
===================

From release 1.6 each spare flip-flop is a scan flip-flop in a chain, on the
free core clock (core_clk). A change that takes one cuts its data pin from
the tie net and joins it to the new logic, and moves its clock pin to a leaf
of the clock that the new register needs where that differs. Its scan input,
scan enable and output stay on the chain, so the chain stays whole. Scan
shift with the timing of the change's layout must then be run again, since a
moved clock pin can change the hold of the chain's next link.

scripts/eco_patch.py takes the base's own spare flip-flop kind. A taken spare
keeps the output net that its chain already joins, and the new loads join it.
A spare that already sits on a leaf of the new register's clock keeps that
clock pin. Run 46 mapped and routed a trial change on release 1.6's base in
a scratch copy. The change was one register on a scan spare and an OR2 and
AND2 of two groups. The metal stage routed it with no DRC violation, and scan
shift passed all eight chains of the changed netlist.
