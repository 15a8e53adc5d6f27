.. ---------------------------------------------------------------------------
.. 32_metal_2.rst : second metal-only change, METAL 2, per-pin reach
.. ---------------------------------------------------------------------------

=====================================================
Run 32: second metal-only change with per-pin reach
=====================================================

The second metal-only change sets METAL to 2, so REVISION reads 0x00000102,
and maps the logic of release 1.4 onto the spares of the same base
(7_eco.def, SHA-256 prefix 2d0784a47ef3) with every spare within 400 um of
each pin that it connects, as the design review, finding R5, asks. The base
build was copied from the main build and not laid out again. The change was
built in the worktree with ``make metal THREADS=4``. Its layout before the
repair (9_metal.def, 83251d0a2bf3) gave away hold margin on a new path, so the
stage now repairs hold with a spare delay cell (section 3). The layout with
the repair is 9_metal.def, SHA-256 prefix c2c2b1d6e162.

1. Cause
========

The per-pin check, ``make metal-pin-reach``, now measures an input pin to the
driver of its net and an output pin to each load, between pin shapes, and
keeps the farthest pin of each joined net as a line for information. Run on
release 1.4's layout (9_metal.def, 7d3390400073) it failed on six pairs:

.. code-block:: text

   pin reach: 61 pins joined, worst 832.0 um pin to pin (g_spare[19].u_group.u_a21oi_0/A2 on eco_env_clip_q to env_clip_q$_DFF_PP0_/Q), rule 400 um
   pin reach: beyond 400 um: g_spare[19].u_group.u_o21ai_0/A1 (in) on u_farrow._1925_: 550.5 um to u_farrow._6032_/Y
   pin reach: beyond 400 um: g_spare[19].u_group.u_o21ai_0/B1 (in) on u_farrow._1931_: 513.7 um to u_farrow._6038_/Y
   pin reach: beyond 400 um: g_spare[19].u_group.u_o21ai_0/Y (out) on eco__2305_: 829.7 um to env_clip_q$_DFF_PP0_/D
   pin reach: beyond 400 um: g_spare[19].u_group.u_a21oi_0/A2 (in) on eco_env_clip_q: 832.0 um to env_clip_q$_DFF_PP0_/Q
   pin reach: beyond 400 um: env_clip_q$_DFF_PP0_/D (in) on eco__2305_: 829.7 um to g_spare\[19\].u_group.u_o21ai_0/Y
   pin reach: beyond 400 um: env_clip_q$_DFF_PP0_/Q (out) on eco_env_clip_q: 832.0 um to g_spare\[19\].u_group.u_a21oi_0/A2
   pin reach: FAIL, 6 pin pairs beyond 400 um

Four pairs join the spare flip-flop of group 16, which holds env_clip_q, to
its data gate and its only load in group 19. The mapping had placed the
flip-flop by the centroid of what it joins and then weighted the way to a
clock leaf above the distance to its logic, so the leaf clknet_leaf_41__1062_
near the FIR pulled it about 830 um from the Farrow stage. The other two pairs
are inputs of the o21ai of group 19 that lie more than 500 um from their
drivers in the Farrow stage, which the centroid also hid.

2. Fix
======

The mapping now applies the same rule when it picks spares. Each gate and
register must lie within the reach, less 25 um for the pins' offsets in the
cells, of the driver of every net it reads and of every load it drives. The
choice starts from the nearest spares and is annealed over the wiring, because
a greedy choice left the chain from the Farrow stage to the bridge stuck with
one gate just beyond the reach. A spare flip-flop is placed by its data and
loads alone and then joins the nearest leaf of its clock whose driver lies in
reach. A spare buf_4 drives every new net longer than 300 um. None was needed
here, since every new net is at most 288 um of routed wire. A base net at the
fanout limit of eight is passed over for another that carries the same value.
The rest of the mapping is unchanged, and the stage gained the
hold repair of section 3.

The new registers take the flip-flops of groups 20 (env_clip_q) and 19
(CLIPPED), so eco/04_metal2.patch sets SPARE_FLOPS_TAKEN to 28'h0180000
beside METAL_REVISION 2 and the bench's REVISION 0x00000102. The mapping moved
the load of METAL bit 1 to its tiehi and left bit 0 on its tielo, as the
changed netlist asks:

.. code-block:: text

   eco_patch: u_reg_bank.g_metal[1].u_metal moves 1 loads from the tielo to the tiehi
   eco_patch: patch of 10 gates from the new netlist, 16 cut nets
   eco_patch: 55 base nets rewired; 0 reach above Metal1,Metal2,Metal3,Metal4 and keep their wiring with a branch added
   eco_patch: 20 spares used, 20 new nets, 1 inputs driven anew, 1 METAL bits moved; largest distance pin to pin between cell places 285.9 um
   metal eco: g_spare[20].u_group.g_ff.u_ff is now env_clip_q$_DFF_PP0_
   metal eco: g_spare[19].u_group.g_ff.u_ff is now u_cdc_bridge.clipped$_DFF_PP0_
   metal eco: 1 METAL bits moved, 20 spares joined, 75 nets routed again on Metal2-Metal4, 0 keep their wiring
   pin reach: 61 pins joined, worst 286.4 um pin to pin (g_spare[20].u_group.u_inv_0/Y on eco_u_cdc_bridge__1360_ to u_cdc_bridge.clipped$_DFF_PP0_/D), rule 400 um
   pin reach: for information, farthest pin of a joined net 291.0 um (g_spare[18].u_group.u_and2_0/A on u_cdc_bridge._0095_ to u_cdc_bridge._1539_/A1)
   pin reach: PASS

