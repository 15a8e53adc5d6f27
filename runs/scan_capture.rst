.. ---------------------------------------------------------------------------
.. scan_capture.rst : scan capture simulation of the routed netlist
.. ---------------------------------------------------------------------------

=============================================
Scan capture simulation of the routed netlist
=============================================

Until this record the chains of the routed netlist had only been shifted. A
capture cycle had never been simulated, so nothing showed that a pattern loaded
by the chain definition ends up in the registers it names, that one capture
edge with scan_en low clocks the functional logic as the design intends, and
that the unload returns what was captured. ``make check-capture`` now does
this on the routed netlist of run 17 (release 1.1), at zero delay and with SDF
at the slow and fast corners.

The bench, ``tests/scan/tb_capture.sv``, runs each pattern as the integration
notes give the test protocol (section 6). All eight chains load at the 40 ns
scan_clk period with scan_en at 1, the functional inputs take new random values
and hold them, one scan_clk edge captures with scan_en at 0, and the unload
shifts out while the next pattern loads. scan_mode is 1, clk_wb, clk_nb and
hclk are 0, and core_rst_n and hresetn are 1 throughout. rate_nb is driven
with the functional inputs. Every captured bit is compared with the
synthesized netlist before scan insertion (``synth/txcal.v``). Its registers
carry the same instance names, so the bench sets each one by name to the value
that the chain definition puts into it, gives that netlist one scan_clk edge
and reads the registers back. The netlist under test therefore does not
predict its own result.

1. Inputs
=========

The runs used the signed-off layout of run 17, copied into a build folder of
its own (``<build>`` below). The bench and the check were those of commit
fdcc786. The register lists were then written again by the next commit's
script, which only wraps their paragraphs.

======================  ==============  ==========================================
File                    SHA-256 prefix  Use
======================  ==============  ==========================================
7_eco.v                 3f9462e09332    netlist under test
7_eco.odb               cd269cc30fa2    chain definition, by the view's tracer
7_eco.def               4281b08991c7    mean scan_clk arrival and port budgets
7_eco.spef              7f37397a984c    the same
synth/txcal.v           d4a8676dbdd3    reference
sdf/slow.sdf            00325a07fb29    slow corner delays (development SDF)
sdf/fast.sdf            594527e04c32    fast corner delays (development SDF)
======================  ==============  ==========================================

The chain definition is written from the database by
``tests/scan/chain_view.tcl`` with the views stage's own tracer, so the bench
loads the chains as the hand-off view gives them, not as its netlist happens to
be stitched. It was byte for byte the view of run 17
(``<build>/views/scan_chains.csv``). The chain lengths traced from scan_out
back through the netlist (``tests/scan/chains.tcl``) agreed with it.

The SDF target of the flow had not landed when these runs were made. The two
SDF files were therefore written for development only, in the build folder, by
the timer from 7_eco.def and the flow's own extraction 7_eco.spef, with the
shift mode's constraints read for the input drivers (write_sdf, one session a
corner). They carry no derates, since an SDF written without the constraints
differed only in the 423 lines of the input buffers' arcs. They do not come from the
sign-off extraction. The
check reads ``<build>/sdf/slow.sdf`` and ``fast.sdf``, the names of that
target, and these runs should be repeated once it writes them. The simulator
matched all 35,106 cells of each SDF and applied every delay, but 7,664 of its
76,050 timing checks were not applied (section 5).

2. Commands
===========

The check and its failure runs were made as follows::

    make check-capture BUILD=<build>
    make capture-faults BUILD=<build>
    make check-capture BUILD=<build> CAPTURE_SEED=2 CAPTURE_DIR=<build>/checks/capture_seed2
    make check-capture BUILD=<build> CAPTURE_SEED=3 CAPTURE_CORNERS=none \
        CAPTURE_DIR=<build>/checks/capture_seed3

``CAPTURE_CORNERS`` defaults to ``none slow fast`` and ``CAPTURE_PATTERNS`` to
64. The run ``none`` is at zero delay, without the cells' specify blocks. At a
corner the SDF is annotated on the netlist under test, with the late figures
at the slow corner and the early ones at the fast corner.
``tests/scan/shift_timing.tcl`` reads the shift mode's constraints in the timer
on the same layout and gives the mean scan_clk arrival at the registers and
the budgets that the constraints set on the ports. The bench drives scan_in,
scan_en and the functional inputs at the input budget after each scan_clk edge
plus the mean arrival, and samples scan_out at the output budget before the
next edge plus the mean arrival. The figures used are listed below.

