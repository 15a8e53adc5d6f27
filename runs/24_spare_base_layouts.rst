.. ---------------------------------------------------------------------------
.. 24_spare_base_layouts.rst : layout attempts for the spare-cell base
.. ---------------------------------------------------------------------------

===============================================
Run 24: layout attempts for the spare-cell base
===============================================

Release 1.4 makes its change in metal alone, on a base that carries the
REVISION register, 28 groups of spare cells and the METAL tie pairs (block
specification, section 8.4). The netlist of each attempt is that of the
commits named with it. The outline, floorplan, pins and power grid are release
1.3's, and the flow is unchanged there. This record keeps each attempt that
decided something about the base, in the order they were made.

1. How the attempts were judged
===============================

Routed attempts ran the flow to the ECO stage. Setup and hold are the flow's
own stage reports after that stage, with the router's extraction: the worst
setup at the slow corner and the worst hold at the fast corner, in each mode.
Insertion and skew are the project's clock script (``make check-clock``) on the
ECO stage's database with its SPEF. The limits are 2.7 ns of insertion and 0.6
ns of skew (block specification, section 8.1).

Trial A2 stopped at the tree step on A1's placement, with 4 threads, and read
the register clock arrivals with placement estimates. Its figures compare only
with A1's own tree read the same way at the same step.

2. Attempts
===========

The table lists the attempts. Insertion is the latest register in the
wideband mode, setup is the wideband mode's and hold the worst over the modes.

=======  ==============================  ==========  ==========  ==========  ========  ==========================
Attempt  Change                          Insertion   Skew (ns)   Setup wb    Hold      Outcome
                                         (ns)                    (ns)        (ns)
=======  ==============================  ==========  ==========  ==========  ========  ==========================
B0       spare flip-flops on the         2.659       0.700       -           -         skew over the limit:
         ungated core clock (28) and                                                   clocks tied, flip-flops
         hclk (7), in the scan chains                                                  out of the chains
         (working tree)
A1       clocks tied, flat synthesis     2.546       0.594       +0.579      +0.131    abandoned: the change's
         of the FIR (commit 010dac8)                                                   equivalence undecided
