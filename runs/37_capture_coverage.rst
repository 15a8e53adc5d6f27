.. ---------------------------------------------------------------------------
.. 37_capture_coverage.rst : capture patterns for the register bank
.. ---------------------------------------------------------------------------

=================================================
Run 37: capture patterns for the register bank
=================================================

The register bank (u_reg_bank) holds the local configuration, coefficient
and interrupt registers on the hclk side, and the AHB slave in front of it
decodes the local writes. Run 30 sampled the stuck-at coverage of the capture
patterns at 70.7%, with the register bank at 15.0% (6 of 40 faults). This run
finds the cause, adds directed patterns that let the bank capture, and
measures the coverage again on the base netlist with the same draw of 1,000
faults.

1. Cause
========

In scan mode every clock root takes scan_clk (the block specification,
section 6.5), and hclk_root does so through u_hclk_test_mux. The capture edge
therefore reaches the bank already. The hclk pin is held at 0 and reaches no
register while scan_mode is 1, so a pulse on it in capture would change
nothing, and a capture clock of its own for hclk would need a change of the
design.

323 of the bank's 328 registers are clocked through u_reg_bank.u_write_gate.
Its test enable is scan_en, which is 0 in the capture cycle, and its enable
is the local write or the slave's reset. The reset term is 0 in scan mode,
because ahb_reset_n is hresetn or scan_mode. The write is set by five scan
registers: the slave's three phase bits and write_q, and the bridge's
auto_flight, which holds the bank while the configuration resend after a
core reset is in flight. A random load
sets it in 1 pattern of 32 (597 of 20,000 random states of the reference's
enable cone), and none of the 64 random patterns of seed 1 did. None of the
16 directed patterns did either, since they set only the root gates' cones.
The other five registers (irq_status[2:0], irq and synced) are clocked by
hclk_root directly and do capture.

A zero-delay run of the check at commit e2ad428 with the write gate watched
as a third gate gave the first line below. The second comes from a probe
module added to the check's own zero-delay run at that commit, which counted
the pulses at the gate's output while scan_en was 0. In that run 4 of the
bank's 328 registers changed in capture, all of them free-running.

.. code-block:: text

   FIGURE capture_gate_bank_random_closed 64
   probe: 0 capture pulses at the bank write gate

The same probe counted 24 pulses in the 96 patterns after the change, one in
each directed pattern that opens the gate.

In the sample before the change (section 4) the bank's 27 undetected faults
that reach a data input all lie in front of the gated registers: 26 on the
write enable multiplexers and the word decode, one on a D pin. Its 6
detected faults are all on scan, Q or reset pins.

2. Change
=========

``tests/scan/gate_patterns.py`` takes a new kind of directed pattern,
``load-LABEL``. Such a pattern opens every watched gate and sets the data
cone of one register behind the gate LABEL so that its data input can differ
from its loaded value. The search is the one that closes the root gates,
with the register's data cone added and the functional inputs left free. The
bench still drives them at random, so each bit of the selected word takes new
data with a probability of one half. The targets are spread over the
registers behind the gate in name order, so that successive patterns select
different words. A register whose data cone reaches an SRAM, a latch or a
register outside the chains is passed over. Nothing in the script names an
instance of this netlist.

The check now watches the bank's write gate as a third gate, and its
directed patterns are the following.

==========  =========  =========  ===========  ==========  ============================
Patterns    Kind       Live gate  Calibration  Bank write  Set by the search
                                  gate         gate
==========  =========  =========  ===========  ==========  ============================
0 to 63     random     open       open         closed      nothing
64 to 71    all        closed     closed       closed      the three enable cones
72 to 75    live       closed     open         open        the three enable cones
76 to 79    cal        open       closed       open        the three enable cones
80 to 95    load-bank  open       open         open        the enable cones and the
                                                           data cone of one bank
                                                           register
==========  =========  =========  ===========  ==========  ============================

Every directed pattern must have each gate that it does not close open, so
the live and calibration patterns now open the bank's write gate as well.
The capture keeps its one scan_clk edge with scan_en at 0, so no crossing
between clocks changes its order. The fault sample takes the first 32 random
patterns, which puts the directed ones at patterns 32 to 63.

The 16 load-bank targets fall in 15 of the bank's 22 written words. CTRL,
SETTLE, BAND_INB, COEF_A0, COEF_A1, COEF_B2 and COEF_B3 are not targeted.

3. Scan capture
===============

All five runs of the check passed with 0 mismatches, and the per-register
results were identical in all five. The zero-delay line was:

.. code-block:: text

   capture none: PASS; 64 random and 32 directed patterns, seed 1, 3519 registers compared, 320 left out, 0 mismatches, both values 99.55%, changed 79.11%, live closed in 12, 8988 of 8988 held, cal closed in 12, 21264 of 21264 held, bank closed in 8, 2584 of 2584 held, 0 SRAM check violations not judged, 26 s

The runs are listed below. The SDF was annotated whole at both corners, and
no timing check was violated at any cell, the SRAMs included.

==========  ==============  ============  ==========  ========
Run         Mean arrival    Inputs (ns)   Mis-        Time (s)
            (ns)                          matches
==========  ==============  ============  ==========  ========
none        0               10            0           26
slow        2.227           10            0           638
slow_early  2.227           0             0           656
fast        0.934           10            0           657
fast_early  0.934           0             0           581
==========  ==============  ============  ==========  ========

