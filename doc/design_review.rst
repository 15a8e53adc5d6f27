.. ---------------------------------------------------------------------------
.. design_review.rst : review findings against the plan and their cover
.. ---------------------------------------------------------------------------

=====================
Design review record
=====================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it.
Each finding below gives the failing case, its severity, the fix that the block
specification now carries, and the test or run that shows the fix. R1 to R13 come
from the review of the plan. S1 to S6 come from a second review of the plan and
the requirements. P1 and P2 are the cases worked through the power changes of
release 1.1 before they landed. G1 to G7 come from the review of the gates near
the root of release 1.3 (block specification, section 8.3), made on the
specification before the RTL was written, with a comparison of the live units
with and without a model of the gate over random bursts, changes and resets at
N = 5, 7 and 9, and a trial synthesis of the first enable.

=====  ==========================================  ========  ==========================================  ==========================================
No.    Failing case                                Severity  Fix, or reason for none                     Covered by
=====  ==========================================  ========  ==========================================  ==========================================
R1     With the delay defined as k + mu on the     serious   tau is the envelope's delay minus the       Testbench run live (tau -2, -0.5, 0,
       envelope, stepping 0.99 to 1.00 jumped                phase's, -2 to +2; f on the Farrow, phase   +1.999, latency 13); model checks of
       the offset by two samples, and the range              delay 13 - i; latency 13 at every N         latency at N = 5, 7, 9 and of a
       shrank with N                                         (padding for N < 9)                         monotonic offset
R2     Memories gated off when firmware needs      serious   Unit clock enable and MEN follow a run, a   Testbench runs ahb (twiddle load and
       them: twiddles lost at boot, log read                 bridge access or draining; each unit        readback with no run) and search (log
       after a run hangs, abort freezes                      clears at start                             read after a run, abort mid-FFT and
       pipelines                                                                                         restart)
R3     Frames not tied to the stimulus: the loop   serious   Chirp steps once per spectrum; capture      Testbench run search (loopback with
       delay leaks the previous step into the                starts a settle count after the step; no    delay, convergence at AVG_LOG2 = 0)
       frame, and m = 0 scored the previous                  frame from before a trial's settle point
       trial
R4     Clock insertion over budget with two gate   serious   Gate, OR and one test mux on the core       Project clock script after the tree, in
       levels and a side test mux                            path; one gate level in the tree; budget    all three modes
                                                             0.6 / 0.8 / 1.1 ns and 0.2 spare
R5     A bridge half reset alone replays or        serious   Each half reset by its own reset or the     Testbench runs reset_core and reset_host
       loses transfers                                       other's; ERROR while core_rst_n is in       (reset in each cycle of a transfer, an
                                                             reset, a wait for the core half after       access right after)
                                                             hresetn; minimum length 100 ns
R6     A rate change during calibration corrupts   serious   Rate latched at start; a change aborts;     Testbench run rate (change during a run,
       the other rate's set                                  only the latched rate's set is written      both sets unchanged, abort status)
R7     South macro row overflowed the core at      serious   u_twiddle moved to the FFT street; widest   Floorplan script and the CI floorplan
       small N                                               row plus halos at least 2% under the core   check
R8     Decimation in frequency loses upper bins    minor     Decimation in time, natural-order output    Testbench run fft (every bin, two
       to the next stage 0                                                                               spectra back to back)
R9     Accumulator wraps at m = 4 for a -6 dBFS    minor     Power scaled by 2^-m, saturating sum        Testbench run fft (full-scale tone at
       bin                                                                                               AVG_LOG2 = 6)
R10    SRAM hold and read figures understated      minor     Figures corrected; hold cells beside the    Placed and routed timing at both corners
                                                             macro pins
R11    Insertion and skew not in the locked        serious   No change to the limits; the project's      Project clock script in make signoff
       limits                                                clock script measures both in every mode
R12    Cell ceiling of 64,000 lets 96,000 pass     serious   No change; the planned size is reached by   Cell count of the first synthesis in
                                                             the tap count, and the outline fixed at     runs/
                                                             freeze exposes growth
R13    Throughput goal looser than the             serious   Goal tightened to 2,450 cycles              Testbench run workload, FIGURE
       requirement                                                                                       spectrum_cycles
S1     An abort leaves a trial value in the        serious   Trial values live only in the working set,  Testbench run rate (abort by rate change
       stored correction set                                 copied to the stored set only on            while a trial value is applied; stored
                                                             completion and dropped on abort             sets and live data checked)
S2     tx_valid held high through a rate change,   serious   A one-cycle flush clears every valid bit    Testbench run rate (tx_valid falls, no
       old-rate samples sent at the new rate                 before the old clock stops; resumption      old sample valid after, resume counted
                                                             counted from the first new-rate sample      from the first new sample)
