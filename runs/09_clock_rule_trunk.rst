.. ---------------------------------------------------------------------------
.. 09_clock_rule_trunk.rst : clock routing rule and a second placed trunk
.. ---------------------------------------------------------------------------

=====================================================
Run 9: clock routing rule and placed trunk (rejected)
=====================================================

The tree of runs 4 to 7 was the tree builder's own, with a cluster size, a
skew target and a buffer list, and 2.522 ns of insertion against the 2.7 ns
limit. This run gave the clock nets above the leaves a routing rule and
layers, and made a second attempt at a placed trunk. Both variants started from
the same placement (run 8's floorplan, frozen netlist of commit 980c148) and
used the flow of commit 7eb7ce9 with 4 threads or 8.

1. Routing rule above the leaves
================================

Of the core tree's levels, the nets that drive only other tree cells are the
long ones, and many of them cross the SRAMs, whose obstructions cover Metal1
to Metal4. The clock script now gives those 116 nets a rule of twice the width
and twice the spacing on Metal5 and TopMetal1 and keeps them to those two
layers. The tree builder's own rule (double spacing on half its levels) is off.
With the wider rule on every layer, the global route overflowed by 6 tracks at
the bank pin edges (1 track in the clean repeat of run 8's table), because the
drops from Metal5 to the buffer pins took twice the room on Metal2 to Metal4.
On the two upper layers alone it ended at 0.

2. Placed trunk
===============

Run 2's trunk went up the west channel with taps 2 to 5 stages from the root
and missed the insertion limit. This attempt put every tap at the same depth.
clock_trunk.tcl (in commit 7eb7ce9) finds the core clock at the rate mux output
and sorts its sinks into groups from the SRAM rows: the FFT street, the
live-path band and the north row, with the SRAM clock pins as groups of their
own where they hang on the core net. Each group has one buffer at the centre
of its taps, and each tap drives one slice of its group by x, at most 400
sinks, from the slice's centre. The root sits beside the mux, so every tap is
three sg13g2_buf_16 behind it. The tree builder then built trees below the taps
and on every clock gate output, and the trunk nets took the rule of section 1.

The 1,509 sinks on the core net fell into the band (1,096, three taps), the
street (259, one tap) and the north row (154, one tap). No SRAM clock pin hangs
on the core net directly, since each SRAM is behind a clock gate.

3. Result
=========

The table gives insertion and skew from the project's clock script at the slow
corner in every mode, with the placement estimate after the tree and with a
fresh global route (ESTIMATE=global_route). In shift the script reports the
skew only.

======================  ==========  ====================  ====================
Structure               Mode        At the tree (ns)      At global route (ns)
======================  ==========  ====================  ====================
tree builder, rule      wideband    2.604 / 0.451         2.473 / 0.433
tree builder, rule      narrowband  2.592 / 0.451         2.473 / 0.432
tree builder, rule      shift       skew 0.451            skew 0.447
placed trunk, rule      wideband    3.809 / 1.092         2.840 / 0.955
placed trunk, rule      narrowband  3.802 / 1.092         2.840 / 0.958
placed trunk, rule      shift       skew 1.980            skew 0.966
======================  ==========  ====================  ====================

At global routing the tree builder's layout had a hold slack of +0.107 ns and
the trunk's -1.150 ns (flow constraints, both corners).

The mux output is reached 0.61 ns after the clock pin, and the tap outputs
1.52 to 1.82 ns after it (placement estimate): the three trunk cells and their
1,300 to 2,000 um of wire cost about 1.2 ns, and the root's three branches
arrived with slews of 0.6 to 0.8 ns. The tree builder reaches every sink 1.9
ns after the mux output. The trees below the taps were built one net at a
time and are not balanced against each other or against the gated branches,
so the skew reached 0.96 ns, and hold repair could not recover the spread at
global routing.

The tree builder with the rule stays. Its figures on the routed layout are
those of run 10. The trunk script was removed after this run, and commit
7eb7ce9 holds it.

Not tried: repeaters on the trunk's long branches, and balancing the trees
below the taps with the tree builder's repair; either would add delay to the
early taps, and the latest tap already missed the 2.7 ns limit.