A2       placed trunk under the          2.996       0.710       -           -         rejected
         calibration gate (tree step
         on A1's placement)
B2       FIR built alone (commit         2.635       0.623       +0.859      +0.115    skew over the limit:
         5d09204 and the Makefile                                                      the log memory's clock
         change of 44575e7 without                                                     comes early
         the SRAM buffer)
B3       one sg13g2_buf_4 behind the     2.641       0.512       +0.868      +0.112    kept
         SRAM gate on the free core
         clock (commit 44575e7)
=======  ==============================  ==========  ==========  ==========  ========  ==========================

A2's figures are those of the tree step on placement estimates and are not
read the same way as the routed ones.

**B0.** The first layout put the 28 core spare flip-flops on the ungated core
clock and the seven others on hclk, all in the scan chains. Skew came to 0.700
ns against the limit of 0.6 ns. The earliest sink was the flip-flop of
g_spare[16], on a free-clock branch out to a far spare, and the latest the
macro of u_spectrum_acc.u_acc. The spare flip-flops therefore get their clock
tied and leave the chains (RTL commit e08ef0f and flow commit fa4ae6b).
Three other problems were met on the way to this layout and fixed in the same
flow commit:

* Placement's own repair removed the 84 unread spare buffers and inverters.
  They are now held dont_touch before global placement.
* Two METAL tie pairs overlapped after legalization. The pairs are now placed
  apart.
* The first global route left one track of overflow, which the route after
  repair cleared. The check now judges that second route.

**A1.** Commit 010dac8 has the spare clocks tied and the FIR synthesized flat
with the rest of the top (routed DEF 7_eco.def SHA-256 3eb6fdae7978). The
clock script read 2.546 ns of insertion in the
wideband mode, 2.510 ns in the narrowband mode and 0.594 ns of skew. The flow
read setup slack of +0.579, +2.519 and +3.526 ns (wideband, narrowband, shift)
and hold of +0.131 ns. The worst wideband path is the same as release 1.3's
(+0.772 ns there), from u_bw_fir.sum[1] to u_farrow.coef1[16]. Its capture
clock reaches the Farrow at 10.643 ns against 10.852 ns in release 1.3, 0.21 ns
earlier.

A whole run of the sign-off command on A1, in the working tree and not from a
clean clone, passed 27 groups and failed three:

* design, with 13 bench runs against the limit of 12. The revision steps then
  moved into the ahb run.
* gatesim, because the bench changed during the run.
* record, because the cell area, setup slack and synthesized cells differ from
  release 1.3's record by more than 2%.

That run read power 41.155 mW, setup +0.555 ns and hold +0.109 ns. The power
cases (``make power-cases``) on A1's layout read as follows.

====================  ============
Case                  Power (mW)
====================  ============
calibration           41.151
live, wideband        12.056
live, narrowband      8.631
idle, wideband        1.706
idle, narrowband      1.302
====================  ============

A1 was abandoned because of the change it has to carry. The metal-only change
mapped onto this base passed sign-off's frozen check. Sign-off's equivalence
between the changed layout and the synthesis of the changed RTL, however, left
18 registers of the FIR undecided (u_bw_fir.products[39] and others). A flat
build of the changed RTL had rebuilt the FIR's multipliers, with 6,860 cells in
the base's synthesis and 6,740 in the change's. The project's own equivalence
check (``make equiv``, in CI) on this base also ended inconclusive after its
budget of 1,800 s, on 96 product points.

**A2.** A placed trunk under the calibration gate was tried at the tree step on
A1's placement with 4 threads. The gate's loads were clustered by place, at
most eight to a buffer, under 32 sg13g2_buf_8 at level 0, 4 sg13g2_buf_16 at
level 1 and one sg13g2_buf_16 beside the gate, and the tree builder was told to
skip these nets. The latest register at the tree step was u_fft_ctrl.tw_q[31]
at 2.996 ns, against 2.690 ns for A1's own tree at the same step, with 0.710 ns
of skew. The trunk was rejected.

**B2.** The FIR is built alone in synthesis (commit 5d09204 and the Makefile
change of 44575e7, without the SRAM buffer), which moved the placement and the
tree (routed DEF SHA-256 5015fddb371b). The clock script read 2.635 ns of insertion in the wideband mode and
2.620 ns in the narrowband mode, and 0.623 ns of skew. The earliest sink was
u_gss_search.u_log.u_macro/A_CLK at 2.012 ns, because the log memory's own
clock gate hangs on the free core clock and drives the SRAM with no buffer. The
latest was u_fft_ctrl.state[1] at 2.635 ns. Without the log memory the spread
was 0.484 ns, the next earliest sink being u_fft_ctrl.u_bank1 B_CLK at 2.151
ns. The flow read setup slack of +0.859, +2.184 and +3.421 ns (wideband,
narrowband, shift) and hold of +0.146 ns (functional) and +0.115 ns (shift).

A trace of the latest branch at the slow corner in the wideband mode reaches
the mux at 9.222 ns (edge at 8.680 ns). The calibration gate takes 0.163 ns,
and ten builder buffers follow at 0.13 to 0.20 ns each, three of them of fanout
1 right behind the gate, to u_fft_ctrl.drain_count[1] at 11.064 ns.

**B3.** Commit 44575e7 puts one sg13g2_buf_4 behind any SRAM clock gate that no
root gate precedes. Only u_gss_search.u_log.u_cg.u_icg is such a gate. The
clock script read insertion of 2.641 ns (wideband), 2.626 ns (narrowband) and
2.513 ns (shift), and 0.512 ns of skew in every mode. The flow read setup slack
of +0.868, +2.191 and +3.421 ns (wideband, narrowband, shift) and hold of
+0.142 ns (functional) and +0.112 ns (shift). The project's equivalence check
(``make equiv``) on its placement ended EQUIVALENT. The metal-only change
mapped onto this base in a scratch run passed sign-off's frozen, equiv (60 s)
and rtl checks.

3. Insertion target
===================

The base aimed at 2.55 ns of insertion and missed it. The best of the attempts
that kept every other check is B3, at 2.641 ns, within the limit of 2.7 ns. A1
met the target at 2.546 ns but was abandoned for the equivalence of the change
(section 2).

The calibration branch is the deepest in the tree: the mux, the calibration
gate, up to ten builder buffers in a binary tree padded with buffers of fanout
1, then the unit gate and its buffer. The tree builder balances every other
branch against it, so the insertion of the whole tree follows that branch. The
placed trunk of A2 made it later, not earlier.

4. Kept base
============

The kept base is attempt B3: commit 44575e7, routed DEF 7_eco.def SHA-256
2d0784a47ef3. The clean clone's rebuild is still to confirm that DEF.

.. note::

   Sign-off figures of the kept base: see run 25.

The table sets B3's figures against release 1.3's. B3's are the flow's own
reports and the project's clock script, and release 1.3's come from run 22's
sign-off, so the two are not read by exactly the same command.

=============================  ==============  ==============  ====================================
Figure                         Release 1.3     B3              Cause where worse
=============================  ==============  ==============  ====================================
setup, wideband, slow          +0.782 ns       +0.868 ns
setup, narrowband, slow        +2.257 ns       +2.191 ns       not isolated beyond the tree and
                                                               placement moved with the FIR built
                                                               alone and the spares
setup, shift, slow             +3.522 ns       +3.421 ns       as narrowband
hold, fast                     +0.115 ns       +0.112 ns       worst in the shift mode, not
                                                               isolated
skew, each mode                0.462 ns        0.512 ns        not isolated beyond the tree and
                                                               placement moved with the FIR built
                                                               alone and the spares
insertion, latest register     2.603 ns        2.641 ns        the calibration branch sets it
                                                               (section 3), the move of the tree
                                                               not isolated further
=============================  ==============  ==============  ====================================

The power cases and the sign-off command were run on A1 only. B3 has neither
in this record.