S3     Settle minimum omits the chirp latency and  serious   SETTLE_INT = 40 cycles added in hardware    Testbench run chirp (capture start and
       the filter tails                                      to the firmware's SETTLE                    frame gap against the restarted chirp)
S4     Sweep tones off the FFT bins leak into the  serious   Start and step are whole bins (theta        Testbench run chirp; model check of tone
       adjacent channel                                      increment bin << 7)                         placement
S5     Register bank and core shadows disagree     serious   Resend after core_rst_n before tx_valid;    Testbench runs reset_core and reset_host
       after one reset                                       no snapshot after hresetn until COMMIT
S6     Scan capture hold races between hclk and    serious   The shift mode keeps scan_mode at 1 and     Sign-off timing of the shift mode at both
       the core tree                                         leaves scan_en free, so shift and capture   corners (hold +0.005 ns in sign-off run
                                                             are both timed on scan_clk, and the flow's  1); layout run 4
                                                             hold repair sees the same paths
P1     Bridge and register bank words behind       serious   Each gate opens on every load condition     Testbench runs ahb, reset_core,
       their new clock gates miss a load or a                of its words (a new request or the end      reset_host, reset_both and search; probes
       reset: COMMIT or LOAD_CORR just after a               of an access, a sent request, a local       without the end of an access or the reset
       unit access, either reset alone or both,              write), in the reset of its words and       term on a gate fail ahb, fft, search and
       a reset held from power-up, scan shift                with scan_en                                chirp, and ahb (run 14); sign-off
                                                                                                         crossings, gatesim and equiv; the
                                                                                                         project's scan shift and reset checks
P2     A skipped twiddle read hands the            serious   A read is skipped only at the address of    Testbench runs ahb and reset_core, which
       butterfly an old word: a twiddle written              the last read with no twiddle write         fail when a write leaves the word held
       over AHB after the last read of its                   since; reset drops the held word, and the   (two probes, run 15); reset_host, rate,
       word, a bridge read of the held word, an              macro output keeps its last read word       search and fft pass
       abort or a core reset between reads                   (the kit's model)
G1     Two gate levels on the calibration units'   serious   Stage budget for the two-gate path in       Project clock script in every mode on the
       path and one more on the live path take               section 8.1; trial trees at the tree step   routed layout; layout runs of release 1.3
       the insertion over 2.7 ns: each gate adds             before routing; the root gates' placement
       about 0.28 ns against 0.181 ns of margin,             chosen from them (section 8.1)
       and R4's one-gate rule no longer holds
G2     The first enable compared all 60            serious   Event terms: the shadow-load flag, beta     Sign-off clock-gating setup of u_live_gate
       registered coefficients with their next               against its registered copy, and a flag     in wideband; the second testbench's run
       values: a path from the latest registers              for the first edge after reset, one OR      gate_commit
       through the coefficient multipliers into a            from registers (section 8.3)
       gate clocked at the mux output, with no
       margin left in wideband at the slow corner
G3     At N = 9 a drain of 15 to 17 edges, or a    moderate  The gating rule of section 8.3, held by an  The own gating-rule check in make check;
       lost coefficient term, changes nothing at             own check that reads the live units'        sign-off mutants; the testbench README's
       the ports, so the locked testbench cannot             registers at every blocked edge; survivors  list of misses
       catch those mutants                                   that the locked testbench cannot reach are
                                                             listed with their reason in the
                                                             testbench's pending list
G4     Cases a to g had no runs, and the two new   moderate  The second testbench with one run per case  Second testbench runs gate_idle,
       gate outputs were not among the roots of              (section 9); both gate outputs added as     gate_commit, gate_rate, gate_chirp and
       the rate-mux checks and the timing                    roots                                       gate_reset on the RTL and in the timing
       simulation's clock monitor                                                                        simulation; rate-mux checks at three
                                                                                                         corners
G5     Random scan capture patterns never load a   minor     Capture patterns that load the idle state,  Project scan capture check, zero delay and
       state in which a root gate is closed, so a            with both root gates closed, beside the     both corners
       stuck-open enable passes                              random ones
G6     Sentences of section 8.3 were wrong: the    minor     Section 8.3 rewritten before the second     Second testbench run gate_idle (idles of
       history bound (L <= 5, not L < 8), the                testbench was written from it               5, 17, 18, 19 and 10,000 at tau 700 and
       latency of tx_valid for tau < 0, the                                                              -1500)
       reason for D = 18, when the live gate
       opens for a chirp, and the drain counter's
       load condition
G7     The idle estimate shares the trunk by       minor     The 1.42 mW is stated as a lower bound      Idle and narrowband idle cases of the
       count, which undercharges the always-                                                             power by use case on the release 1.3
       running part                                                                                      layout
=====  ==========================================  ========  ==========================================  ==========================================

The same review checked and found sound: the calibration gate against every
register and SRAM enable of its four units (G8), the drain table row by row at
tau = -2048 and 2047 (G9), the other enable paths and glitches (G10), the
resets and the coefficient reload (G11), AHB accesses to the gated units
(G12), a snapshot or LOAD_CORR in the cycle that a burst starts (G13), flushes
and rate changes (G14), and the chirp source and calibration runs (G15).