======  ==============  =============  ====================  ==============
Corner  Mean arrival    scan_in,       Functional inputs     scan_out
        (ns)            scan_en (ns)   (ns)                  (ns)
======  ==============  =============  ====================  ==============
none    0               10             10                    10
slow    2.153           10.000         10.000                10.000
fast    0.914           10.000         10.000                10.000
======  ==============  =============  ====================  ==============

So at the slow corner the inputs change 12.153 ns after each scan_clk edge at
the port and scan_out is read 32.153 ns after it. The zero-delay run uses the
bench's defaults of 10 ns.

3. Results
==========

Each corner prints one verdict line and fails on any mismatch, any unknown
expected bit, an SDF not annotated whole or a timing-check violation outside
the SRAMs. The check's log for seed 1 ends:

.. code-block:: text

   capture none: PASS; 64 patterns, seed 1, 3504 registers compared, 320 left out, 0 mismatches, both values 99.46%, changed 75.00%, 0 SRAM check violations not judged, 14 s
   capture slow: PASS; 64 patterns, seed 1, 3504 registers compared, 320 left out, 0 mismatches, both values 99.46%, changed 75.00%, 0 SRAM check violations not judged, 343 s
   capture fast: PASS; 64 patterns, seed 1, 3504 registers compared, 320 left out, 0 mismatches, both values 99.46%, changed 75.00%, 1793460 SRAM check violations not judged, 339 s

The runs are summarized below. A register counts under both values when it
captured a 0 in one pattern and a 1 in another, and under changed when its
captured value differed from its loaded value at least once.

====  ========  ========  ==========  ==========  ========  ===========  =======  =========
Seed  Corner    Patterns  Registers   Bits        Mis-      Both values  Changed  Time (s)
                          compared    compared    matches
====  ========  ========  ==========  ==========  ========  ===========  =======  =========
1     none      64        3,504       224,256     0         99.46%       75.00%   14
1     slow      64        3,504       224,256     0         99.46%       75.00%   343
1     fast      64        3,504       224,256     0         99.46%       75.00%   339
2     none      64        3,504       224,256     0         99.29%       77.57%   15
2     slow      64        3,504       224,256     0         99.29%       77.57%   309
2     fast      64        3,504       224,256     0         99.29%       77.57%   336
3     none      64        3,504       224,256     0         99.49%       77.60%   18
====  ========  ========  ==========  ==========  ========  ===========  =======  =========

The per-register results of seed 1 (``registers.txt``) are identical at the
three corners. No timing-check violation was reported at any cell other than
the SRAMs, where seed 2 gave 1,788,909 at the fast corner (section 5). The
whole seed-1 check took 12 min 24 s of wall time (10 min 21 s in an earlier
identical run on a less loaded machine), nearly all of it in the two SDF runs,
each on one processor although four threads were allowed. It runs in ``make
signoff`` as part of ``checks``.

The table below gives the seed-1 results by unit, as
``tests/scan/capture_summary.py`` tables ``registers.txt`` of the zero-delay
run.

====================  ========  ===========  =======  ========
Unit                  Compared  Both values  Changed  Left out
====================  ========  ===========  =======  ========
top level             2         2            2        0
u_ahb_rst_core_sync   2         1            2        0
u_ahb_slave           48        48           13       0
u_bw_fir              303       303          303      0
u_capture             93        92           86       128
u_cdc_bridge          475       474          132      0
u_chirp_gen           689       686          689      0
u_clock_mux           20        18           20       0
u_core_rst_hclk_sync  2         1            2        0
u_core_rst_sync       2         1            2        0
u_farrow              204       204          204      0
u_fft_ctrl            428       425          427      96
u_gss_search          331       330          203      64
u_live_input          29        28           29       0
u_phase_delay         242       240          209      0
u_reg_bank            328       328          14       0
u_spectrum_acc        306       304          291      32
all                   3504      3485         2628     320
====================  ========  ===========  =======  ========