In each load-bank pattern the bench saw one pulse at the write gate's output
and 1 to 15 of the 323 registers behind it change. Over the whole run, 148 of
the bank's 328 registers changed at least once, against 4 at commit e2ad428,
and the share of all compared registers that changed rose from 74.79% to
79.11%.

4. Coverage
===========

``make fault-coverage`` drew the same 1,000 faults on the same 998 pins
before and after the change. The reports gave:

.. code-block:: text

   before: fault coverage: 709 of 1000 sampled faults detected, 70.9%, 95% Wilson interval 68.0% to 73.6%
   after:  fault coverage: 747 of 1000 sampled faults detected, 74.7%, 95% Wilson interval 71.9% to 77.3%

The table below gives both runs by unit. The unknown-only count (65) is the
same in both.

==============  ======  ===============  ===============  ============  ============
Unit            Faults  Detected before  Detected after   Before (%)    After (%)
==============  ======  ===============  ===============  ============  ============
g_spare         11      0                0                0.0           0.0
top level       123     57               60               46.3          48.8
u_ahb_slave     7       5                5                71.4          71.4
u_bw_fir        168     158              161              94.0          95.8
u_capture       34      16               17               47.1          50.0
u_cdc_bridge    53      37               37               69.8          69.8
u_chirp_gen     90      81               80               90.0          88.9
u_farrow        133     122              126              91.7          94.7
u_fft_ctrl      172     131              132              76.2          76.7
u_gss_search    62      23               23               37.1          37.1
u_phase_delay   23      10               13               43.5          56.5
u_reg_bank      40      6                28               15.0          70.0
u_spectrum_acc  84      63               65               75.0          77.4
all             1000    709              747              70.9          74.7
==============  ======  ===============  ===============  ============  ============

42 faults were found only after the change, 22 of them in the bank, each in
one of the live, calibration or load-bank patterns (patterns 40 to 63 of the
sample). Four faults found before are no longer found: three in gss_search
and fft_ctrl and one in chirp_gen. Each had been found first in pattern 42,
a live pattern whose state the search now sets differently to open the
bank's gate.

The bank's remaining misses are 7 undetected faults and 5 unknown only. Six
of the undetected ones are enable multiplexer and decode pins. Four of these
feed COEF_A1 and COEF_B3, which no load-bank pattern targets, and two feed
bits of TAU_RANGE and CORR_WB, which are targeted. The seventh is a RESET_B
stuck at 1, which no capture can see because reset is never asserted. The
five unknown-only faults are CLK pins stuck, whose registers stay unknown.

5. Seen to fail
===============

``make capture-faults`` passed, each of its seven runs failing for its
reason. The run on the bank gate's enable tied high is new and comes from the
same target. Like the calibration gate's, it is seen only by the pulses,
because every register behind the gate also loads under its word's own
enable.

.. code-block:: text

   capture-faults: flipped expected bit of register 0 seen to fail
   capture-faults: every register compared, the 320 left out seen unknown in the reference
   capture-faults: expected values with the live gate forced open seen to fail, 3345 mismatches, all in directed patterns
   capture-faults: netlist with two chain registers exchanged seen to fail
   capture-faults: live gate's enable tied high seen to fail, left open in 12 patterns, 3345 mismatches
   capture-faults: cal gate's enable tied high seen to fail, left open in 12 patterns, 0 mismatches
   capture-faults: bank gate's enable tied high seen to fail, left open in 8 patterns, 0 mismatches

``make fault-self-tests`` passed. The stuck scan input at chain 0, position
251 was detected in pattern 0 with 247 mismatches, and the spare XOR input
stuck at its tie value was not detected in any pattern. With a detectable
fault in its place (``FAULT_SPARE=fanout10113/X=0``), the spare test failed:

.. code-block:: text

   fault self-test: fanout10113 X stuck-at-0: detected (exit 1, 6 mismatches, stopped at pattern 0), undetected expected
   fault coverage: FAIL, 1 of 1 faults not undetected

6. Inputs and commands
======================

The runs read copies of the main build's files, listed below.

======================  ==============  ==========================================
File                    SHA-256 prefix  Use
======================  ==============  ==========================================
7_eco.v                 065c3d9dd75b    netlist under test, fault population
7_eco.odb               c88c0397f7c0    chain definition
7_eco.def               2d0784a47ef3    layout, for the SDF and port budgets
synth/txcal.v           261a550bc6bd    reference and cones
sdf/slow.sdf            fd94e400a73d    slow corner delays
sdf/fast.sdf            bf268f1ec66c    fast corner delays
======================  ==============  ==========================================

The SDF that the copy held had been written from another DEF, so ``make
sdf`` wrote it again (196 s). The coverage before the change ran at commit
e2ad428 and every other run with the scripts of commit f87167a::

    make sdf SDF_THREADS=1
    make fault-coverage
    make check-capture-netlist CAPTURE_THREADS=1
    make capture-faults CAPTURE_THREADS=1
    make fault-self-tests
    make fault-self-spare FAULT_DIR=<build>/checks/fault_bad FAULT_SPARE=fanout10113/X=0

The fault batches took 2,712 s before and 2,745 s after, three runs at a
time, on a machine that was running other work.

7. Not covered
==============

- The figures are those of the base netlist of release 1.5. The netlist of
  release 1.6, with CLIPPED and the spare flip-flops in the chains, needs
  ``make fault-coverage`` and ``make check-capture`` again.
- Seven of the bank's written words are not targeted by the 16 load-bank
  patterns, and one draw of faults and one seed of patterns were run.
- gss_search stays at 37.1%. Its clock gates were not looked at.
- The four faults lost in pattern 42 were not looked at further.
