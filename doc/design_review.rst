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
N = 5, 7 and 9, and a trial synthesis of the first enable. V1 to V12 come from
the review of the plan of release 1.6, the second base (section 3).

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

2. Release 1.4
==============

Release 1.4 adds STATUS.CLIPPED and CMD.CLEAR_CLIP as a metal-only change on a
base that carries spare cells and a REVISION register (block specification,
sections 2.7, 8.4 and 8.5). The findings below come from working cases through
the specification changes, the RTL of the base and of the change, and the ECO
stage's scripts as they stand in the working tree, before the base layout is
accepted. The first layout of the base in the working build, stages 1 to 6
with no run record at the time, was read for the places of the units and
spares, the tie nets and the clock latency after the tree step. The table was
written before the RTL and the layout of the release were complete. The
outcome below it was added after runs 25 and 27, the sign-off runs of the base
(commit 44575e7) and of release 1.4 (commit 187658c) from a clean clone.
Numbers count within this section, so a citation names the release (the
design review record, release 1.4, R1).

The table gives each case, its severity, the proposed fix, the check that
should cover it and the status after run 27. Rows marked sound were worked
through and need no change beyond the check named.

=====  ==========================================  ========  ==========================================  ==========================================  ======
No.    Failing case                                Severity  Fix, or reason for none                     Covered by                                  Status
=====  ==========================================  ========  ==========================================  ==========================================  ======
R1     The ECO RTL keeps the 28 groups as they     serious   Section 8.5 states that the ECO RTL names   Sign-off rtl, equiv and gatesim on the ECO  closed
       are and adds env_clip_q and clipped as                the spares it takes. spare_group gets a     layout. The scan capture check on the ECO
       registers of their own, while the layout              parameter that hands its flip-flop to the   netlist, with patterns that load a clamped
       carries them on two spare flip-flops. The             logic through ports (D, reset, Q), and      Horner word and a pending CLEAR_CLIP.
       rtl and equiv checks then find                        env_clip_q and clipped become those cells,
       g_spare[k].u_group.u_core_ff with D tied              in the groups that a dry run of the patch
       low in one design and the new D in the                picks on the base layout. The capture
       other, and two RTL registers with no                  check of the change takes the change's own
       partner. Sign-off pairs registers by name             netlist as reference.
       (tools README), and the scan capture check
       takes its expected values from a
       synthesized netlist with the same
       mismatch.
R2     After the stitch, the Q of every spare      serious   Section 8.5 states that a change rewires    The ECO stage's own checks. The scan shift  closed
       flip-flop drives the scan input of the                only D and RESET_B of a spare flip-flop     check on the ECO netlist, with the chain
       next register in its chain, so it is                  and adds its new loads to the existing Q    lengths of the base. Sign-off routing and
       unread only in functional mode (block                 net. The stage fails when a base net loses  lvs.
       specification, section 8.4). The ECO                  its driver or an input pin its net.
       stage's patch script gives a taken
       flip-flop's Q a new net, which leaves that
       scan input without a driver. The stage
       checks only the taken spares' inputs and
       the new nets, so it does not see the cut.
R3     RESET_B of a taken flip-flop must come      serious   The stage takes RESET_B from the            Sign-off rtl and equiv (resets) on the ECO  closed
       from core_reset_n as its synchronizer                 core_reset_n net that the RTL names, and    layout. The scan shift check on the ECO
       gives it, released in scan mode, and not              simulates the signatures of reset and       netlist. The ECO stage's own report.
       from core_rst_n or from the bridge's core             clock pins with scan_mode free. Its report
       half reset, which includes hresetn. The               lists the reset net of each taken
       patch script finds the nets that it joins             flip-flop.
       by random simulation with scan_mode and
       scan_en held at 0, where the
       synchronizer's second flop and
       core_reset_n carry the same values. A
       reset taken ahead of the scan release
       would reset the register during shift.
