.. ---------------------------------------------------------------------------
.. 48_signoff_record_1_6.rst : release 1.6's sign-off record, one make signoff
.. ---------------------------------------------------------------------------

==========================================================================
Run 48: release 1.6's sign-off record, one uninterrupted make signoff
==========================================================================

Run 45 signed off release 1.6's layout, but its make signoff failed the faults
group on a full disk, and only the sign-off command was run again afterwards.
This run is one make signoff that ran through without a restart, with the
power by use case and the sampled fault coverage run afterwards in the same
build. It changes no RTL, constraint, flow, test or limit. It was release 1.6's
sign-off record until run 50 signed off the layout with the mends of the RTL.

1. Setting
==========

- Commit: 66759a0, which differs from run 45's commit (090a96b) in documents,
  run records, pictures and runs/signoff.csv only. The last drops the rows of
  txcal_metal, release 1.5's metal configuration, which the head no longer has.
- Clone: a clean clone of the head in /work/rel18, beside the lock, with
  build/ a link to an empty folder under /var/cache, and an empty HOME.
- Disk: the old build folders of earlier sessions (about 4 GB) were deleted
  first. The build folder (/var/cache) and the folder where the sign-off
  command copies the project for its faults (/var/tmp) are on the same file
  system, which had 127.8 GB free at the start. Run 45's peak use was not
  measured; it is known only to have exceeded the space then free. This run's
  use, sampled with df every 20 s from the start of make signoff to the end of
  the fault coverage, peaked at 11.4 GB above the start, so at least 116.4 GB
  stayed free. A peak shorter than 20 s would not be seen.
- Commands, in order::

     make signoff THREADS=8 SYNTH_THREADS=8 SIGNOFF_ARGS=--record
     make power-cases
     make fault-coverage

  make signoff took 83 minutes and exited 0. The fault coverage used the
  defaults of run 30: 1,000 faults, seed 1, 32 patterns, 3 jobs.

2. Result
=========

make signoff built the layout from synthesis (30,510 cells) and wrote
7_eco.def with SHA-256 prefix 5f2d06582786, the digest that run 45 and the
working build gave. Its sign-off run ended::

   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  drc          3 of 3 items passed, 1454 s
   PASS  faults       13 of 13 items passed, 463 s
   SIGNOFF PASS txcal: 31 passed; not applicable: frozen, levels, record

With --record, the record check writes runs/signoff.csv and compares nothing.
The 16 figures it wrote equal the committed ones, so the file did not change.

Every own check passed (11 of 11 targets of make checks):

- utilization and die ratio: met at every stage (54.58% after routing, 1.5:1);
- clock insertion and skew: 2.222, 2.187 and 2.088 ns, skew 0.273 ns in each
  mode;
- rate mux checks: clean in 3 modes at 3 corners;
- scan shift at zero delay: 8 of 8 chains (longest 485);
- four-state reset check: RTL, synthesis and the stitched netlist, each with 0
  unknown or valid samples of 6,000;
- scan capture: none, slow, fast, slow_early and fast_early, each 0 mismatches
  with 3,554 registers compared;
- timing simulation: 153 of 153 in 236 s;
- SDF parasitics: equal to sign-off's at three corners but for their dates;
- rate mux allowance: 1.120 ns slow and 0.427 ns fast, within 1.2 ns;
- scan shift with SDF: 6 of 6;
- METAL tie flips: the base word and 8 bits, 9 of 9.

The power by use case gave 5 of 5 cases, and its calibration case lies within
0.009% of this run's sign-off power. The fault coverage detected 763 of
1,000 sampled faults, 76.3% (95% Wilson interval 73.6 to 78.8%), with 44
unknown only, 193 undetected and 0 not run, and the register bank at 61.9%; its
report equals run 45's but for one blank line. make clip-rule, run in the same
build, gave 12 of 12 runs as required.

3. Against run 45
=================

One line per item. "Equal" means equal in every printed digit.

=========================================  ======================  ======================
Item                                       Run 45                  Run 48
=========================================  ======================  ======================
7_eco.def SHA-256 prefix                   5f2d06582786            5f2d06582786
power, sign-off workload, typical          41.064 mW               41.064 mW
idle power, wideband and narrowband        2.133 and 1.582 mW      2.133 and 1.582 mW
setup slack, wideband, slow                +0.864 ns               +0.864 ns
setup slack, narrowband, slow              +2.936 ns               +2.936 ns
setup slack, shift, slow                   +3.389 ns               +3.389 ns
hold slack, all modes                      +0.136 ns               +0.136 ns
clock insertion                            2.222 ns                2.222 ns
clock skew                                 0.273 ns                0.273 ns
static IR drop                             0.138%                  0.138%
rate mux checks                            clean                   clean
rate mux allowance, slow                   1.120 ns                1.120 ns
timing models against the block            pass, 2,088 figures     pass, 2,088 figures
committed views against rebuilt            14 of 14                14 of 14
scan shift, zero delay; with SDF           8 of 8; 6 of 6          8 of 8; 6 of 6
scan capture                               0 in 5                  0 in 5
timing simulation                          153 of 153              153 of 153
control outputs after each reset           none unknown            none unknown
METAL tie flips                            9 of 9                  9 of 9
bridge checkers (make clip-rule, CI)       12 of 12                12 of 12
DRC, LVS, antennas                         clean                   clean
sign-off groups; faults                    31 (second pass); 13    31 (first pass); 13
own checks                                 11 of 11                11 of 11
power, calibration case                    41.061 mW               41.061 mW
power, live wideband and narrowband        12.053 and 8.639 mW     12.053 and 8.639 mW
power, idle leakage                        0.00866 mW              0.00866 mW
sampled coverage (95% Wilson)              76.3% (73.6 to 78.8)    76.3% (73.6 to 78.8)
register bank coverage                     61.9%                   61.9%
=========================================  ======================  ======================

Every figure equals run 45's, since the layout is the same (equal digest)
and only documents, run records, pictures and runs/signoff.csv changed
between the two commits. The differences are in how the figures were got:

- Sign-off groups: run 45's first sign-off pass failed faults on a full disk,
  and its 31 groups are from a second pass of the sign-off command alone. Run
  48's 31 groups are from the make signoff's own pass.
- Power by use case and coverage: run 45 took them from the working build of
  247a20f on the same layout; run 48 took them from its own build.
- Bridge checkers: run 45's figure is from CI of 21b8a29; run 48 ran make
  clip-rule in its own build.
- Run times differ (timing simulation 236 s against 258 s, fault coverage
  2,628 s), and so do the simulation seconds of the power cases. No figure
  depends on them.

4. Worst paths
==============

``make path-excerpts`` on this run's reports printed the same six paths as run
45's record gives, stage for stage and to the last digit (compared with diff).
