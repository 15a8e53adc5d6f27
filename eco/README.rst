.. ---------------------------------------------------------------------------
.. README.rst : metal-only change of release 1.5 as patches
.. ---------------------------------------------------------------------------

==========================
txcal metal-only change
==========================

1. Change
=========

Release 1.5 is the spare-cell base of commit 44575e7 with one metal-only
change (the block specification, section 8.5), the change of release 1.4
(commit 187658c) made again as METAL 2. The change adds
STATUS.CLIPPED (STATUS bit 4), which a clamped valid word on tx_env sets, and
CMD.CLEAR_CLIP (CMD bit 5), which clears it unless a clamp comes in the same
core cycle (section 2.7). It also sets the METAL field of REVISION to 1, so
REVISION reads 0x00000101, and the second change of 04_metal2.patch sets it
to 2 (0x00000102). Its two registers take spare flip-flops of the
base, and its gates are mapped onto spares of the base's routed database and
routed on Metal2 to Metal4.

The head holds the base's RTL, model and testbench, so that make rebuilds the
base's database from the tree as it is. The change to the database is the
metal-only stage, a script run on that database. Every change to the RTL, the
model and the testbench stands here as a patch instead.

2. Patches
==========

The patches are listed below in the order in which they are applied.

==================  ==============================================================
Patch               Change
==================  ==============================================================
01_rtl.patch        rtl/cdc_bridge.v, farrow.v, reg_bank.v and txcal.v as at commit
                    187658c: the flag and its clear in the bridge, the clamp output
                    of the Farrow stage and env_clip_q beside tx_env, METAL 1, and
                    the two spare flip-flops taken
02_model.patch      the clip flag of the reference model's live path, with the
                    clear as an input, and its model check
03_bench.patch      REVISION 0x00000101, the clip run and +test=clip in design.json,
                    tests/clip/clip_rule.sv, which checks the same-cycle rule inside
                    the bridge, and the testbench README
04_metal2.patch     METAL 2, so REVISION reads 0x00000102, with the bench and its
                    README, and the spare flip-flops of groups 19 and 20 taken in
                    place of those of groups 16 and 17
==================  ==============================================================

Each patch opens with a few lines of text, which patch skips. After the first
three the copy's rtl/ equals that of commit 187658c byte for byte. The fourth
makes the second metal-only change on the same base, whose registers take
spares within the reach of every pin they connect (run 32). The model patch
leaves tests/cases as they are, because no case uses the flag.

3. Application
==============

make copies the committed tree without build/, .git, runs/ and doc/ into
build/metal/src and applies every ``eco/*.patch`` there in name order with
``patch -p1`` from the copy's root. The copy is then built and checked like
the head. The same can be done by hand::

    mkdir -p build/x
    tar --exclude=./build --exclude=./.git --exclude=./runs --exclude=./doc -cf - . | tar -xf - -C build/x
    for p in eco/*.patch; do patch -d build/x -p1 < $p; done
    cd build/x && make model-test bench

A patch that no longer applies stops patch with an error, and the copy must
then be made again from a clean tree. A change to the base's RTL, model or
testbench at the head can move the context of these patches, so the copy is
made and tested again after every such change.

4. Results
==========

The copy was made by hand as above at commit a382eb2 and run with THREADS=2.
The results are listed below.

=====================================================  ===========================================
Command, in the copy                                   Result
=====================================================  ===========================================
make model-test                                        13 of 13 checks pass, clip_flag among them
make cases                                             tests/cases as at the head
make bench                                             12 of 12 runs pass in 16.4 s, clip 0.16 s
make bench with tests/clip/clip_rule.sv added to       12 of 12 pass in 15.6 s, and the clip run
BENCH_FILES                                            has one edge with a clamp in the cycle of
                                                       a clear, of 2,002 edges checked
make bench with tests/faults/clear_wins.patch          12 of 12 pass, since the ports cannot show
applied                                                the fault
the same with tests/clip/clip_rule.sv added to         11 pass, and clip fails on "clamp in the
BENCH_FILES                                            cycle of CLEAR_CLIP" alone
=====================================================  ===========================================

The testbench README, as the bench patch makes it, gives the clip run and the
checker in full (sections 2 and 5).

5. Limits
=========

The points below bound what the patches give.

- The copy holds no doc/, while design.json names doc/specification.rst as the
  specification. In a copy made as above, the sign-off command's design check
  (``--only design,bench``) failed on that file alone, and its bench check
  passed all 12 runs.
- The same-cycle rule is read inside the bridge, by names that only the RTL
  has. The sign-off command fails a bench that reaches inside the design and
  also runs the bench on the flattened netlist, so the checker is kept out of
  design.json and runs only with the BENCH_FILES given above.