R4     The patch cuts the new logic at base nets   serious   The base Farrow drives its clamp mux from   Dry run of the ECO stage's patch on the     closed
       that already compute a node of it. The                named clamp nets (low and high), held       base layout, with its figures in a run
       clamp condition exists in the base only               through synthesis and dont_touch in the     record. The ECO stage's own checks.
       inside the output mux of env_out, and the             layout like the tie nets. Before the base
       router restructures logic (394 cones                  layout is accepted, a dry run of the patch
       rebuilt at the tree step of the working               on it gives the spares taken by kind and
       base layout), so rounded[16] and the                  distance, and the free ones left near the
       compare with 4095 may have no net. The                Farrow and the bridge.
       patch then builds an all-ones test over 15
       bits of horner3, about 15 gates, beside
       the Farrow's output registers at the east
       edge, where three groups lie within 400
       um. req_new AND cmd_ok and the STATUS
       decode of the bridge may be missing as
       well.
R5     The Farrow's output registers and the       serious   The reach applies to each pin: every pin    The ECO stage's own timing report.          partly
       bridge's core half lie about 900 um apart             of a spare lies within 400 um of the pin    Sign-off slack, electrical and routing on
       in the working base layout, and clip_set              that it connects. A spare buf_4 drives      the ECO layout.
       must span that on Metal2 to Metal4, which             every new net longer than 300 um. The
       do not cross the SRAMs. The reach of 400              stage fails on negative setup or hold
       um is measured from the centroid of what a            slack, slew or capacitance in wideband,
       gate joins, so a gate between the two ends            narrowband and shift at both corners, and
       can drive 500 um or more from a _1 output.            reports the routed length of each new net.
       The stage reports slack through the                   Each group gains one sg13g2_dlygate4sd3_1,
       changed nets in one mode and fails on                 the flow's hold cell, before the base
       none. No group holds a delay cell, so a               layout.
       hold repair has only buf_4 and inverter
       pairs, while the tree step of the working
       base layout inserted 711 hold buffers.
R6     The sign-off configuration has no frozen    serious   A frozen section with the base database as  Sign-off frozen on the ECO layout. The ECO  closed
       section, so the frozen check has nothing              start, keeping base_layers, pins,           stage's own layer check. The base's run
       to judge, and a base rebuilt from the same            pin_order, outline and clock_tree, on the   record.
       sources need not equal the one that was               layers Metal1 to Metal4 and Via1 to Via3.
       signed off. The ECO stage destroys the                The base database and DEF are kept, with
       whole wire of every net that it touches               their checksums in the base's run record.
       and routes it again on Metal2 to Metal4. A            The stage keeps the wires of base nets and
       base net that the router had taken onto               adds only the new segments.
       Metal5 or TopMetal1 (the signal layers are
       Metal2 to TopMetal1) loses those segments,
       which section 8.5 freezes.
R7     In the working base netlist each METAL bit  serious   The spare step legalizes the pairs and      Run revision on each tie-flipped copy,      partly
       goes from its tielo into a read mux gate              then fixes their placement, and the flow's  expecting 0x00000100 with that bit set.
       as a plain net (bit 0 into an a221oi).                last stage checks that each pair is         The flow's pair check. The ECO stage's own
       Nothing holds it so. Synthesis or the                 adjacent and that each bit's net still      checks.
       router's restructuring can fold the                   reaches its read pins. A tie-flip check
       constant, and every equivalence check                 moves the read pins of one bit to its
       still passes because the value is the                 tiehi in a copy of the final base netlist,
       same. The pairs are not held in place                 eight copies in all.
       either: the legalization after the spare
       step put the two cells of pair 6 on
       different rows and left 2.4 um between
       those of pair 7.
R8     The 28 spare flip-flops on the core clock   serious   Both are measured on the base layout        The project's clock script in every mode.   closed
       lie all over the core, so the free tree,              before the change is built. If insertion    The idle and narrowband idle cases of the
       which served the always-running units,                passes 2.7 ns or the spares cost more than  power by use case on the base layout. A
       must now reach every corner. After the                0.2 mW in idle, the core spare flip-flops   run record.
       tree step of the working base layout the              move behind a gate of their own whose
       latest core register is a free-clock                  enable comes from a tie pair, off on the
       register of gss_search at 2.71 ns, against            base and re-tied by the change that takes
       the limit of 2.70 ns and release 1.3's                one, with scan_en on its test enable.
       2.60 ns. The cause is not yet shown. Their
       clock pins and the longer tree also draw
       idle power, against release 1.3's 1.58 and
       1.22 mW and the target of 2.5 mW. Section
       8.4 leaves both figures open.
