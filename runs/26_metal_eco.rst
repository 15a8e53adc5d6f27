.. ---------------------------------------------------------------------------
.. 26_metal_eco.rst : metal-only change of release 1.4 on the base
.. ---------------------------------------------------------------------------

=========================================
Run 26: metal-only change of release 1.4
=========================================

Release 1.4 adds STATUS.CLIPPED and CMD.CLEAR_CLIP and sets METAL to 1 in
metal alone, on the spare-cell base of run 25 (block specification, sections
8.4 and 8.5). The change's stage maps the changed netlist onto the base's
spares, re-ties the METAL bit and routes the nets it touched on Metal2 to
Metal4. The figures below come from the stage as ``make signoff`` ran it in
the clean clone of commit 187658c (run 27), unless a section names another
run.

1. Inputs and outputs
=====================

The stage read two designs:

- the base, rebuilt from commit 44575e7 by ``make finish`` in build/base/src,
  which holds an archive of that commit. Its routed DEF, 7_eco.def, has the
  SHA-256 prefix 2d0784a47ef3, the same as run 25's.
- the netlist that synthesis made of the changed RTL (30,786 instances with
  the SRAMs, 30,779 cells by the sign-off command's count).

It wrote 9_metal.def (SHA-256 prefix 7d3390400073) and 9_metal.gds
(16c59a302ee7). The reach is 400 um from the centroid of the pins that a
spare joins.

The picture shows the 28 spare groups of the base against their grid points,
with the SRAMs and the METAL tie pairs. It was drawn by ``make
spare-pictures`` from the base DEF of run 27's clone.

.. figure:: pictures/spare_map.png
   :width: 640

   Spare groups of the base (7_eco.def, 2d0784a47ef3).

2. Mapping
==========

The mapping's log read:

.. code-block:: text

   eco_patch: base 120408 cells, new 30786 cells, 84 library cells
   eco_patch: u_reg_bank.g_metal[0].u_metal moves 1 loads from the tielo to the tiehi
   eco_patch: 2 registers added, 1 registers with a new next state
   eco_patch:   added   env_clip_q$_DFF_PP0_ (sg13g2_dfrbpq_1)
   eco_patch:   added   u_cdc_bridge.clipped$_DFF_PP0_ (sg13g2_dfrbpq_1)
   eco_patch:   changed u_cdc_bridge.ans_rdata[4]$_DFFE_PP0P_
   eco_patch:   u_cdc_bridge.ans_rdata[4]$_DFFE_PP0P_ keeps its old input, combined by sg13g2_inv_1 and sg13g2_and2_1 and sg13g2_or2_1
   eco_patch: patch of 9 gates from the new netlist, 16 cut nets
   eco_patch: 54 base nets rewired; 0 reach above Metal1,Metal2,Metal3,Metal4 and keep their wiring with a branch added
   eco_patch: 20 spares used, 20 new nets, 1 inputs driven anew, 1 METAL bits moved; largest distance 297.1 um

The targets are the two new registers, env_clip_q and CLIPPED
(u_cdc_bridge.clipped), and u_cdc_bridge.ans_rdata[4], whose next state now
differs. The read-back register is rectified with an OR. It keeps its old
input, which an inverter, an AND gate and an OR gate combine with the new
logic, and their output drives its D pin through a new net,
eco_rect_u_cdc_bridge_ans_rdata_4___DFFE_PP0P_. The logic ahead of the targets
was cut at 16 nets that the base already computes, which leaves a patch of nine
gates from the new netlist. The change rewired 54 nets of the base. None of
them reaches above Metal4, so none had to keep its wiring and take a branch.

3. Spares taken
===============

The change took 20 spares. The table lists each with the gate or register
that it stands for, its place and its distance to the centroid of the pins
that it joins. The three spares marked ans_rdata[4] build that register's new
next state, and the two marked complement are inverters on base nets that the
cut met in their complement.

=============================  ==============  ==============================  ================  ========
Spare                          Kind            Stands for                      Place (um)        Distance
                                                                                                 (um)
=============================  ==============  ==============================  ================  ========
g_spare[17].u_group.u_and2_0   sg13g2_and2_1   u_cdc_bridge._1539_             (990.7, 812.7)    47.7
g_spare[17].u_group.u_a21oi_0  sg13g2_a21oi_1  u_cdc_bridge._1539_             (988.3, 812.7)    97.4
g_spare[19].u_group.u_o21ai_0  sg13g2_o21ai_1  _3142_                          (1519.7, 808.9)   158.0
g_spare[20].u_group.u_nor2_0   sg13g2_nor2_1   _2504_                          (1816.3, 820.3)   116.2
g_spare[18].u_group.u_inv_0    sg13g2_inv_1    u_cdc_bridge._2755_             (1248.5, 816.5)   62.1
g_spare[18].u_group.u_and2_0   sg13g2_and2_1   u_cdc_bridge._2737_             (1266.2, 812.7)   49.5
g_spare[19].u_group.u_a21oi_0  sg13g2_a21oi_1  u_cdc_bridge._2737_             (1535.0, 808.9)   79.9
g_spare[18].u_group.u_nand2_1  sg13g2_nand2_1  u_cdc_bridge._2496_             (1258.1, 816.5)   23.8
g_spare[18].u_group.u_inv_1    sg13g2_inv_1    u_cdc_bridge._1427_             (1249.9, 816.5)   79.1
g_spare[18].u_group.u_nor2_0   sg13g2_nor2_1   u_cdc_bridge._1427_             (1264.3, 816.5)   92.5
g_spare[18].u_group.u_nor2_1   sg13g2_nor2_1   _2376_                          (1266.2, 816.5)   98.8
g_spare[17].u_group.u_inv_1    sg13g2_inv_1    _2368_                          (974.9, 816.5)    185.0
g_spare[18].u_group.u_nand2_0  sg13g2_nand2_1  _2368_                          (1256.2, 816.5)   93.2
g_spare[17].u_group.u_inv_0    sg13g2_inv_1    ans_rdata[4]                    (973.4, 816.5)    84.8
g_spare[24].u_group.u_and2_0   sg13g2_and2_1   ans_rdata[4]                    (988.3, 1043.3)   177.5
g_spare[17].u_group.u_or2_0    sg13g2_or2_1    ans_rdata[4]                    (970.1, 808.9)    47.8
g_spare[20].u_group.u_inv_1    sg13g2_inv_1    complement                      (1798.6, 816.5)   140.9
g_spare[25].u_group.u_inv_0    sg13g2_inv_1    complement                      (1243.2, 1047.1)  238.3
g_spare[16].u_group.g_ff.u_ff  sg13g2_dfrbp_1  env_clip_q$_DFF_PP0_            (693.6, 812.7)    297.1
g_spare[17].u_group.g_ff.u_ff  sg13g2_dfrbp_1  u_cdc_bridge.clipped$_DFF_PP0_  (974.4, 812.7)    70.4
=============================  ==============  ==============================  ================  ========

Four of the nine gates take two spares each. By kind, the change took 6
sg13g2_inv_1, 3 sg13g2_nor2_1, 3 sg13g2_and2_1, 2 sg13g2_nand2_1, 2
sg13g2_a21oi_1, 2 sg13g2_dfrbp_1, 1 sg13g2_o21ai_1 and 1 sg13g2_or2_1, from
groups 16 to 20, 24 and 25. The largest distance, 297.1 um for env_clip_q,
is within the reach of 400 um. The integration notes, section 10, list the
spares left by kind.

4. Clocks and names
===================

Each new register takes a spare flip-flop whose clock pin joins the leaf net
of the nearest register that the new netlist clocks from the same clock. The
table gives each leaf and its distance to the register, as the stage reports
it.

==============================  =============================  ======================================  ========
Register                        Spare                          Leaf                                    Distance
                                                                                                       (um)
==============================  =============================  ======================================  ========
env_clip_q$_DFF_PP0_            g_spare[16].u_group.g_ff.u_ff  clknet_leaf_41__1062_                   276.6
u_cdc_bridge.clipped$_DFF_PP0_  g_spare[17].u_group.g_ff.u_ff  clknet_leaf_22_clknet_core_free7896     100.7
==============================  =============================  ======================================  ========

The stage renamed the two flip-flops to the registers' names in the new
netlist, so the equivalence checks pair them by name:

.. code-block:: text

   metal eco: g_spare[16].u_group.g_ff.u_ff is now env_clip_q$_DFF_PP0_
   metal eco: g_spare[17].u_group.g_ff.u_ff is now u_cdc_bridge.clipped$_DFF_PP0_

5. METAL
========

METAL[0] comes from the tie pair u_reg_bank.g_metal[0].u_metal. Its single
load, _2344_/A2, moved from the pair's tielo (u_lo) to its tiehi (u_hi), so
METAL reads 1. The tielo's net is left with no load.

6. Nets and layers
==================

The stage reported 1 METAL bit moved, 20 spares joined, and 74 nets routed
again whole on Metal2 to Metal4, none of them keeping its wiring. The wire that
the router drew on them is given by layer below, as ``make spare-pictures``
measured it.

==========  ==========
Layer       Wire (um)
==========  ==========
Metal1      0
Metal2      804
Metal3      6,553
Metal4      2,161
total       9,518
==========  ==========

Of the 74 nets, 24 have no wire. They are the old METAL net on the tielo and
the tie nets whose loads moved.

The picture shows the wires of the changed nets by layer, with the spares
taken and the re-tied pair.

.. figure:: pictures/eco_nets.png
   :width: 640

   Nets of the metal-only change (9_metal.def, 7d3390400073).

A count of the routed shapes in the two DEFs, made with a script outside the
project, compared them layer by layer. It takes each segment and via point
under the layer on which it starts. The counts were:

==========  ==========  ==========  ==========  ==========
Layer       Base        Change      Removed     Added
==========  ==========  ==========  ==========  ==========
Metal1      132,071     132,088     51          68
Metal2      292,229     292,349     212         332
Metal3      122,947     123,449     76          578
Metal4      42,283      42,374      5           96
Metal5      21,733      21,733      0           0
TopMetal1   860         860         0           0
==========  ==========  ==========  ==========  ==========

Metal5 and TopMetal1 are unchanged. No wire was drawn on Metal1, so its entries
are the Via1 points at the pins of the nets routed again. The via layers above
Metal4 are covered by the frozen check below.

7. Frozen check
===============

The sign-off command's frozen check (run 27) compared the changed layout with
the base DEF and passed 11 of 11 items, each with 0 changes:

- base_layers, pins, pin_order, outline and ports
- the layers Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2

It counted 2 cells added and 2 removed, which are the two spare flip-flops
under their new names, 0 cells resized, 0 moved and 58 nets rerouted. The
stage's count of 74 includes the 24 nets left without wire, and the two
counts were not reconciled further.

8. Timing
=========

The flow's own reports after the change read the same as the base's to the
last digit shown (ns, setup at the slow corner and hold at the fast corner):

==========  ============  ============  ============  ============
Mode        Setup, base   Setup,        Hold, base    Hold,
                          change                      change
==========  ============  ============  ============  ============
wideband    +0.868        +0.868        +0.142        +0.142
narrowband  +2.191        +2.191        +0.142        +0.142
shift       +3.421        +3.421        +0.112        +0.112
==========  ============  ============  ============  ============

The stage reports the setup slack at the slow corner and the hold slack at the
fast corner through every net that it touched. The worst five of each were:

==================================================  ==========  ==========
Net                                                 Check       Slack (ns)
==================================================  ==========  ==========
_0859_                                              setup       +1.791
_1330_                                              setup       +2.301
_1445_                                              setup       +2.431
_1451_                                              setup       +2.665
eco__1494_ (and four more)                          setup       +2.684
u_cdc_bridge.send_wdata[5]                          hold        +0.252
_0859_                                              hold        +0.274
net5572                                             hold        +0.374
u_farrow._1937_                                     hold        +0.389
eco_rect_u_cdc_bridge_ans_rdata_4___DFFE_PP0P_      hold        +0.393
==================================================  ==========  ==========

The worst setup through a changed net is +1.791 ns and the worst hold +0.252
ns. Of the changed nets, 37 carry no timed data path. They are the tie nets and
the METAL tie net, which hold constants, and the two clock leaves, which the
clock network's timing covers. Sign-off's slack and electrical checks passed on
the changed layout (run 27).

9. Reach fault
==============

``make metal-reach-fault`` runs the mapping with a reach of 5 um and expects
it to stop. In the working tree, on the release build, the mapping stopped
with the following line and the target passed:

.. code-block:: text

   eco_patch: no spare sg13g2_and2_1 within 5 um of (1034, 833) for u_cdc_bridge._1539_

10. Working-folder runs
=======================

Before the clean clone, the same stage ran on the same base in a working
folder. It took the same 20 spares and routed the same 74 nets, and sign-off's
frozen, equiv and rtl checks passed there.

Two earlier runs of the stage in working folders decided how the base and the
mapping are built:

- The mapping's first version drew uniform random patterns to find base nets
  of the same function. It took a net that differs only at an all-ones corner,
  and sign-off's equiv then found the next state of env_clip_q different. The
  patterns are now drawn at eight densities of ones (commit 18034e4).
- On a base with the FIR synthesized flat with the top, sign-off's equivalence
  left 18 registers of the FIR undecided, because the changed RTL's synthesis
  rebuilt its multipliers. The FIR is now built alone (run 24, attempt A1).
