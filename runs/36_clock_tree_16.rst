.. ---------------------------------------------------------------------------
.. 36_clock_tree_16.rst : clock tree plan of release 1.6
.. ---------------------------------------------------------------------------

===================================
Run 36: clock tree of release 1.6
===================================

Release 1.5's base reached 2.641 ns of insertion from clk_wb and 0.512 ns of
skew (run 33, the project's clock script on the router's extraction), against
limits of 2.7 and 0.6 ns and an aim of 2.55 ns (block specification, section
8.1). This run read the leaf latencies of that base, changed the tree plan at
the cause and rebuilt the layout from the tree step on the base's own
placement: the netlist, floorplan and placement (1_floorplan, 2_place) are
release 1.5's base, taken as they were. The attempts ran with 4 threads.

1. How the attempts were judged
===============================

Each attempt ran the tree step (3_cts) and was read by the project's clock
script twice, with placement estimates and with a global route of the
database (``ESTIMATE=global_route``). The attempts that were routed ran the
flow on to the ECO stage and were read by ``make check-clock`` on 7_eco with
the router's extraction, as sign-off's own checks read them. Setup is the
worst slack at the slow corner and hold the worst at either corner, in each
mode, from the flow's stage reports. Insertion and skew below are the
wideband figures at the slow corner; the narrowband tree is the same one,
about 20 ps earlier at the mux output.

The global route estimate did not order the attempts reliably. A7 read
0.265 ns of skew there and 0.320 ns routed, A6 0.292 ns and 0.252 ns.

2. Cause
========

The base's latest sinks in both domains were registers of the calibration
branch south of the FFT banks (u_fft_ctrl.drain_count[2] at 2.641 ns,
u_fft_ctrl.state[1] at 2.626 ns in narrowband), and the earliest was the clock
pin of the log memory (2.129 ns), with ten other SRAM clock pins below the
earliest register (2.303 ns). The path to the latest register shows the first
cause, a trunk of fanout 1 that reaches the branch's first split 0.79 ns after
the gate:

.. code-block:: text

   u_clock_mux.u_core_test_mux.u_mux   sg13g2_mux2_2    fo 3     64 um   0.600
   u_cal_gate.u_icg                    sg13g2_slgcp_1   fo 1     15 um   0.780
   clkbuf_0__1219_                     sg13g2_buf_4     fo 1    384 um   0.980
   clkbuf_2_0_0__1219_                 sg13g2_buf_8     fo 1    496 um   1.157
   clkbuf_3_0_0__1219_                 sg13g2_buf_8     fo 1    467 um   1.342
   clkbuf_4_0_0__1219_                 sg13g2_buf_16    fo 4   1529 um   1.567
   ... six more levels to the register                            2.641

The tree builder spaced these repeaters by the platform's clock wire figure,
2.49 ohm and 0.145 fF per um. On the router's extraction of the same layout
the builder's 432 nets measure 0.27 ohm and 0.160 fF per um above the leaves
(Metal5 and TopMetal1 at twice the width, 123 nets) and 0.72 ohm and 0.124 fF
per um at the leaves, a length-weighted mean of 0.513 ohm and 0.141 fF per
um. Every branch paid for the overestimate, and the calibration branch most,
because it is the widest behind one gate in the southwest corner.

The second cause was the skew bound. The builder was given 0.4 ns and used
it: the calibration tree reached its 232 unit gates between 1.986 and 2.235 ns
(sign-off extraction), where the live tree reached its 26 within 12 ps, and it
hung the SRAM gates two levels above the unit gates. Without the SRAM pins the
registers spread 0.338 ns. The time behind a unit gate (gate and its buffer)
was 0.31 to 0.44 ns in every branch and was not the cause.

3. Attempts
===========

The table lists the attempts in the order they were made. Each changes the
one before it unless the change says otherwise. Setup and hold are the routed
figures where the attempt was routed, and the tree step's otherwise.

=======  =================================  ==============  ==============  ==============  ========================  ========  =====  ==========
Attempt  Change                             Tree step       Global route    Routed          Setup wb / nb / shift     Hold      Tree   Hold
                                            (ns, ins/skew)  (ns, ins/skew)  (ns, ins/skew)  (ns, routed, else tree)   (ns)      cells  buffers