R9     Section 2.7 names only the first words at   minor     Section 2.7 names both cases: for i < 0     Run clip at tau 2047 with a burst whose     closed
       tau < 0 among clamped words with tx_valid             the first -i envelope words of a burst,     only clamp is its last word, and at tau
       = 0. From tau = 1024 on (i = 1) the phase             for i = 1 the last one.                     -2048 with one whose only clamps are its
       leads the envelope by one cycle, so the                                                           first two words.
       last envelope word of every burst leaves
       with tx_valid = 0, and its clamp, often
       the overshoot at the end of a burst, does
       not set CLIPPED. The RTL behaves so.
R10    The interface specification lists a clamp   minor     The run moves one clamped word over -3 to   Run clip. The model's own checks.           partly
       in the cycle of a clear, yet the clip run             +3 core cycles around the edge at which
       as drafted clears while every word clamps             the clear lands, read from the bridge in
       and notes that the cycle of the clear                 the RTL, and expects the flag clear for
       cannot be seen. The draft also lacks                  words before that edge and set from it on.
       CLEAR_CLIP alone during a run and                     It clears alone during a run (OKAY, the
       CLEAR_CLIP with COMMIT during a run, which            run goes on) and with COMMIT during a run
       section 9 names.                                      (ERROR, the flag stays). The model's
                                                             checks take the same sweep.
R11    The rule for firmware, that CLIPPED and     minor     The interface specification and the         Run revision (the value). The text.         closed
       CLEAR_CLIP exist from METAL = 1, ignores              integration notes state the rule as BASE >
       BASE. A later base with METAL = 0 that                1, or BASE = 1 and METAL >= 1, and section
       carries the flag would read as lacking it.            8.4 states that a new base carries the
                                                             changes of the metal revisions before it.
R12    Several sentences are wrong or incomplete.  minor     The sentences and the comment are           The text.                                   closed
       The integration notes say that CLEAR_CLIP             corrected.
       clears the flag with COMMIT also during a
       run, which is answered ERROR, and that
       only core_rst_n clears it. Section 8.3
       lists neither env_clip_q nor the spare
       flip-flops among the always-running
       registers. Section 8.4 says the spares
       become scan registers like every other,
       which are sg13g2_sdfrbpq_1, and its total
       leaves out the 16 cells of the METAL
       pairs. The comment in spare_group counts
       six inputs on low[3], which feeds five and
       the flip-flops' data.
R13    clear_clip is formed from req_new, whose    minor     clear_clip also takes the core half's       Run reset_host with CLEAR_CLIP held in      open
       flops are reset by hresetn through the                reset as an input, so that the reset        send_wdata, in the timing simulation of
       core half's reset, while clipped is reset             blocks it before either flop changes, and   the routed netlist. The RTL shows no such
       by core_rst_n alone. At an hresetn with               the same term gates the shadow load. The    pulse.
       req_sync and req_seen both 1 and a                    timing from the reset net to that gate is
       CLEAR_CLIP still held in send_wdata, which            checked against the flops' reset to
       only core_rst_n resets, the two resets can            output.
       open a short pulse on req_new. A core edge
       inside it clears the flag, or leaves it
       metastable, under hresetn alone. The
       shadow load shares this pattern, and
       sign-off's crossing check does not judge
       reset domains.
R14    Sign-off does not yet see the new runs and  minor     design.json lists both runs within the 40   Sign-off bench, gatesim, mutants, coverage  closed
       cells. design.json lists neither revision             s of all runs. The expected METAL comes     and structure on the base and on the ECO
       nor clip among the bench's runs, so the               from a plusarg that design.json sets.       layout.
       bench and gatesim checks skip them. The               spare_group is kept out of mutants and
       bench holds the expected METAL as a                   toggle coverage with a written reason, and
       constant, so the base and release 1.4 need            the structure check's listing of the
       different bench files. Mutants drawn in               spares' constant outputs, if any, gets
       spare_group survive because no spare                  allow rows.
       output is read, and its nets never toggle.