env_clip_q joins clknet_leaf_1__1062_ (64.5 um to its nearest register) and
CLIPPED joins clknet_leaf_31_clknet_core_free7896 (24.8 um).

3. Hold repair
==============

Before the repair the new path from env_clip_q to CLIPPED was the worst
hold path of the block in every mode: +0.076 ns at the fast corner in the
stage and +0.0998 ns at sign-off (``--out build/so_m2``), below the base's
worst of +0.126 ns (run 27). The path starts at the flip-flop of group 20
and ends at CLIPPED in group 19, whose data pin the inverter of group 20
drove over 286.4 um.

Every spare group contains one sg13g2_dlygate4sd3_1 for this repair (the
block specification, section 8.4). After the change is routed and extracted,
the stage takes every register whose data pin lies on a changed net and
reads its hold slack at the fast corner. A register below 0.13 ns
(METAL_HOLD_NS in the Makefile) gets a free delay cell in its data net. The
cell must lie within the reach, less 25 um, of the net's driver and of the
data pin, and the closest one is taken. The touched nets are then routed
again on Metal2 to Metal4 and extracted anew. The stage stops if any changed
endpoint stays below the target, in its own timing or in any of the three
modes, each timed in a session of its own. It also writes 9_metal.patch.tcl,
the patch as built with the delay cells, which ``make metal-pin-reach`` now
reads. The stage's log of this run:

.. code-block:: text

   metal hold: u_cdc_bridge.clipped$_DFF_PP0_/D                   0.076 ns at fast before repair
   metal hold: env_clip_q$_DFF_PP0_/D                             0.425 ns at fast before repair
   metal hold: u_cdc_bridge.ans_rdata\[4\]$_DFFE_PP0P_/D          0.393 ns at fast before repair
   metal hold: g_spare\[20\].u_group.u_dly_0 joins g_spare\[20\].u_group.u_inv_0/Y to u_cdc_bridge.clipped$_DFF_PP0_/D, 7.4 um from the driver and 279.0 um from the pin
   metal hold: 3 changed register endpoints, 1 below 0.13 ns, 1 delay cells joined, 4 nets routed again
   metal hold: shift      u_cdc_bridge.clipped$_DFF_PP0_/D                   0.318 ns at fast

The table below compares the layout before the repair with the repaired one.
The sign-off figures come from ``build/so_m2`` and ``build/so_m2b``
(section 5).

=========================================  ====================  ====================
Figure                                     Before repair         After repair
=========================================  ====================  ====================
CLIPPED hold, fast, stage                  +0.076 ns             +0.318 ns
CLIPPED hold, fast, sign-off               +0.0998 ns            +0.342 ns
CLIPPED setup, slow, sign-off (wideband)   +4.208 ns             +3.598 ns
stage hold, worst (wideband, narrowband)   +0.076 ns             +0.142 ns
stage hold, worst (shift)                  +0.076 ns             +0.112 ns
sign-off hold, wideband and narrowband     +0.0998 ns            +0.1442 ns
sign-off hold, shift                       +0.0998 ns            +0.1263 ns
sign-off setup, worst (wideband)           +0.802 ns             +0.802 ns
nets routed again (stage)                  75                    77
nets rerouted (sign-off frozen)            56                    57
=========================================  ====================  ====================

The stage's worst hold per mode now equals the base's own in 7_eco (+0.142,
+0.142 and +0.112 ns). At sign-off the worst hold, +0.1263 ns in shift
(u_cdc_bridge.ans_rdata[5] to u_ahb_slave.rdata_q[5]), is a base path and
is not below the base's worst of +0.126 ns. In wideband and
narrowband the worst, +0.1442 ns, ends at u_phase_delay.ring[190]/SCD, also
a base path.

4. Before and after
===================

The table compares release 1.4's layout in the main build with the repaired
layout of this run. The stage's figures come from each layout's reports, the
sign-off figures from run 27 and from ``build/so_m2b`` (section 5).