The both-values share says little by itself, because a register that its clock
gate holds keeps its random loaded value, and that too shows both values. The
changed share is the one to read. The registers of the register bank, the
bridge's shadow and answer registers and the AHB slave rarely changed, because
they load only on an AHB write to their own address or on a bridge request,
which random patterns seldom form. Of the 19 registers without both values,
five are first stages of reset synchronizers, whose data input is tied high,
three are constant registers of the CORDIC with their data input tied low, and
eleven captured only 0 in these patterns (u_gss_search.state[3],
u_spectrum_acc.metrics_valid and spectrum_done among them).

4. Registers left out
=====================

``tests/scan/capture_setup.py`` walks the data, reset and clock cones of every
scan register of the netlist under test back through combinational cells and
clock gates to registers, ports, tie cells, latches and SRAM outputs. A
register is left out when a cone reaches a source whose state the chains do
not set. In this netlist only SRAM outputs do so, and 320 registers are left
out, all of them the read registers at the SRAM pins.

=============================  ===================
SRAM                           Registers left out
=============================  ===================
u_capture.u_cap0.u_macro       64
u_capture.u_cap1.u_macro       64
u_fft_ctrl.u_bank0.u_macro     32
u_fft_ctrl.u_bank1.u_macro     32
u_fft_ctrl.u_twiddle.u_macro   32
u_gss_search.u_log.u_macro     64
u_spectrum_acc.u_acc.u_macro   32
=============================  ===================

No register's cones reach a latch, an undriven net or a combinational loop.
The reference replaces each SRAM by a model whose outputs are unknown, so a
compared register that depended on an SRAM would show as an unknown expected
bit and fail the run. The walk also names 28 synchronizer stages (the rate,
token and reset synchronizers of the rate mux, the reset synchronizers of the
core and the bridge, and the bridge's request, acknowledge and event
synchronizers), 523 registers fed by them and 546 registers that take data
from another clock domain or an asynchronous port. In scan mode every register
runs on scan_clk and the shift mode times these paths, so all of them are
compared. The full lists are in the run record "Scan capture: registers by
source", which the same script wrote from this netlist.

5. Timing checks at the SRAMs
=============================

At the fast corner the simulator reported 1,793,460 hold violations in 64
patterns, every one at an SRAM and none elsewhere. Each had the limit of 1.0 ns
that the SRAM models carry in their own checks, where the SDF gives holds of
about 0.3 ns, and each was short by 0.2 to 0.4 ns. The SDF gives the SRAM
checks per bus bit with the condition on the data edge, and the simulator
applied almost none of its 7,784 SRAM checks (7,664 of the SDF's checks were not
applied in all). The slow corner reported none. The chains shift through the
SRAMs' inputs during the load, so the SRAMs are written and read at random
during shift. Their contents are never compared, and these checks only report,
so the verdict line counts them and does not judge them. Hold into the SRAMs at
the fast corner therefore rests on the sign-off timing alone (run 17, hold
+0.065 ns in every mode).

6. Seen to fail
===============

``make capture-faults`` runs the bench at zero delay three times on bad input
and passes only when each run fails for the stated reason. It took 1 min 14 s.

With ``+flip_expected=0`` the expected value of register 0 is inverted in the
first pattern. The run failed on that one bit:

.. code-block:: text

   capture: pattern 0, u_clock_mux.nb_token$_DFFE_PP0P_: captured 1, expected 0
   capture none: FAIL, simulator exit 1, patterns failed, 1 mismatches; 64 patterns, seed 1, 3504 registers compared, 320 left out, 1 mismatches, ...
   capture-faults: flipped expected bit of register 0 seen to fail

``tests/scan/swap_registers.py`` wrote a copy of the netlist in which
u_cdc_bridge.shadow_coef_b[5] (chain 2, position 100) and
u_spectrum_acc.acc_q[18] (chain 5, position 300) have exchanged their places on
the chains, by exchanging their scan data inputs and those of the elements
behind them. The chain definition still comes from the database, as for the
ATE. The run failed in 43 of 64 patterns with 175 mismatches:

.. code-block:: text

   capture: pattern 0, u_cdc_bridge.shadow_coef_b[5]$_DFFE_PP0P_: captured x, expected 0
   capture: pattern 1, u_bw_fir.coef[4]$_DFF_PP0_: captured 0, expected 1
   capture none: FAIL, simulator exit 1, patterns failed, 175 mismatches; ...
   capture-faults: netlist with two chain registers exchanged seen to fail

With ``+compare_all`` the 320 left-out registers are compared as well. The
reference left exactly these 320 registers unknown (12,704 unknown expected
bits over 64 patterns) and every other bit matched, so the list is neither
short nor wider than the reference can predict:

.. code-block:: text

   capture all: FAIL, simulator exit 1, patterns failed, 12704 unknown expected bits; 64 patterns, seed 1, 3824 registers compared, 0 left out, 0 mismatches, ...
   capture-faults: every register compared, the 320 left out seen unknown in the reference

7. Not covered
==============

No fault-coverage figure is given. This machine has no ATPG tool and no fault
simulator, and the patterns are random, not generated for faults.

The following were not checked:

- The first SDF runs, in sections 3 to 6, used development SDF files from the
  flow's extraction. Section 8 gives the rerun on the SDF of ``make sdf``.
- The ports were driven only at the late edge of their input budget (10 ns).
  Inputs changing right at the clock arrival (the 0 ns minimum budget), which
  would test hold from the ports at the fast corner, were not simulated.
- Only the registers are compared. The functional outputs (tx_*, ahb_*) in the
  capture cycle are not checked.
- SRAM contents, the 320 read registers and any path through an SRAM are
  untested by this check. The SRAMs' timing checks are annotated in the rerun
  of section 8, but still not judged.
- Registers that seldom or never changed in capture (section 3) had their
  functional data paths exercised little or not at all.

8. Rerun on the sign-off extraction
===================================