R15    Clear while the live clock is stopped, and  sound     None.                                       Run clip (a clear 40 edges after the last   closed
       a clamp and a clear in the same cycle.                                                            burst), with the same-cycle sweep of R10.
       clipped and env_clip_q run on the free
       core clock, and clear_clip needs no live
       edge. clipped loads clip_set OR (clipped
       AND NOT clear_clip), so the clamp wins in
       the cycle of the clear, as section 2.7 and
       the interface specification state.
R16    The free-clock argument for env_clip_q.     sound     None. The gating rule already implies it,   The gating-rule check at N = 5, 7 and 9,    closed
       drain_left loads 17 on the edge after the             and the gating-rule check adds tx_valid =   with a fault that removes the drain term.
       last valid sample enters and counts to 0,             0 at every blocked edge as an item of its
       so the live gate passes edges 1 to 18. The            own.
       longest valid line, the phase at tau =
       -2048, is 0 after edge 15 and the
       envelope's after 13, and snapshot_q, the
       beta term and ~started_q only add edges.
       tx_valid is therefore 0 at every blocked
       edge, and at every passed edge env_clip_q
       and env_out load from the same horner3, in
       step with env_valid.
R17    CLEAR_CLIP with a CMD answered ERROR, with  sound     None.                                       Runs clip and revision, and the cases of    closed
       COMMIT, and alone. clear_clip is req_new                                                          R10.
       AND cmd_ok AND bit 5, and ERROR is
       cmd_write AND NOT cmd_ok, so a refused CMD
       never clears. With COMMIT both act. Bit 5
       is outside cmd_search, so alone it raises
       no command, and on the base the bridge
       reads bits 0 to 4 only.
R18    A rate change while the flag is set. The    sound     None.                                       Run clip (clamped words before a change,    closed
       core clock stops during the hand-over and                                                         the flag across a change).
       clipped holds. The flush sets out_valid to
       0, so a clamped word cut by it has
       tx_valid = 0 in the cycle in which
       env_clip_q holds its clamp.
R19    Resets. clipped is reset by core_reset_n    sound     None, apart from R13.                       Run clip (each reset), runs reset_core and  closed
       alone, so hresetn keeps it. ans_rdata,                                                            reset_host.
       reset by hresetn only, holds the last
       answer until the next read, which loads it
       from clipped anew. A core_rst_n that
       catches a STATUS read ends it with ERROR,
       as for core_ready and run_active.
R20    Crossings. clipped stays in the core        sound     None.                                       Sign-off crossings on the ECO layout.       closed
       domain and reaches hclk only in ans_rdata
       under the answer toggle, and send_wdata[5]
       reaches clipped only under req_new. The
       existing qualified entries for ans_rdata
       and send_wdata cover both.
R21    The REVISION read path. The word is a       sound     None, apart from R7.                        Runs revision and ahb.                      closed
       constant on the hclk side with no reset,
       word 21 is added to the slave's local
       decode, a write is ignored and answered
       OKAY, and 0x58 and 0x5C still answer
       ERROR. As a local register it reads also
       while core_rst_n is held.
R22    The clamp condition and both ends. horner3  sound     None.                                       Run clip (exact words, clamps at both ends  closed
       holds r3[16:1], and the cubic Lagrange                                                            at tau -2048 and 2047). The model's own
       gain of at most 1.25 on a 16-bit FIR word                                                         checks.
       keeps r3 within 40,960, so env_clamp, the
       sign or a value above 4095, never wraps.
       It is taken from the same rounded value as
       the clamp mux, so words of exactly 0 and
       4095 do not set the flag. tau shifts only
       values and tx_valid, not the step between
       env_clip_q and env_valid.
R23    The spares on the base. The four tielo of   sound     None.                                       The spare step's count in the layout log.   closed
       a group take 8, 8, 8 and 6 loads (7 in the                                                        The scan shift and capture checks on the
       north row), the groups hold 567 cells, and                                                        base. The ECO stage's own checks, with
       the half diagonal of a grid cell is 212 um                                                        sign-off routing and lvs.
       (about 215 in section 8.4). The spare
       flip-flops are scan registers in the
       chains with D tied low, so they capture 0,
       as the netlist before scan insertion
       gives. Every input of a taken spare is
       joined by the patch's recipes, and the
       stage fails on one left open.
