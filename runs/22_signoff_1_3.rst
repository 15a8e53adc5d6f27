.. ---------------------------------------------------------------------------
.. 22_signoff_1_3.rst : release 1.3, sign-off from a clean clone
.. ---------------------------------------------------------------------------

==================================================
Run 22: sign-off of release 1.3 from a clean clone
==================================================

Release 1.3 stops the live path and the calibration units at the core clock
root between uses (block specification, section 8.3), with a new layout from
the new netlist (run 21, attempt L6). Its own checks gained the second
testbench in the timing simulation, the new gate outputs as clock roots, scan
capture patterns with the root gates closed, and the check of the rate mux's
allowance with the derates.

1. Command
==========

A fresh clone of commit 9b94bb2, with build/ a plain folder inside the clone
and an empty HOME, ran::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

That is synthesis, every layout stage to the ECO stage's GDS, the whole
sign-off command with the kit's extra DRC rules and the record option, the
project's checks on the routed database and the hand-off views with their
checks. It started at 01:40:49 and ended at 02:27:37 (47 minutes), with make's
exit status 0. The routed DEF equals attempt L6's (SHA-256 prefix
b5955acdddc2), built in the main folder from commit 20e79cc. runs/signoff.csv,
which the record option wrote, is committed as bf8edce.

2. Sign-off command
===================

The clone has no lock folder beside it, so the lock check had nothing to
compare and the record check only wrote the figures; run 23 judged both. The
verdict lines were:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  slack        60 of 60 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  gatesim      22 of 22 items passed, 334 s
   PASS  power        6 of 6 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 523 s
           note: survivor 6 (all): rtl/live_input.v:26: u_live_input.valid_out is never reset
           note: survivor 16 (all): rtl/txcal.v:484: drain_left[1] inverted (Yosys's $aldff, pin Q, bit 1 of 5)
           note: survivor 30 (all): rtl/cdc_bridge.v:316: u_cdc_bridge.req_new stuck at 0 in 'req_new & commit', in the logic of u_cdc_bridge.shadow_load
           note: survivor 111 (control): rtl/fft_ctrl.v:227: '!mem_addr[8]' stuck at 1, in the logic of u_fft_ctrl.rd_en0
   PASS  ir           2 of 2 items passed, 523 s
   PASS  lvs          13 of 13 items passed, 594 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS txcal: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The coverage and mutant checks count the second testbench as the extra bench;
the design's own bench alone caught 27 of 30 and 19 of 20 and reached 99.2% of
lines and 97.4% of branches, which is what binds at a release. Survivors 6, 16
and 30 are in the testbench's pending list with their reasons.

=========================================  ================  ================
Figure                                     Release 1.1       Run 22
=========================================  ================  ================
setup, wideband 8.680 ns, slow             +0.712 ns         +0.782 ns
setup, narrowband 13.020 ns, slow          +2.133 ns         +2.257 ns
setup, shift 40 ns, slow                   +3.414 ns         +3.522 ns
hold, every mode and corner                +0.065 ns         +0.115 ns
power, sign-off workload, typical          40.884 mW         41.257 mW
static drop, VDD, 60 um chip grid          0.106%            0.120%
cell area                                  557,520 um2       562,088 um2
synthesized cells                          30,569            30,595
=========================================  ================  ================

Hold is the ECO stage's repair on the sign-off extraction with a margin of
0.10 ns (the run record "ECO hold repair on the sign-off extraction"); the
worst hold is in the shift mode at the fast corner, and the wideband and
narrowband modes read +0.145 ns there.

3. Project checks
=================

Every check of ``make checks`` and ``make views`` passed on the routed
database. Their main figures, condensed from the log (check name, verdict, and the figures that the log prints beside it):

.. code-block:: text

   utilization: 1_floorplan met (and 2_place, 3_cts, 5_route)
   clock report: wideband met (insertion 2.7 ns, skew 0.6 ns)       2.603 ns, 0.462 ns
   clock report: narrowband met                                     2.574 ns, 0.462 ns
   clock report: shift met                                          2.478 ns, 0.462 ns
   mux: clean in 3 modes at 3 corners                               240 checks, least +0.310 ns (gate hold, fast)
   chains: 8 chains, 3839 registers                                 FIGURE scan_chains_failed 0
   FIGURE reset_unknown_or_valid_samples 0
   capture none: PASS; 64 random and 16 directed patterns, 3519 registers compared, 320 left out, 0 mismatches
   capture slow: PASS; (the same counts), 387 s
   capture fast: PASS; (the same counts)
   timing-sim: 76 passed, 0 failed
   check-sdf-extraction: slow.spef and fast.spef equal the sign-off command's but for their date
   check-allowance: PASS at 2 corners, allowance 1.2 ns             slow 0.942 ns derated, fast 0.359 ns
   pass scan chains: 8 chains, 3839 registers, 325 clock gates on scan_en
   pass txcal.lef: 204 signal pins (and each timing view)

In the directed capture patterns the live gate was closed in 12 and held 8,988
of 8,988 register bits, and the calibration gate was closed in 12 and held
21,264 of 21,264, with no pulse at either gate's output. The timing simulation
ran the live run, the 32 rate seeds and the second testbench's five runs at the
slow and fast corners. The rate mux's crossings with the derates sum to 0.942
ns at the slow corner on this layout, 27% below the allowance of 1.2 ns that
the specification states (release 1.1's layout: 1.073 ns).

4. What was not run here
========================

- The equivalence check of the placed netlist is part of ``make check`` (CI),
  not of ``make signoff``. Since release 1.3 it wires the two root gates
  through in both designs, because with them in place it ends undecided
  (``make equiv-full``; the testbench README, open points).
- The power by use case and the IR sweep are not part of ``make signoff``;
  their records give their runs on this layout.
