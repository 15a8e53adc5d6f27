.. ---------------------------------------------------------------------------
.. 19_signoff_1_2.rst : release 1.2, sign-off from a clean clone
.. ---------------------------------------------------------------------------

==================================================
Run 19: sign-off of release 1.2 from a clean clone
==================================================

Release 1.2 adds tests to release 1.1 and changes no RTL, constraint or
layout file. Its bench gained the seeded rate-change run, so the sign-off
command's bench, gate-level, coverage and mutant checks had to run again, and
the project's checks gained the SDF, the timing simulation, the scan capture
and the rate-mux checks at three corners.

1. Command
==========

A fresh clone of commit bd6b560, with build/ a plain folder inside the clone
and an empty HOME, ran::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

That is synthesis, every layout stage to the ECO stage's GDS, the whole
sign-off command with the kit's extra DRC rules and the record option, the
project's checks on the routed database and the hand-off views with their
checks. It started at 22:04:55 and ended at 22:47:44 (43 minutes), with make's
exit status 0. The routed DEF is run 17's (SHA-256 prefix 4281b08991c7), and
runs/signoff.csv, which the record option wrote again, came out unchanged.

2. Sign-off command
===================

The clone has no lock folder beside it, so the lock check had nothing to
compare and the record check only wrote the figures. The lock and the record
were judged in run 20. The verdict lines were:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 22 s
   PASS  slack        60 of 60 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  gatesim      22 of 22 items passed, 316 s
   PASS  power        6 of 6 items passed, 337 s
   PASS  mutants      2 of 2 items passed, 501 s
           note: survivor 111 (control): rtl/fft_ctrl.v:227: '!mem_addr[8]' stuck at 1, in the logic of u_fft_ctrl.rd_en0
   PASS  lvs          13 of 13 items passed, 573 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS txcal: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The gate-level check ran the eleven bench runs, rate_random with seeds 1 to 8
among them, on the synthesized and the routed netlists from three random
starts and from all ones. The figures are those of run 17: power 40.884 mW,
setup +0.712, +2.133 and +3.414 ns, hold +0.065 ns, static drop 0.106%.

3. Project checks
=================

The project's checks on the routed database all passed. Their main lines:

.. code-block:: text

   FIGURE clock_insertion_wideband_ns 2.519
   FIGURE clock_skew_wideband_ns 0.481
   mux: clean in 3 modes at 3 corners
   FIGURE scan_chains_failed 0
   FIGURE reset_unknown_or_valid_samples 0
   sdf: build/txcal/sdf/slow.sdf and fast.sdf in 82 s
   capture none: PASS; 64 patterns, seed 1, 3504 registers compared, 320 left out, 0 mismatches, both values 99.46%, changed 75.00%, 0 SRAM check violations not judged, 12 s
   capture slow: PASS; 64 patterns, seed 1, 3504 registers compared, 320 left out, 0 mismatches, both values 99.46%, changed 75.00%, 0 SRAM check violations not judged, 363 s
   capture fast: PASS; 64 patterns, seed 1, 3504 registers compared, 320 left out, 0 mismatches, both values 99.46%, changed 75.00%, 0 SRAM check violations not judged, 335 s
   check-timing-sim: 76 s for 66 simulations
   timing-sim: 66 passed, 0 failed
   check-sdf-extraction: slow.spef equals build/signoff/txcal/parasitics/slow_1p08V_125C.spef but for its date
   check-sdf-extraction: fast.spef equals build/signoff/txcal/parasitics/fast_1p32V_m40C.spef but for its date
   pass models: 1400 figures of 4 models within 20 ps or 2%, insertion within 12.0 ps after derate

The 150 rate-mux checks were met at every corner, the least being the hold of
the enable of u_spectrum_acc's clock gate 20 at the fast corner, +0.390 ns in
each mode. The timing simulation ran the live run and rate_random seeds 1 to
32 at the slow and fast corners, and the scan capture 64 patterns at zero
delay and at both corners.

4. Not run
==========

The typical corner is not simulated with SDF. The use-case power, the IR
sweep and the pictures were not made again, because the layout is run 17's.