=====  ==========================================  ========  ==========================================  ==========================================  ======

Some fixes must land before the base layout is accepted, because the base
layers fix them: the named clamp nets in the Farrow (R4), a delay cell in each
spare group (R5), the kept base database and the frozen settings (R6), the
fixed METAL pairs and their tie-flip check (R7), and the measured insertion
and idle power of the spares, with a gate for them if either is too high (R8).
Before the ECO stage runs, the ECO RTL and section 8.5 change for R1 to R3, and
the stage takes the reach and timing rules of R5. R9 to R14 change text, the
testbench and the sign-off settings before sign-off.

2.1 Outcome
-----------

R1 was fixed in another way than proposed. spare_group has a FLOP parameter,
and the RTL of the change sets SPARE_FLOPS_TAKEN for groups 16 and 17, so
those two flip-flops leave the spare groups of the changed RTL. The ECO stage
renames the two taken spares to the names of the new registers
(env_clip_q$_DFF_PP0_ and u_cdc_bridge.clipped$_DFF_PP0_), and the mapping
stops when the changed RTL still holds a taken spare flip-flop. Sign-off equiv
and rtl pass on release 1.4 (run 27). R1 is closed.

R2 does not arise. The spare flip-flops have their clocks tied and are not
scan registers, so no chain passes through them and the ECO stage never
rewires a chain (block specification, section 8.4). The spare_flops target of
the floorplan check holds this, and the floorplan check passes in runs 25 and
27. The taken flip-flops stay outside the chains as well, which is listed as a
limit of the scan test because its capture leaves them and ans_rdata[4] out.
R2 is closed, with the limit listed.

R3 was fixed. The mapping now simulates with every input free (scan_en and
scan_mode included), so a net that differs from the reset in scan mode cannot
stand in for it. Sign-off rtl and equiv, the checks that the table names for
it, pass on release 1.4 (run 27). R3 is closed.

R4 was handled in another way, because the base has no named clamp nets. The
mapping cuts the clamp cone where base nets of the same signature exist. Its
first version drew uniform random patterns and took a net that differs only at
an all-ones corner, and sign-off's equiv then found the next state of
env_clip_q different. The patterns are now drawn at eight densities of ones,
and equiv passes (run 27). Dry runs on the base were made before the base
was accepted. R4 is closed.

R5 is partly closed. Each group gained an sg13g2_dlygate4sd3_1, so a hold
repair can use spares. The reach of 400 um is still measured from the
centroid of the pins that a gate joins, not per pin, and no buf_4 is forced
onto long nets. The stage reports setup and hold slack through every changed
net at the slow and fast corners but does not fail on it. Sign-off's slack and
electrical checks do fail on it, and they pass in run 27. The ECO record (run
26) gives the routed length of each changed net and the worst slack through
them. R5 is closed for timing, through sign-off, and stays open for a reach
rule per pin.

R6 was fixed. The sign-off configuration has a frozen section. The base is
rebuilt from its commit in build/base, its routed DEF is the start, and
base_layers, pins, pin_order, outline, ports and the layers Via4 to TopMetal2
are kept. The ECO stage routes the nets that it touches on Metal2 to Metal4
within the design's layer range, and the mapping rewires no base net that
reaches above Metal4. Frozen passes with no change to the kept items or to the
six layers (run 27). R6 is closed.

R7 was fixed for placement. Each METAL pair is placed side by side on a row
and fixed (FIRM) before legalization. The metal_pairs target of the floorplan
check, which runs in CI, checks that all eight pairs abut, and it was seen to
fail on a DEF with one tiehi moved. The floorplan check passes in runs 25 and
27. The proposed check that flips each tie in turn and runs the REVISION steps
was not built. R7 is closed for placement and stays open for the flip check.