=======  =================================  ==============  ==============  ==============  ========================  ========  =====  ==========
base     release 1.5's plan                 2.786 / 0.409   2.547 / 0.446   2.641 / 0.512   +0.868 / +2.191 / +3.421  +0.112    432    744
A1       skew bound 0.25 ns                 2.776 / 0.273   2.499 / 0.287   \-              +0.725 / +2.392 / +3.394  +0.096    423    815
A2       skew bound 0.18 ns                 2.805 / 0.340   2.494 / 0.358   \-              +0.769 / +2.428 / +3.394  +0.067    438    907
A3       A1 without the buffer sizing       2.751 / 0.230   2.508 / 0.254   \-              +0.801 / +2.291 / +3.389  +0.092    423    920
A4       A1, builder on Metal5's wire RC    2.618 / 0.372   2.203 / 0.314   2.304 / 0.401   +0.907 / +2.868 / +3.416  +0.116    360    781
A5       A4, free root net on the upper     2.618 / 0.372   2.198 / 0.311   \-              +0.895 / +2.737 / +3.390  -0.051    360    710
         rule
A6       A5, builder on the routed clock    2.696 / 0.301   2.220 / 0.292   2.235 / 0.252   +0.977 / +2.751 / +3.402  +0.138    381    656
         nets' wire RC
A7       A6 with the skew bound of 0.4 ns   2.683 / 0.372   2.178 / 0.265   2.284 / 0.320   +0.998 / +2.776 / +3.420  +0.127    379    663
A8       A6, unit gates of 9 to 16          2.696 / 0.301   2.220 / 0.292   2.235 / 0.252   +0.977 / +2.750 / +3.402  +0.138    381    656
         registers split
A9       A8, SRAM gates given one buffer    2.685 / 0.301   2.189 / 0.300   2.299 / 0.409   +0.936 / +2.871 / +3.418  +0.111    387    896
         and kept out of the builder
=======  =================================  ==============  ==============  ==============  ========================  ========  =====  ==========

Tree cells are the builder's buffers after the clock script's sizing, without
the buffers behind the unit gates. Hold buffers are those that the tree step's
repair inserted. A5's hold of -0.051 ns is the tree step's, at a scan input of
u_chirp_gen's CORDIC in the wideband mode; the flow's constraints leave scan
free there, and A4 routed closed it to +0.116 ns.

A1 and A2 tested the bound alone. At 0.25 ns the spread at global route fell
by a third and insertion by 48 ps. At 0.18 ns the builder missed its own bound
(212 ps) and the spread grew again. A3 showed that the down-sizing of tree
buffers costs no insertion (A1 with it is 9 ps earlier at global route and 33
ps wider), so it stays for its power. A4 replaced the platform's clock wire
figure by Metal5's, and the calibration trunk lost two of its three repeaters.
Routed, the free tree then came 0.18 ns later than the calibration tree by
median, where the same tree with Metal5's figures had its branches within 0.04
ns. The likely cause is the capacitance. Metal5's (0.086 fF per um) lies well
below the routed nets', and the free tree is built of sg13g2_buf_8 on long
nets. A6 takes 0.505 ohm and 0.140 fF per um, the mean of a first reading of
the base's routed clock nets (379 of the builder's 432 nets), and routed its
branches within 0.05 ns of each other by median. A7 confirmed that the bound
still pays with the new wire figure. A9 hung each SRAM gate like a unit gate.
The builder then put the log memory 0.12 ns before the earliest register and
the live tree 0.1 ns after the others, and 240 more hold buffers went to the
SRAM inputs, so it was dropped.

4. Chosen plan
==============

The plan is A8, four commits on the flow: the free tree's root net on the
rule and layers of the nets above the leaves (6e4d35f), the builder's wire
figures from the routed clock nets, restored to the platform's for the sizing
and repair after it (caa6801), the skew bound of 0.25 ns (c7bd8e3) and the
split of unit gates with more than eight registers (e851113). The latest
register of the base now reads:

.. code-block:: text

   u_cal_gate.u_icg                    sg13g2_slgcp_1   fo 1     16 um   0.807
   clkbuf_0__1219_                     sg13g2_buf_8     fo 1   1215 um   1.038
   clkbuf_2_0_0__1219_                 sg13g2_buf_16    fo 3   1009 um   1.288
   ... five more levels to u_fft_ctrl.drain_count[2]              2.186