After the SDF target joined the checks, ``check-capture`` takes its SDF and
per-corner parasitics (sign-off's extraction, as the record "Timing
simulation of the routed block" shows), with the port wires and negative
timing checks applied. It was run at commit 4d7432f, with only the change of
commit 9b61074 to tools/checks.mk in the working tree, in the main build
folder on the layout of run 17 (7_eco.def, SHA-256 prefix 4281b08991c7)::

    make sdf-current THREADS=4
    make check-capture THREADS=4

The SDF took 92 s and the capture check 10 minutes 12 seconds. Every timing
check of the SDF was applied at the slow corner (76,049 of 76,049, with the 7
infeasible negative-limit sets that the timing simulation's record explains).
The verdict lines were:

.. code-block:: text

   capture none: PASS; 64 patterns, seed 1, 3504 registers compared, 320 left out, 0 mismatches, both values 99.46%, changed 75.00%, 0 SRAM check violations not judged, 12 s
   capture slow: PASS; 64 patterns, seed 1, 3504 registers compared, 320 left out, 0 mismatches, both values 99.46%, changed 75.00%, 0 SRAM check violations not judged, 279 s
   capture fast: PASS; 64 patterns, seed 1, 3504 registers compared, 320 left out, 0 mismatches, both values 99.46%, changed 75.00%, 0 SRAM check violations not judged, 275 s

The mean scan_clk arrival was 2.152 ns at the slow corner and 0.915 ns at the
fast corner. With the SRAM checks applied at their Liberty limits, no
violation was reported at any cell, the SRAMs included, where the development
SDF of section 5 gave about 1.8 million at the SRAMs at the fast corner.

9. Release 1.3: patterns that close the root gates
==================================================

Release 1.3 places two clock gates at the core clock root, u_live_gate.u_icg
and u_cal_gate.u_icg, with scan_en on their test enables (specification,
section 8.3). In the capture cycle each gate follows its enable from the
loaded state. In the 64 random patterns of seed 1 the reference's enable was
1 at both gates in every pattern, so the random patterns never stop either
part and would pass a gate that does not close.

9.1 Directed patterns
---------------------

The check now runs 16 directed patterns after the 64 random ones, which are
drawn as before. ``tests/scan/gate_patterns.py`` walks each gate's enable back
through the synthesized netlist before scan insertion to the registers that
feed it, 104 in all. For the live gate these are started_q, drain_left,
snapshot_q, beta_q, the input register's valid bit, rate_nb_core and the
gss_search registers that hold and select the live beta. For the calibration
gate they are the bridge's access bits and shadow_src_chirp, the state of
gss_search and the state, valid, wait and handshake registers of the capture,
FFT and accumulator units. The cone is written as clauses from the cells'
Liberty functions, and a search finds the values of these registers that close
exactly the gates of each pattern. A directed pattern loads a random state
like the others and then sets those 104 registers. The first pattern of each
kind starts the search from the reset state, so it loads the idle state (with
both gates closed, every one of the 104 at 0 except started_q), and the others
start from random values.

The patterns are listed below.

==========  =========  ==========  ===================  ========================
Patterns    Kind       Live gate   Calibration gate     Set to 1 among the 104
==========  =========  ==========  ===================  ========================
0 to 63     random     open        open                 random
64 to 71    both       closed      closed               1, then 19 to 27
72 to 75    live       closed      open                 2, then 53 to 60
76 to 79    cal        open        closed               0, then 22 to 30
==========  =========  ==========  ===================  ========================

The reference gives each expected value as before. For a directed pattern it
also captures once with its closed gates forced open, which shows how many of
the registers behind a gate would change if the gate were open. In every
pattern the bench counts the rising edges at each gate's output in the
netlist under test during the capture cycle. It requires one where the
reference's enable is 1 and none where it is 0. In a directed pattern every
register behind a closed gate must also hold its loaded value. The set-up
fails when the netlist under test has no gate of that name or clocks a
different set of registers through it than the reference.

The held count shows the live gate closed, but not the calibration gate.
With the calibration gate's enable at 0 every unit's own enable is 0 too, and
every register of those units loads only under it, so none of the 1,772
registers behind the gate would change with the gate open. Only the pulses
at the gate's output show that it closed. Behind the live gate, 266 to 296
of the 749 registers would have changed in each pattern that closed it.

9.2 Inputs and commands
-----------------------

The runs used the working layout of the release 1.3 netlist in the build
folder of branch scan. Its clock tree may still change before the release, so
these results hold for this layout only, whose DEF has the SHA-256
4c3e4031c942ce88f4013b192f9f3b4498430202d9bdc026d15fb2acb55d4db9. The files
are listed below.

======================  ==============  ==========================================
File                    SHA-256 prefix  Use
======================  ==============  ==========================================
7_eco.def               4c3e4031c942    layout, for the SDF and port budgets
7_eco.v                 241d53d6ec59    netlist under test
7_eco.odb               76be79714545    chain definition
synth/txcal.v           05360857c958    reference, enable cones, gate membership
sdf/slow.sdf            0a3f24cfbd96    slow corner delays
sdf/fast.sdf            51ea4844bcb3    fast corner delays
======================  ==============  ==========================================

The capture check ran at commit 69d8d91 and the failure runs with the tree of
commit 42d6e1e, as follows::

    make sdf
    make check-capture
    make capture-faults

The SDF took 107 s. The capture check took 14 min 49 s of wall time, and
capture-faults 2 min 21 s, on a machine that was running other simulations
at the same time.

9.3 Results
-----------

Every corner passed. The verdict lines were:

.. code-block:: text

   capture none: PASS; 64 random and 16 directed patterns, seed 1, 3519 registers compared, 320 left out, 0 mismatches, both values 99.52%, changed 78.66%, live closed in 12, 8988 of 8988 held, cal closed in 12, 21264 of 21264 held, 0 SRAM check violations not judged, 16 s
   capture slow: PASS; 64 random and 16 directed patterns, seed 1, 3519 registers compared, 320 left out, 0 mismatches, both values 99.52%, changed 78.66%, live closed in 12, 8988 of 8988 held, cal closed in 12, 21264 of 21264 held, 0 SRAM check violations not judged, 375 s
   capture fast: PASS; 64 random and 16 directed patterns, seed 1, 3519 registers compared, 320 left out, 0 mismatches, both values 99.52%, changed 78.66%, live closed in 12, 8988 of 8988 held, cal closed in 12, 21264 of 21264 held, 0 SRAM check violations not judged, 452 s

The first directed pattern of each kind gave these lines:

.. code-block:: text

   capture: pattern 64, live closed, 0 pulses, 749 of 749 held (296 would change if open); cal closed, 0 pulses, 1772 of 1772 held (0 would change if open)
   capture: pattern 72, live closed, 0 pulses, 749 of 749 held (273 would change if open); cal open, 1 pulse, 26 of 1772 changed
   capture: pattern 76, live open, 1 pulse, 266 of 749 changed; cal closed, 0 pulses, 1772 of 1772 held (0 would change if open)

The table below gives the results by corner. The netlist has 15 registers
more than that of release 1.1 (the drain counter, snapshot_q, beta_q and
started_q), so 3,519 are compared.

======  ========  ==========  ========  ==========  ===========  =============  ========
Corner  Patterns  Registers   Mis-      Mean        Timing-      Pulses         Time (s)
                  compared    matches   arrival     check        against the
                                        (ns)        violations   enable
======  ========  ==========  ========  ==========  ===========  =============  ========
none    80        3,519       0         0           n/a          0              16
slow    80        3,519       0         2.397       0            0              375
fast    80        3,519       0         1.010       0            0              452
======  ========  ==========  ========  ==========  ===========  =============  ========

The gate results, identical at the three corners, are given below.

================  =========  ============  ============  ================  ==============  ===========
Gate              Registers  Random        Directed      Held in closing   Would change    Left open
                  behind it  patterns      patterns      patterns          if open
                             closing it    closing it
================  =========  ============  ============  ================  ==============  ===========
u_live_gate       749        0             12            8,988 of 8,988    3,314           0
u_cal_gate        1,772      0             12            21,264 of 21,264  0               0
================  =========  ============  ============  ================  ==============  ===========

The per-register results (``registers.txt``) and the per-pattern gate lines
were identical at the three corners. The SDF was annotated whole at both
corners, and no timing check was violated at any cell, the SRAMs included.
The mean scan_clk arrival was 2.397 ns at the slow corner and 1.010 ns at the
fast corner, against 2.152 ns and 0.915 ns on the layout of section 8.

9.4 Seen to fail
----------------

``make capture-faults`` now makes six runs at zero delay, and passes only
when each fails for its stated reason. The results are listed below.

======================================  ========================================  =================
Bad input                               Result                                    Seen by
======================================  ========================================  =================
flipped expected bit, pattern 0         1 mismatch                                comparison
every register compared                 12,768 unknown expected bits, at the      reference
                                        320 left out only
expectation with live gate forced open  3,314 mismatches, all in the 12           comparison
                                        patterns that close the gate
two chain registers exchanged           77 mismatches                             comparison
live gate's enable tied high            left open in 12 patterns, 3,314           comparison, held
                                        mismatches, 5,674 of 8,988 held           count, pulses
calibration gate's enable tied high     left open in 12 patterns, 0 mismatches,   pulses only
                                        21,264 of 21,264 held
======================================  ========================================  =================

The netlist copies are written by ``tests/scan/tie_gate_enable.py``, which
connects the gate's GATE pin to 1'b1. The calibration gate's tie shows that
the pulse count is the check that holds this gate to its enable:

.. code-block:: text

   capture: pattern 64, 1 pulse at the cal gate's output in the capture cycle, reference enable 0
   capture: pattern 64, cal gate left open, 1 pulse at its output, 0 of 1772 registers behind it changed
   capture none: FAIL, simulator exit 1, patterns failed, cal gate left open in 12 patterns, cal gate against its enable in 12 patterns; ...
   capture-faults: cal gate's enable tied high seen to fail, left open in 12 patterns, 0 mismatches

9.5 Not covered
---------------

- The root gates' enable logic is tested only by the directed patterns. No
  random pattern closed either gate, so a gate that fails to close is seen
  only in the 12 directed patterns that close it.
- Each enable is shown at 0 in 12 states and at 1 in 4 directed states and
  the random ones. A term of an enable that fails to open its gate is seen
  only in a pattern where that term alone is 1, and no pattern sets such a
  state on purpose.
- The calibration gate's closing rests on the pulses at its output, which
  the bench finds by the gate's instance name. A layout that renames or
  clones the gate fails the set-up.
- The results are those of a working layout. The released layout needs
  ``make sdf``, ``make check-capture`` and ``make capture-faults`` again,
  which run on it unchanged.