R8 was fixed in another way. The clocks of the spare flip-flops are tied, so
they load no tree. An earlier layout with them on the free clock read 0.700 ns
of skew (run 24). On the base the spares draw 0.081 uW of leakage in
sign-off's power (run 25). Clock insertion is 2.641 ns against the limit of
2.7 ns. R8 is closed.

R9 was fixed in the block specification, section 2.7. R9 is closed.

R10 is partly closed. The clip run covers CLEAR_CLIP alone during a run and
CLEAR_CLIP with COMMIT during a run, and it passes in run 27. A clamp in the
very cycle of the clear cannot be observed at the ports and is not checked by
the testbench (the testbench README, open points). R10 stays open for the
case in the same cycle.

R11 was fixed in the interface specification and the integration notes
(BASE = 1 and METAL >= 1). R11 is closed.

R12 was fixed in the documents. R12 is closed.

R13 was not changed. clear_clip still takes req_new without the core half's
reset, and the shadow load has had the same pattern since release 1.3. R13
stays open and is listed.

R14 landed in part as proposed. design.json lists the clip run, and the
REVISION steps open the ahb run, because the sign-off command takes at most
twelve runs. EXPECT_METAL stays a constant of the testbench (0 on the base, 1
from release 1.4) rather than a plusarg. Sign-off's mutants and coverage pass
with no exclusions for spare_group (runs 25 and 27), and structure passes with
no allow rows for the spares. R14 is closed, with the constant noted.

R15 to R23 were sound and needed no change. Sign-off's bench clip and ahb
runs, gatesim, equiv, rtl, crossings and the floorplan check cover them, and
these passed in runs 25 and 27. No result is recorded here for the other
checks that the table names for these rows. R15 to R23 are closed.

Release 1.5 took up the rows left open in part. R5 was closed by a second
metal-only change. The per-pin check (make metal-pin-reach) measures each
input pin of a spare to the driver of its net and each output pin to every
load it drives. It failed on release 1.4's change with six pairs beyond 400
um, the worst 832.0 um between the flip-flop of group 16, which held
env_clip_q, and its data gate and load in group 19, because the mapping had
let a clock leaf near the FIR pull the flip-flop away from its logic. The
mapping now applies the rule when it picks spares, and a new register joins
the nearest leaf of its clock after its place is chosen. The change of release
1.5 (METAL 2, run 32) passes with 286.4 um at worst, and the stage repairs
hold through the changed registers with the groups' spare delay cells. R5 is
closed.

R7 was closed. make tie-flip moves the read pins of each METAL bit to its
tiehi in a copy of the base's netlist and reads REVISION in a zero-delay
simulation of each copy. The nine reads give 0x00000100 and 0x00000101 to
0x00000180 as expected, and the planted fault tie_flip_constant_read (one
read pin tied to a constant) is caught in every sign-off run of the base.

R10 was closed. A checker bound into the bridge (tests/clip/clip_rule.sv,
make clip-rule) checks the next state of CLIPPED at every core edge of the
change's testbench runs, and fails the clip run if no edge brings a clamp and
a clear together. The clip run holds one such edge among 2,002. The planted
fault clear_wins, in which the clear wins, passes the testbench at the ports
and is caught by the checker in every sign-off run of the change.

R13 was not taken up and stays open.

3. Release 1.6
==============

The plan of the second base (REVISION 0x00000200) was reviewed on the block
and interface specifications alone, before its RTL, by working concrete cases
through it. The findings are listed below with the fix and the test or run
that covers each.

=====  ==========================================  ========  ==========================================  ==========================================  ======
No.    Failing case                                Severity  Fix, or reason for none                     Covered by                                  Status
=====  ==========================================  ========  ==========================================  ==========================================  ======
V1     The plan gated only clear_clip and the      serious   The reset is an input of req_new itself,    Run reset_host (eight passes with           closed
       shadow load. A pulse on req_new at a                  so every consumer closes with it: core      CLEAR_CLIP held and the toggles at 1),
       reset, with both toggles at 1, reaches                reset directly, and hresetn through         at RTL and in the timing simulation.
       every consumer: a memory write, a                     host_down_core at a core edge (section
       repeated START_CAL or ABORT.                          3.1).