The flow at commit e851113 built the layout from the tree step on the base's
placement (routed DEF 7_eco.def, SHA-256 prefix 3ba7e09e9cba). ``make eco`` at
commit caad70d, which changes only a comment, then ran every stage again from
the floorplan on the base's netlist, and gave the same floorplan, placement and
routed DEF. The builder's own routed nets in this layout measure 0.506 ohm and
0.141 fF per um.

The figures of this layout are listed below against release 1.5's base. The
clock script's figures use the router's extraction, and the sign-off
extraction is scripts/sdf_parasitics.tcl on the same DEF, slow copy. The
sign-off rows are a run of the sign-off command with ``--only
slack,electrical,clocks,power`` on this layout, and run 33 for the base. The
rate mux gating slack and the tree cells come from this run's checks on both
layouts, and the base's crossings from run 25.

=========================================  ===================  ===================
Figure                                     Base                 Run 36
=========================================  ===================  ===================
insertion, clk_wb, router's extraction     2.641 ns             2.235 ns
insertion, clk_nb, router's extraction     2.626 ns             2.214 ns
skew, each mode, router's extraction       0.512 ns             0.252 ns
insertion, clk_wb, sign-off extraction     2.601 ns             2.202 ns
skew, each mode, sign-off extraction       0.467 ns             0.206 ns
earliest core sink                         u_gss_search.u_log   u_fft_ctrl.tw_q[1]
latest core sink                           u_fft_ctrl           u_cdc_bridge
                                           .drain_count[2]      .shadow_adju_lo[1]
setup, wideband, sign-off                  +0.802 ns            +0.965 ns
setup, narrowband, sign-off                +2.174 ns            +2.848 ns
setup, shift, sign-off                     +3.417 ns            +3.397 ns
hold, every mode and corner, sign-off      +0.1263 ns           +0.1112 ns
power, sign-off workload, typical          41.121 mW            40.830 mW
clock pin slew, typical, sign-off          \-                   78 ps
tree cells, buffers behind the gates too   747                  696
rate mux crossings with derates, slow      1.043 ns             1.054 ns
rate mux gating slack, worst corner        0.376 ns             0.298 ns
cell area                                  565,489 um2          562,682 um2
=========================================  ===================  ===================

The worst hold is still in the shift mode at the fast corner, now at an hclk
input (ahb_hwdata[6] to u_reg_bank.beta_lo[6]). The hclk tree changed too
(1.30 to 1.48 ns against 1.40 to 1.64 ns), and the cause of the 15 ps was not
traced. The rate mux checks stayed clean in three
modes at three corners, and the crossings stayed within the allowance of
1.2 ns at both corners. The router reported no DRC after routing and after
the ECO stage, and utilization after routing is 54.45%.

5. Extra sinks
==============

In the next revision each spare group's flip-flop joins the clock of its
nearest register. A trial on the same placement joined the 28 clock pins of
the spare flip-flops to the clock nets of their nearest registers: 18 of them
to unit gates, of which 15 then drove nine or ten registers, six to the live
gate's net and one each to the free tree, the bridge's load gate, the register
bank's write gate and the rate mux's clk_wb flops (g_spare[0], 73 um from
u_clock_mux.wb_enable). The trial ran the tree step to 6_finish and was read
on 6_finish's extraction. Its figures are listed below.

=====================================  ==========  ==========  ========================
Plan                                   Insertion   Skew        Latest core sink
=====================================  ==========  ==========  ========================
release 1.5's base                     2.579 ns    0.499 ns    u_farrow.tap1[5]
A6, full gates left to the builder     2.286 ns    0.342 ns    g_spare[1]
A8 (chosen)                            2.241 ns    0.383 ns    u_gss_search.res_adj[31]
=====================================  ==========  ==========  ========================

In A6 a gate with nine registers was left to the builder, which rooted it on
two levels, and the latest sink was a spare behind such a gate. A8 splits the
15 gates with nine or ten registers and keeps the registers, spares included,
within 0.325 ns of each other. Its skew of 0.383 ns is set by the clock pin of
u_capture.u_cap1 at 1.859 ns, whose gate the builder hung one level above the
unit gates in this trial.

6. Open and unchecked
=====================

- An SRAM gate can still hang above the unit gates, as in the trial of section
  5 (0.06 ns before the earliest register). A9's remedy cost more than it
  gave, and no other was tried.
