.. ---------------------------------------------------------------------------
.. 21_root_gate_layouts.rst : layout attempts with the gates near the root
.. ---------------------------------------------------------------------------

=====================================================
Run 21: layout attempts with the gates near the root
=====================================================

Release 1.3 puts two clock gates at the core clock root (block specification,
section 8.3) in front of the unit gates that synthesis infers. The netlist is
that of commit e273802 (30,602 cells from synthesis, 3,839 registers); the
outline, floorplan, pins and power grid are release 1.1's. This record keeps
each attempt that decided something about the clock tree, in the order they
were made. The design review record, release 1.3, finding G1, had put the
insertion limit at risk: each gate adds about 0.25 ns at the slow corner,
against 0.181 ns of margin in release 1.1.

1. How the attempts were judged
===============================

Trials at the tree step ran stages 1 to 3 of a modified copy of the flow with
4 threads, and read every register clock pin's arrival at the slow corner in
the wideband constraints with placement estimates (``estimate_parasitics
-placement``). These estimates run about 0.2 ns later than the routed figures:
release 1.1's netlist gave 2.740 ns at this step and 2.519 ns routed. Routed
attempts ran stages 1 to 6 (or 7) and were read on the router's extraction,
and the kept ones with the project's clock script after the ECO stage. Slew at
the register clock pins was read at the typical corner, where the sign-off
command holds it to 150 ps.

2. Trials at the tree step
==========================

=====  =========================  ===================================  ===========  ==============================
Trial  Root gates                 Unit gates and other settings        Latest (ns)  Outcome
=====  =========================  ===================================  ===========  ==============================
T1     where the placer put them  tree builder's own tree              2.941        over the limit
       (centre of the die)
T2     beside the mux             tree builder's own tree              3.094        the gates' trees start from
                                                                                    the corner and take ten levels
T3     beside the mux             gates marked as leaves               2.977        1.0 ns of slew at a register:
                                  (set_cts_config -leaf_gates)                      rejected
T4     placer                     gates marked as leaves               3.116        as T3
T5     beside the mux             -distance_between_buffers 800        3.094        no change
T6     placer                     -clone_clock_gates                   2.941        no change
T7     placer                     -max_skew 0.55                       2.961        no gain
T8     placer                     one sg13g2_buf_8 behind each gate    2.908
T9     beside the mux             one sg13g2_buf_8 behind each gate    2.759        best of the step
T10    beside the mux             one sg13g2_buf_16 behind each gate   2.897        the larger input slows the gate
T11    beside the mux             buffer at its registers' centre      2.950        the gate drives the long wire
=====  =========================  ===================================  ===========  ==============================

The paths behind the latest registers showed why. The tree builder roots each
unit gate's net on a buffer and then drives its at most eight registers
through leaf buffers, two levels where one serves, and it balances every
branch against the deepest, which is now a register behind two gates: the mux,
two builder buffers, the calibration gate, seven levels to the unit gates, the
unit gate and its two buffers. Shorter branches are padded with small buffers
at one spot to match.

3. Routed attempts
==================

========  ===============================================  ==========  ===========  =========  ===============================
Attempt   Change on the one before                         Latest      Skew (ns)    Clock      Outcome
                                                           (ns)                     slew (ps)
========  ===============================================  ==========  ===========  =========  ===============================
L1        T9, with the unit gates' buffers in the clock    2.860       0.488        -          the down-sizing judged each
          script's down-sizing (commit 0ff0ced's first                                         buffer at its own output and
          form)                                                                                left the branches slower
L2        unit gates' buffers kept out of the down-sizing  2.742       0.490        156        6 clock pins over 150 ps
          and stepped up by their registers' slew
          (commit 0ff0ced)
L3        root gates on the mux output itself, the rest    2.631       -            156        same 6 pins: a unit gate 550 um
          of the core clock behind one buffer beside it                                        from its registers
L4        each unit gate and its buffer moved to the       2.677       0.491        108        calibration 42.05 mW, over the
          centre of its registers (commit 6264f2a)                                             goal of 42.0 mW
L5        the bridge's load and send gates also centred    2.681       -            108        setup +0.780 ns against +0.852:
                                                                                               rejected
L6        L4 with sg13g2_buf_4 behind each unit gate       2.603       0.462        -          kept
          (commit 20e79cc)
L7        L4 with sg13g2_buf_2                             2.701       -            -          80 steps up for slew, over the
                                                                                               limit
========  ===============================================  ==========  ===========  =========  ===============================

The latest-register figures of L1, L2, L4, L5 and L6 are the project's clock
script after the ECO stage; those of L3 and L7 are the same read of 6_finish.
L2 to L7 ran with 8 threads except L3 (4); L4 at 4 threads (stage 6) and at 8
threads gave the same database.

The commit message of 0ff0ced compares T1's figure at the tree step (2.94 ns)
with L2's routed figure (2.74 ns); the two are not read the same way, and the
routed figure of T1's settings was not taken.

4. Kept layout
==============

Layout L6: commit 20e79cc, routed DEF 7_eco.def SHA-256 b5955acdddc2, built by
``make finish THREADS=8``. The project's clock script after the ECO stage reads
insertion 2.603 ns (wideband), 2.574 ns (narrowband), skew 0.462 ns in every
mode. A run of the sign-off command with ``--only slack,clocks,electrical,power
-j 8`` on it passed all four groups: setup +0.782 ns (wideband), hold +0.115
ns, power 41.257 mW on the sign-off workload. Against release 1.1:

=============================  ==============  ==============  ================================
Figure                         Release 1.1     L6              Cause where worse
=============================  ==============  ==============  ================================
wideband setup, slow           +0.712 ns       +0.782 ns
hold, fast                     +0.065 ns       +0.115 ns
skew, each mode                0.481 ns        0.462 ns
insertion, latest register     2.519 ns        2.603 ns        a second gate on every branch of
                                                               the calibration units and one on
                                                               the live path (G1); 97 ps left
calibration power, typical     40.88 mW        41.26 mW        the 313 unit gate buffers and the
                                                               two root gates, +0.9%
=============================  ==============  ==============  ================================

The whole sign-off run and the project's own checks on this layout are run
22's record.