V2     The AND of V1 is a race between the reset   serious   hresetn now reaches req_new only through    The timing simulation of reset_host and     closed
       net's arrival at the gate and the two                 a register on the core clock, so no race    reset_core at three corners. No static
       flops' reset-to-output delays, which no               remains for it. core_rst_n clears every     check of the race was written; the
       static check judges.                                  consumer of req_new but the answer words,   closure rests on the structure.
                                                             whose lines have their own entry.
V3     A COMMIT met by hresetn can leave the       minor     Firmware writes COMMIT after hresetn,       The text.                                   closed
       shadows mixed if the load gate's enable               because SYNCED falls with it; the
       falls near an edge.                                   interface specification says so.
V4     "Answered ERROR or not at all" would hang   serious   A transfer into the core ends with ERROR    Run reset_core: core_rst_n at every         closed
       the bus, and "the write does not land"                within three hclk edges of core_rst_n, or   quarter core period over a STATUS read, a
       cannot hold once the word is written.                 OKAY where its answer had reached the hclk  u_bank0 write and a COMMIT, 231 points;
                                                             half. A memory word reads old or new,       words read back old or new.
                                                             never torn.
V5     hresetn alone still cleared the request     serious   The request words have no reset and change  make clip-rule: the request-word checker    closed
       words under a core half that might take               only when a request is sent; no request is  in every run, with the planted fault
       them.                                                 sent while either reset holds the hclk      request_words_reset.
                                                             half.
V6     "D equals Q at release" does not fit a      serious   The lines follow hresetn's assertion, not   Run 35 (the causes), the timing             closed
       first stage, and the plan did not say why             a release. Two are scan data setups that    simulation's entries for the registers
       the hresetn synchronizer is hit.                      scan_en leaves unselected, one a            that each reset clears.
                                                             register's own clear at its D.
V7     A spare on the nearest register's clock     serious   The spares take the free core clock in the  The floorplan and scan check, shift with    closed
       can join a chain across clock trees                   RTL and join the core chains, with lockup   SDF at three corners.
       without a lockup latch.                               latches where a chain crosses trees.
V8     Clocked spares add sinks, power and an      minor     They are sinks before the tree is built;    The clock report, the reset check on the    closed
       output unknown until their first edge.                their output reaches only the next scan     stitched netlist, the power run.
                                                             input.
V9     An hclk pulse in capture reaches nothing,   serious   Confirmed: scan_clk already clocks the      The capture with 16 load-bank patterns      closed
       or glitches the test mux.                             bank; its write gate was closed. Directed   (run 37) and the sampled coverage.
                                                             patterns open it.
V10    Firmware that follows BASE = 1 and METAL    serious   The rule reads BASE >= 2, or BASE = 1 and   Run ahb (REVISION 0x00000200), run clip.    closed
       >= 1 ignores CLIPPED on 0x00000200.                   METAL >= 1.
V11    Without a committed netlist a later         minor     None. make rebuilds the base's database     The record of the release run.              closed
       metal-only change lacks its base.                     from its commit, as for release 1.5.
V12    The logic of CLIPPED (set, clear,           sound     None.                                       make clip-rule, run clip.                   closed
       priority, resets, clocks).
=====  ==========================================  ========  ==========================================  ==========================================  ======

R13 was closed as its row proposed, and further. The core half's reset is an
input of req_new itself, so clear_clip, the shadow load and every other
consumer close with it (V1). Run reset_host asserts hresetn alone eight times
with CLEAR_CLIP held in the request words, both toggles at 1 and CLIPPED set,
each time an eighth of a core period later, and CLIPPED must still read 1
after it. The run passes at RTL and, on run 40's layout, in the timing
simulation at three corners. On the final layout its bench passes at every
corner, but the slow corner shows four setups at u_fft_ctrl after hresetn
that no entry explains (tb/pending). At RTL the two flops clear in one step, so the run
cannot fail there on the old design, and the timing simulation of release
1.5's routed netlist showed no pulse either (run 35). The fix rests on the
reasoning above, and V2 stays open for a static check of the race.