- Hold at sign-off fell from +0.1263 to +0.1112 ns at an hclk input, and the
  cause was not traced.
- Synthesis was not run again, and neither were the sign-off command whole,
  the power cases or the scan, capture and timing simulations on this layout.
- The spare groups' clock pins in the trial of section 5 were joined by a
  script outside the flow, on release 1.5's placement. The next revision's
  own joining and placement may differ.
- g_spare[0] lies nearest a flip-flop of the rate mux, so the rule of the next
  revision joins it to clk_wb's own flops rather than to the core clock.

7. Release 1.6's netlist
========================

The plan of section 4 was read again on the layout of commit 0081877 (CLIPPED
folded in, the bridge changes, the spares scan flip-flops on core_clk), DEF
SHA-256 prefix 4d85c7afc83b. The clock script on 7_eco with the router's
extraction reads 2.360 ns of insertion from clk_wb (2.334 ns from clk_nb) and
0.384 ns of skew, so both limits and the aim hold. Wideband setup does not.
The flow reads +0.545 ns and a sign-off run with ``--only slack,clocks``
+0.614 ns, against release 1.5's +0.802 ns. The worst path in both is fb_valid
into the enable of u_capture.clockgate$_28.

The port budget counts from the register nearest the mean clock arrival. The
calibration tree routed 0.06 ns earlier than the builder's estimate and the
free tree 0.10 ns later, because the free tree now reaches the 28 spares over
the whole core and its nets above the leaves route 1.38 times their HPWL
(1.16 on the calibration tree). The capturing gate sits on the calibration
tree among its earliest unit gates (1.773 ns late), and u_capture's registers
are the earliest sinks (1.976 ns). The spares are at neither end. The flow's
stage reports also read the constraints before any parasitics, so their
reference register is picked on wireless latencies. In this layout it fell on
the free tree at 2.326 ns routed, 0.17 ns above the register mean, which
makes the flow's figure 70 ps worse than sign-off's.

The attempt ran the flow from the tree step to the ECO stage on the commit's
placement with 4 threads (make ``-o`` on 1_floorplan.odb and 2_place.odb). It
was read by ``make check-clock`` on 7_eco and by the flow's stage reports, and
the sign-off slack item was run on it. The table below lists both layouts.

==============================  ====================  ====================
Figure                          0081877               A10, bound 0.15 ns
==============================  ====================  ====================
builder's skew, tree step       216.5 ps              112.3 ps
insertion wb / nb, routed       2.360 / 2.334 ns      2.353 / 2.344 ns
skew, routed                    0.384 ns              0.392 ns
setup wb / nb / shift, flow     +0.545 / +2.358 /     +0.810 / +2.733 /
                                +3.522 ns             +3.392 ns
hold, flow                      +0.103 ns             +0.102 ns
setup wb / nb / shift,          +0.614 / +2.424 /     +0.755 / +2.565 /
sign-off                        +3.518 ns             +3.386 ns
hold, sign-off                  +0.133 ns             +0.129 ns
tree cells (builder's)          391                   420
hold buffers, final netlist     1158                  1321
routed DEF, SHA-256 prefix      4d85c7afc83b          d5ccda8c7734
==============================  ====================  ====================

With the tighter bound the builder pulled the calibration tree's early gates
in. At sign-off the capturing gate's clock came 37 ps later and the reference
register 107 ps earlier, and the path gained 0.141 ns. The flow's worst
wideband path moved to u_spectrum_acc (square_re[0] to scaled[26], +0.810
ns). The routed skew did not fall, since the free tree's detour is still
there (its latest sinks are again u_cdc_bridge's shadow registers).

The bound of 0.15 ns is taken (commit b5b253e). Sign-off's wideband setup
holds the bound of +0.752 ns by 3 ps only, and the hold repair added 163
buffers.

Open and unchecked:

- The free tree's detour above the leaves was not treated. Fewer detours
  there would lower the skew and give the setup margin that this bound gives
  only just.
- Only one attempt ran. The brief's starting figures (2.671 ns, 0.314 ns)
  were not reproduced from this build.
- Sign-off was run with ``--only slack,clocks`` on 0081877 and ``--only slack``
  on A10. Power, the scan and timing simulations and the other checks were
  not run on A10.