================================  ==============================  ==============================
Figure                            Release 1.4 (METAL 1)           This run (METAL 2)
================================  ==============================  ==============================
sg13g2_inv_1                      6 (groups 17, 18, 20, 25)       7 (groups 17 to 20)
sg13g2_and2_1                     3 (17, 18, 24)                  2 (17, 18)
sg13g2_nor2_1                     3 (18, 20)                      1 (18)
sg13g2_nand2_1                    2 (18)                          2 (18, 20)
sg13g2_a21oi_1                    2 (17, 19)                      3 (17, 19, 20)
sg13g2_o21ai_1                    1 (19)                          0
sg13g2_nand3_1                    0                               1 (20)
sg13g2_or2_1                      1 (17)                          2 (17, 18)
sg13g2_dfrbp_1                    2 (16, 17)                      2 (19, 20)
sg13g2_dlygate4sd3_1              0                               1 (20)
spares in all                     20                              21
largest per-pin distance          832.0 um                        278.3 um
longest new net, routed           872.8 um (eco__2305_)           288.0 um (eco_eco_n1_a)
nets routed again (stage)         74, 24 without wire             77, 24 without wire
nets rerouted (sign-off frozen)   58                              57
Metal2 wire on those nets         804 um                          620 um
Metal3                            6,553 um                        3,546 um
Metal4                            2,161 um                        954 um
total                             9,518 um                        5,120 um
worst setup through changed nets  +1.791 ns (_0859_)              +1.797 ns (_0859_)
worst hold through changed nets   +0.252 ns                       +0.231 ns
                                                                  (u_cdc_bridge.send_wdata[5])
sign-off setup, worst             +0.802 ns                       +0.802 ns
sign-off hold, worst              +0.126 ns                       +0.1263 ns
================================  ==============================  ==============================

The wire lengths sum the routed segments of the nets in 9_metal.nets.txt, read
from each DEF with the DEF reader of scripts/spare_pictures.py. Through the
changed nets the setup slack is at the slow corner and the hold slack at the
fast corner, as the stage's 9_metal.changed.rpt gives them.

The worst hold at sign-off is the base's own in every mode, +0.1442 ns in
wideband and narrowband and +0.1263 ns in shift at the fast corner, with
+0.2178 ns typical and +0.3389 ns slow. The worst setup, +0.802 ns (fb_valid
to u_capture.clockgate$_29/GATE), is also the base's, and narrowband and
shift read +2.174 ns and +3.417 ns.

5. Checks
=========

The results are listed below with the command that made each.

==========================================================  ==========================================
Command                                                     Result
==========================================================  ==========================================
make metal THREADS=4                                        the stage's hold check passes, 3
                                                            endpoints at +0.318 ns or more in
                                                            every mode
make metal-pin-reach                                        PASS, 64 pins, worst 278.3 um
the same check on release 1.4's layout                      FAIL, 6 pairs, worst 832.0 um
make metal-reach-fault                                      the mapping stops at a reach of 5 um, as
                                                            required
make metal-hold-fault THREADS=4                             the stage stops at a target of 0.5 ns,
                                                            CLIPPED at +0.318 ns, as required
make clip-rule THREADS=2                                    12 of 12 runs pass with the checker
make -C build/metal/src bench THREADS=4                     12 of 12 runs pass, ahb reads REVISION
                                                            00000102 (run before the hold repair)
signoff ... --only design,bench,frozen,equiv,rtl,slack,     design 14/14, bench 18/18, frozen 11/11,
electrical,routing,antenna -j 4 --out build/so_m2b          equiv 6/6, rtl 7/7, slack 60/60,
                                                            electrical 28/28, routing 6/6, antenna 1/1
==========================================================  ==========================================

Frozen counted 2 cells added and 2 removed (the renamed flip-flops), none
resized or moved, and 57 nets rerouted, one more than before the repair, so
the goal for nets_rerouted is now 57. The delay cell is neither added nor
moved, since it is a spare of the base. With the new maximum, ``signoff run
signoff/txcal_metal.toml --only frozen,goals -j 4 --out build/so_m2b_goals``
passed frozen (11 of 11) and the five goals of the change, nets_rerouted at
57 of at most 57, and ended in error on the six figures it did not measure.
The rtl check
notes that 332 of 13,585 compare points rest on 20,000 random cycles, as in
run 27.

The first layout of this run failed the electrical check, because the reset
pin of CLIPPED had joined a reset buffer net that already had eight loads
(fanout 9 at rebuffer4152/X in wideband and narrowband). The fanout rule in
the mapping came from that failure. The layout before the hold repair was
the second, and the repaired one is the third.

6. Not run
==========

DRC, LVS, the whole sign-off, the views, the faults and the other checks of
the change's sign-off were not run, nor the project's own checks on the
changed layout (timing simulation, scan, power). The change's bench was not
run again after the hold repair, which leaves the RTL as it was. The block
specification, section 8.5, still describes release 1.4's mapping and
figures, and does not describe the hold repair.

7. Pictures
===========

runs/pictures/eco_nets.png and spare_map.png, doc/layout.png, placement.png
and clock_tree.png were drawn again from this layout (9_metal.def,
c2c2b1d6e162) in the main working tree. The list of spares taken in
eco_nets.png is read from the mapping's patch.json, which does not hold the
delay cell that the stage's hold repair adds, so it names 20 spares; the
delay cell of group 20 is the 21st.