The timing simulation of the first layout of this revision found a fault that
the review had not named. The AHB slave, which core_rst_n does not reset,
took the hclk synchronizer's asynchronous clear as data, through link_down,
in_flight and the acknowledge flops, and a STATUS read under a core reset
ended OKAY with no data at the slow corner (run 39). Both resets now act on
the bridge's hclk half at an hclk edge, through core_down and host_down, so
the slave sees every handshake bit change on an edge. The reset sweep of run
reset_core, which failed on that netlist, ends BENCH PASS on the layouts of
runs 40 and 42 at three corners; on run 42's layout the timing simulation
still lists setups at core_down and a clock gate that no entry explains.

3.1 Timing simulation of the final layout
-----------------------------------------

The first sign-off layout of this revision (run 42, 7_eco.def 0f7067d8bddd)
failed 7 of the timing simulation's 153 runs. Each line was traced to its
pins and drivers in the routed netlist and the SDF.

- u_fft_ctrl.bridge_wait[0], wr_data0[21], tw_addr[2] and tw_wen, 1 ns after
  hresetn fell (slow reset_host, 53 to 104 ps): a fault. The core half of the
  bridge was cleared asynchronously by hresetn's core synchronizer, and its
  access outputs (fft_mem_req, mem_addr, mem_write, mem_wdata) feed registers
  of the FFT unit that hresetn does not reset. A twiddle write met by hresetn
  could be taken with a mixed address and data. The same held for the
  commands, the shadow load and the CLIPPED clear. The core half now takes
  hresetn at a core edge, through host_down_core, two flops behind the
  synchronizer, and its request toggle takes three flops, so that a toggle
  change that hresetn causes reaches the strobe no earlier than
  host_down_core (the block specification, section 6.3). Only the answer
  words and event toggles, which the hclk half alone reads, keep the
  asynchronous clear. The run that failed passes on the new layout at three
  corners.
- u_cdc_bridge.core_down at core resets (slow 26 ps, typical 3 ps): the
  designed sampling of the core reset's hclk synchronizer, which asserts
  asynchronously, by one flop. Either value at that edge is legal, and the
  next edge takes 1. A second flop was not added, because an event toggle
  cleared by the same reset crosses in two flops and core_down must mask the
  interrupt outputs first. The bound on the ERROR answer is now three hclk
  edges, or four when the reset meets core_down's setup. The entry gives the
  reason. On the new layout the longest path from core_down leaves 13.74 ns of
  slack at the slow corner, against 18.70 ns for a synchronizer's second
  stage (wideband constraints, the router's parasitics).
- u_gss_search.u_log.u_cg.u_icg at a core reset (slow 60 ps): the log's own
  gate, whose enable is the search unit's enable. core_rst_n clears that
  enable between edges, so the gate may pass a short pulse to the macro. By
  reasoning, the other SRAMs' own gates are exposed in the same way, behind
  the unit gates, though no run has shown a line at them. The specification
  (section 6.3) and the interface specification (section 6) now leave a
  unit's memory contents undefined after a core reset that falls while the
  unit's clock enable is set, and firmware writes the twiddles again after
  one. The entry @core_rst_n:macro covers the gates that clock macros alone.
  This is a weakness of the design, listed in tb/pending. A reset that
  reaches the SRAM gates at an edge would remove it.
- u_clock_mux.u_wb_rst_sync.rst_sync_q2 (slow 6 ps, fast 22 ps, in rate
  changes): the scan data input. It came straight from lockup latch
  scan_lockup_q_0_0 behind the falling-edge rate-mux flops, so it changes in
  the functional modes while scan_en leaves it unselected. At the slow corner
  the line's limit is the scan data input's alone (332.2 ps, against 330.4 ps
  for D). At the fast corner the D and scan data limits agree to within a
  picosecond, so the verdict's pin rule cannot tell them apart, and the entry
  @latch:scan leaves those two lines unexplained. On the new layout no
  register after a lockup latch shows a line.

The new layout (7_eco.def 5f2d06582786, commit 247a20f and the release
clone of run 45) passes 153 of 153 runs, and so does the check in run 45. The
counts of each entry are in run 44's record. make clip-rule's core edge rule,
added with the fix, fails reset_host, reset_both and clip on the RTL before it
and passes on the RTL after it.

