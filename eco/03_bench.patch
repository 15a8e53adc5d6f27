Testbench of the metal-only change: REVISION 0x00000101 and the clip run,
with its pattern stimulus and clamp counters, in the bench list. A checker
bound into the bridge holds CLIPPED to its next-state rule at every core edge,
so that a clamp in the cycle of CLEAR_CLIP is seen to keep the flag. The
testbench README describes both.

diff --git a/design.json b/design.json
index 23dc0dc..6dcbd70 100644
--- a/design.json
+++ b/design.json
@@ -88,7 +88,8 @@
       "+test=fft",
       "+test=search",
       "+test=chirp",
-      "+test=rate_random +seed=1 +seeds=8"
+      "+test=rate_random +seed=1 +seeds=8",
+      "+test=clip"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/README.rst b/tb/README.rst
index 682b14d..8901727 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,12 +23,11 @@ miss is printed before that as a ``FAIL`` line with the run, the check, the
 expected and observed values and the simulation time. A watchdog ends every
 run.
 
-This is the bench of the spare-cell base of release 1.4 (commit 44575e7), so
-REVISION must read 0x00000100, STATUS bit 4 must read 0 whatever the live path
-sends, and CMD bit 5 must be answered as the same CMD without it and change
-nothing. The metal-only change of release 1.4 adds STATUS.CLIPPED and
-CMD.CLEAR_CLIP, and its bench changes, the clip run among them, are applied
-from eco/ to a copy of the tree (eco/README.rst).
+This is the bench of release 1.4 (commit 187658c), the metal-only change that
+adds STATUS.CLIPPED and CMD.CLEAR_CLIP on the spare-cell base of commit
+44575e7, as eco/03_bench.patch makes it from the base's bench. REVISION must
+read 0x00000101, and the clip run expects the flag to follow the block
+specification, section 2.7.
 
 The clocks are listed below. The wideband period comes from ``+period_ns``.
 
@@ -112,7 +111,11 @@ edge from the configuration that the bench has committed. The bench updates that
 configuration when a COMMIT is answered OKAY, and stops comparing from the
 moment the COMMIT is issued until 40 cycles after the answer, because the core
 can take the snapshot before the answer is back. The same model runs beside
-every live case file, so it is checked against the reference model too.
+every live case file, so it is checked against the reference model too. For
+each word that it compares, the model also gives the rounded value before the
+clamp to 0 and 4095, so a run can count the words clamped at each end with
+tx_valid 1, the clamped words with tx_valid 0, and the words that equal 0 or
+4095 without a clamp.
 
 2. Runs
 =======
@@ -123,8 +126,10 @@ The sign-off command runs each entry below as ``+test=NAME`` with
 the sign-off command's bench check (``--only bench,coverage``), rate_random
 0.13 s of them. Release 1.4 adds the REVISION checks (the revision steps
 below), which open the ahb run because the sign-off command takes at most
-twelve runs. Built outside the sign-off command with its Verilator options and
-run alone on the base RTL, the revision steps took 0.02 s (5.5 us simulated).
+twelve runs, and the clip run. Built outside the sign-off command with its
+Verilator options and run one after the other on the base RTL, the runs took
+12.3 s together while the revision steps still stood as a run of their own,
+revision 0.02 s (5.5 us simulated) and clip 0.04 s (19 us simulated).
 
 ============  ======================================================================  =====================
 Run           What it checks                                                          Covers
@@ -249,34 +254,89 @@ rate_random   From +seed=S it draws, with a generator of its own that the
               +seeds=N runs N seeds with both resets and a new phase between them,
               and FIGURE resume_cycles is the worst.
 revision      Steps that open the ahb run (+test=ahb), ahead of its own checks.       REVISION, interface
-              REVISION reads 0x00000100 at power-up and after hresetn, and a
+              REVISION reads 0x00000101 at power-up and after hresetn, and a
               write of its inverse is answered OKAY and changes                       specification, local
               neither it nor any other local register. 0x58 and 0x5C still answer     registers
               ERROR. Beside a random modem stream under the bench model, STATUS bit
               4 reads 0, and CMD bit 5 alone and with an idle ABORT is answered OKAY
               with no event, with START_CAL and START_MEASURE ERROR, and with COMMIT
               OKAY with the commit done (SYNCED 1 after hresetn).
+clip          A pre-emphasis filter (a_3 = -512, a_4 = 2047, every b_k 0) whose       STATUS.CLIPPED and
+              overshoot at a step of the amplitude clamps words at both ends, under   CMD.CLEAR_CLIP, block
+              the bench model, which counts the clamped words of each step. Clamps    specification,
+              to 4095 and to 0 set the flag, each alone, at tau -2048 and 2047.       section 2.7
+              Words that equal 0 and 4095 exactly (unit filter, tau -2048) do not,
+              nor do clamped words with tx_valid 0: the first two words of a burst
+              at tau -2048, whose phase is not yet valid and whose envelope shows on
+              tx_env, the words either side of a burst, and samples that clamp at
+              both ends, taken in the four edges before a change to narrowband, so
+              that the flush clears their valid bits. CLEAR_CLIP clears the flag
+              with the live clock running and 40 edges after the last valid sample,
+              when the live gate has closed. It keeps the flag in a CMD answered
+              ERROR (with START_CAL and START_MEASURE, and with COMMIT during a
+              START_MEASURE that waits for feedback), clears it alone during that
+              run, which goes on, and clears it with COMMIT and LOAD_CORR, whose
+              stored set lands. A COMMIT without it keeps the flag, and so do a
+              change back to wideband and hresetn alone. core_rst_n clears it.
 ============  ======================================================================  =====================
 
 The serious findings R4, R7, R10, R11 and R12 concern the clock tree, the
 floorplan, timing and cell count, and no bench run covers them.
 
-The revision steps pass on the base RTL in Verilator and in the simulator.
-Each check was then seen to fail on a wrong input, made in copies of the bench
-or of the RTL outside the project, with the number of checks missed and the
-checks concerned below (Verilator).
+The revision steps and the clip run pass on the RTL of the metal-only change,
+in Verilator and in the simulator. Each check was then seen to fail on a wrong
+input, made in copies of the bench or of the RTL outside the project, with the
+number of checks missed and the checks concerned below (Verilator).
 
 =========================================  ========  ==============================================
 Input                                      Run       Checks missed
 =========================================  ========  ==============================================
-RTL of the metal-only change               revision  4: REVISION reads 0x00000101
-RTL of the metal-only change               ahb       2: REVISION at power-up and after the unmapped
+base RTL                                   revision  4: REVISION reads 0x00000100
+base RTL                                   clip      12: CLIPPED reads 0 at every check that
+                                                     expects it set
+clip_set without tx_valid                  clip      2: after the burst words with tx_valid 0,
+                                                     after the rate change that flushed clamped
                                                      words
-base, 0x58 decoded as a local word         revision  2: 0x58 read and written OKAY
-base, CMD with bit 5 answered ERROR        revision  4: CMD bit 5 alone, with ABORT and with
-                                                     COMMIT, SYNCED after that COMMIT
+clamp condition without the low end        clip      2: after clamps to 0 at tau -2048 and 2047
+clamp condition without the high end       clip      5: after clamps to 4095 at tau -2048, 2047 and
+                                                     at narrowband, then 2 that follow from them
+clamp condition at 4095 and above          clip      2: after the exact words, after the burst
+                                                     words with tx_valid 0
+clear in a CMD answered ERROR              clip      3: after the CMD with two start bits, then 2
+                                                     that follow from it
+CLEAR_CLIP answered ERROR during a run     clip      2: its response and the flag after it
+clear only with the live gate open         clip      1: after CLEAR_CLIP with the live clock
+                                                     stopped
+flush clears the flag                      clip      2: after the change back to wideband, then 1
+                                                     that follows from it
+flag reset by hresetn as well              clip      1: after hresetn alone
+flag reset only by both resets together    clip      1: after core_rst_n
+clear wins over a clamp in the same cycle  clip      none (the clip rule below)
 =========================================  ========  ==============================================
 
+A clear that loses to a clamp in its own cycle cannot be seen at the ports,
+because the next clamped word sets the flag again. ``tests/clip/clip_rule.sv``
+therefore binds a checker into every ``cdc_bridge``. At each core edge out of
+reset it takes the bridge's clip_set, clear_clip and clipped, and after the
+edge clipped must equal clip_set | (clipped & ~clear_clip), so a clamp in the
+cycle of CLEAR_CLIP keeps the flag (block specification, section 2.7). It
+reports through the bench's own misses, and the clip run fails unless at least
+one edge has clip_set and clear_clip both 1. The checker reads names that only
+the RTL has, and the sign-off command fails a bench that reaches inside the
+design and runs the bench on the flattened netlist too. It is therefore kept
+out of design.json and added to the bench's files for a run of its own::
+
+    make bench BENCH_FILES="tb/tb_ahb_master.sv tb/tb_txcal.sv tests/clip/clip_rule.sv"
+
+In the simulator, with THREADS=2, all 12 runs passed in 15.6 s. The clip run
+checked 2,002 core edges, one of them with clip_set and clear_clip both 1, and
+the other runs none. ``tests/faults/clear_wins.patch`` makes the clear win in
+the bridge. With it, ``make bench`` still passed all 12 runs, and the run with
+the checker failed the clip run alone, on the check ``clamp in the cycle of
+CLEAR_CLIP`` (clipped 0 after that edge, at 9,456.86 ns). On the base RTL,
+whose bridge has none of the three signals, every run failed on ``CLIPPED next
+state``.
+
 ``make rate-seeds`` runs rate_random on the RTL in the simulator, one
 simulation a seed (``SEEDS=32 FIRST_SEED=1`` by default), and prints a verdict
 line for each seed and a summary. A seed without its log, exit code, SEED line
@@ -615,6 +675,16 @@ The points below bound what the check shows.
 
 The points below are still open or untried, each for the reason given.
 
+- The clip rule (section 2) is not part of ``make bench`` or the sign-off
+  command's runs, and ``make check`` does not run it. It stands as the
+  command given there.
+- The words flushed by the rate change of the clip run cannot be seen at the
+  ports, since tx_env is 0 while their valid bits are 0. The bench relies on
+  the flush coming before their words reach tx_env. A trial outside the
+  bench counted five clamped words with tx_valid 0 after that flush.
+- The clip run does not combine CLEAR_CLIP with ABORT or with a START that is
+  answered OKAY, and does not run START_CAL, whose working sets walk tau.
+
 - The case list gives no expected result for a search at AVG_LOG2 = 0, so the
   bench holds it to the tolerance of the AVG_LOG2 = 1 search case.
 - Scan mode, including its held-released resets, is not simulated in this
diff --git a/tb/tb_txcal.sv b/tb/tb_txcal.sv
index f3b450c..4550dd8 100644
--- a/tb/tb_txcal.sv
+++ b/tb/tb_txcal.sv
@@ -74,7 +74,7 @@ module tb_txcal;
     localparam int ST_CORE_READY = 8;
     localparam int ST_CLIPPED    = 16;
 
-    localparam logic [31:0] REVISION_VALUE = 32'h0000_0100;
+    localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
     // transfer results
     localparam int RESP_OKAY  = 0;
@@ -418,7 +418,7 @@ module tb_txcal;
     event edge_event;
 
     // modem stimulus
-    typedef enum int {MODEM_IDLE, MODEM_FILE, MODEM_TAG, MODEM_CONST, MODEM_RANDOM, MODEM_IMPULSE} modem_mode_t;
+    typedef enum int {MODEM_IDLE, MODEM_FILE, MODEM_TAG, MODEM_CONST, MODEM_RANDOM, MODEM_IMPULSE, MODEM_PATTERN} modem_mode_t;
     modem_mode_t modem_mode = MODEM_IDLE;
     int  file_position   = 0;
     int  tag             = 0;
@@ -426,6 +426,11 @@ module tb_txcal;
     int  impulse_edge    = -1;
     int  impulse_amp     = 0;
 
+    // Amplitude pattern, repeated, or played once as a burst
+    int  pattern_amp [0:31];
+    int  pattern_length  = 1;
+    bit  pattern_once    = 0;
+
     // feedback stimulus
     typedef enum int {FB_IDLE, FB_LOOP, FB_FRAMES, FB_COUNT} fb_mode_t;
     fb_mode_t fb_mode = FB_IDLE;
@@ -556,6 +561,14 @@ module tb_txcal;
                 amp   = (edge_count + 1 == impulse_edge) ? impulse_amp : 0;
                 tag++;
             end
+            MODEM_PATTERN: begin
+                if (!pattern_once || tag < pattern_length) begin
+                    valid = 1;
+                    phase = tag & 'hFFFF;
+                    amp   = pattern_amp[tag % pattern_length];
+                end
+                tag++;
+            end
             default: ;
         endcase
         mod_amp   = amp[11:0];
@@ -730,8 +743,8 @@ module tb_txcal;
         return (value * 10923) >>> 16;
     endfunction
 
-    // Expected outputs after edge e.
-    task automatic model_output(int e, output bit valid, output int phase, output int env);
+    // Expected outputs after edge e, and the envelope word before its clamp.
+    task automatic model_output(int e, output bit valid, output int phase, output int env, output int rounded);
         int tau;
         int mu;
         int delay;
@@ -761,7 +774,8 @@ module tb_txcal;
 
         env_valid   = hist_valid[centre & 255];
         phase_valid = hist_valid[(e - delay + 1) & 255];
-        env   = env_valid ? saturate((r3 + 2) >>> 2, 0, 4095) : 0;
+        rounded     = (r3 + 2) >>> 2;
+        env   = env_valid ? saturate(rounded, 0, 4095) : 0;
         phase = phase_valid ? hist_phase[(e - delay + 1) & 255] : 0;
         valid = env_valid && phase_valid;
     endtask
@@ -770,6 +784,25 @@ module tb_txcal;
     // Per-edge step
     // -----------------------------------------------------------------------
 
+    // Words compared with the model, by their clamp
+    int clip_high   = 0;
+    int clip_low    = 0;
+    int clip_hidden = 0;
+    int clip_shown  = 0;
+    int clip_none   = 0;
+    int exact_high  = 0;
+    int exact_low   = 0;
+
+    task automatic clear_clip_counts();
+        clip_high   = 0;
+        clip_low    = 0;
+        clip_hidden = 0;
+        clip_shown  = 0;
+        clip_none   = 0;
+        exact_high  = 0;
+        exact_low   = 0;
+    endtask
+
     bit x_checks_on       = 0;
     bit core_was_released = 0;
     int release_edge      = 0;
@@ -780,6 +813,7 @@ module tb_txcal;
         bit valid;
         int phase;
         int env;
+        int rounded;
         logic [31:0] word;
         logic [31:0] got;
 
@@ -820,11 +854,31 @@ module tb_txcal;
             if (model_hold > 0) begin
                 model_hold--;
             end else begin
-                model_output(edge_count, valid, phase, env);
+                model_output(edge_count, valid, phase, env, rounded);
                 model_checked++;
                 if (got !== {3'd0, valid, phase[15:0], env[11:0]})
                     fail("live path model", $sformatf("edge %0d: expected valid %b phase %h env %h, got valid %b phase %h env %h",
                          edge_count, valid, phase[15:0], env[11:0], got[28], got[27:12], got[11:0]));
+
+                // A clamped word with tx_valid 0 shows on tx_env when only
+                // its phase is invalid.
+                if (rounded < 0 || rounded > 4095) begin
+                    if (!valid) begin
+                        clip_hidden++;
+                        if (env != 0)
+                            clip_shown++;
+                    end else if (rounded > 4095) begin
+                        clip_high++;
+                    end else begin
+                        clip_low++;
+                    end
+                end else if (valid) begin
+                    clip_none++;
+                    if (rounded == 4095)
+                        exact_high++;
+                    if (rounded == 0)
+                        exact_low++;
+                end
             end
         end
 
@@ -3451,6 +3505,238 @@ module tb_txcal;
         modem_restart(MODEM_IDLE, 0);
     endtask
 
+    // =======================================================================
+    // Run: clip
+    // =======================================================================
+
+    task automatic check_clipped(bit set, string step);
+        reg_check(A_STATUS, set ? ST_CLIPPED : 0, ST_CLIPPED, {"CLIPPED ", step});
+    endtask
+
+    task automatic clear_clipped(string step);
+        post(1, A_CMD, CMD_CLEAR_CLIP, 2, EXPECT_OKAY, 0, 0, {"CLEAR_CLIP ", step});
+    endtask
+
+    // Two levels, half words each, repeated. The restart waits for a step,
+    // so that the model puts the first sample on the edge that takes it.
+    task automatic play_levels(int first, int second, int half);
+        pattern_length = 2 * half;
+        pattern_once   = 0;
+        for (int i = 0; i < 2 * half; i++)
+            pattern_amp[i] = (i < half) ? first : second;
+        wait_edges(1);
+        modem_restart(MODEM_PATTERN, 0);
+    endtask
+
+    // A stream under the model, then a steady level (0 for idle) until its
+    // last words are out
+    task automatic play_counted(int first, int second, int half, int edges, int rest);
+        clear_clip_counts();
+        play_levels(first, second, half);
+        wait_edges(edges);
+        if (rest == 0) begin
+            wait_edges(1);
+            modem_restart(MODEM_IDLE, 0);
+        end else begin
+            play_levels(rest, rest, 1);
+        end
+        wait_edges(20);
+    endtask
+
+    task automatic expect_clamps(string step, bit high, bit low);
+        if ((clip_high > 0) != high || (clip_low > 0) != low)
+            fail("clamped words", $sformatf("%s: %0d valid words clamped to 4095 and %0d to 0, expected %s and %s",
+                 step, clip_high, clip_low, high ? "some" : "none", low ? "some" : "none"));
+        note($sformatf("%s: %0d valid words clamped to 4095, %0d to 0, %0d clamped words with tx_valid 0, %0d valid words not clamped",
+             step, clip_high, clip_low, clip_hidden, clip_none));
+    endtask
+
+    task automatic run_clip();
+        // Pre-emphasis of 2 at the centre and -0.5 at each neighbour, a DC
+        // gain of 1. A step of the amplitude overshoots by half its height
+        // on both sides, which drives the words past 4095 and below 0.
+        int sharp_a [0:M] = '{0, 0, 0, -512, 2047};
+        int unity_a [0:M] = '{0, 0, 0, 0, 1024};
+        int zero_b  [0:M] = '{0, 0, 0, 0, 0};
+        logic [31:0] status;
+
+        check_clipped(0, "at power-up");
+
+        // exact end values
+        write_coefficients(unity_a, zero_b);
+        reg_write(A_CORR_WB_SET, corr_word(-2048, 0));
+        reg_write(A_CORR_NB_SET, corr_word(-2048, 0));
+        commit(1);
+        model_on   = 1;
+        wait_edges(45);
+        play_counted(4095, 0, 4, 48, 0);
+        expect_clamps("exact 0 and 4095", 0, 0);
+        if (exact_high == 0 || exact_low == 0)
+            fail("exact words", $sformatf("%0d valid words exactly 4095 and %0d exactly 0 without a clamp, expected some of each",
+                 exact_high, exact_low));
+        check_clipped(0, "after words exactly 0 and 4095");
+
+        // At tau -2048 the phase takes 15 cycles and the envelope 13, so the
+        // first two words of a burst carry their envelope on tx_env beside an
+        // invalid phase, and tx_valid stays 0. The words either side of the
+        // burst have an invalid centre and the undershoot of its edges.
+        write_coefficients(sharp_a, zero_b);
+        commit(0);
+        wait_edges(45);
+        clear_clip_counts();
+        pattern_length = 32;
+        pattern_once   = 1;
+        foreach (pattern_amp[i])
+            pattern_amp[i] = (i < 2) ? 4095 : 2000;
+        modem_restart(MODEM_PATTERN, 0);
+        wait_edges(60);
+        expect_clamps("burst at tau -2048", 0, 0);
+        if (clip_shown < 2 || clip_hidden - clip_shown < 2)
+            fail("clamped words with tx_valid 0", $sformatf("%0d on tx_env with an invalid phase and %0d with an invalid centre, expected 2 of each",
+                 clip_shown, clip_hidden - clip_shown));
+        check_clipped(0, "after clamped words with tx_valid 0");
+
+        // both ends at tau -2048
+        play_counted(1500, 3500, 4, 48, 1500);
+        expect_clamps("high clamp at tau -2048", 1, 0);
+        check_clipped(1, "after clamps to 4095 at tau -2048");
+        clear_clipped("after clamps to 4095");
+        check_clipped(0, "after CLEAR_CLIP");
+        play_counted(200, 2000, 4, 48, 0);
+        expect_clamps("low clamp at tau -2048", 0, 1);
+        check_clipped(1, "after clamps to 0 at tau -2048");
+
+        // The live gate closes 18 edges after the last valid sample, and
+        // CLEAR_CLIP opens no gate.
+        wait_edges(40);
+        clear_clipped("with the live clock stopped");
+        check_clipped(0, "after CLEAR_CLIP with the live clock stopped");
+
+        // Both ends at tau 2047. Near mu = 1 a word takes the FIR output of
+        // the sample before its centre, so the first word of a burst shows
+        // the undershoot of the idle ahead of it. The clamp to 4095 is
+        // therefore played from a steady level.
+        reg_write(A_CORR_WB_SET, corr_word(2047, 0));
+        commit(1);
+        wait_edges(45);
+        play_counted(200, 2000, 4, 48, 1500);
+        expect_clamps("low clamp at tau 2047", 0, 1);
+        check_clipped(1, "after clamps to 0 at tau 2047");
+        clear_clipped("after clamps to 0 at tau 2047");
+        check_clipped(0, "after CLEAR_CLIP");
+        play_counted(1500, 3500, 4, 48, 1500);
+        expect_clamps("high clamp at tau 2047", 1, 0);
+        check_clipped(1, "after clamps to 4095 at tau 2047");
+
+        // A clear while every word clamps, so that a clamp falls in the cycle
+        // of the clear. The next word sets the flag again, so the ports cannot
+        // show whether the clear won for one cycle. tests/clip/clip_rule.sv
+        // checks that inside the bridge.
+        play_levels(4095, 0, 1);
+        wait_edges(16);
+        clear_clip_counts();
+        wait_edges(14);
+        clear_clipped("while every word clamps");
+        check_clipped(1, "after CLEAR_CLIP while every word clamps");
+        wait_edges(1);
+        modem_restart(MODEM_IDLE, 0);
+        wait_edges(20);
+        if (clip_none != 0 || clip_high == 0 || clip_low == 0)
+            fail("clamped words", $sformatf("clear while clamping: %0d valid words not clamped, %0d to 4095, %0d to 0",
+                 clip_none, clip_high, clip_low));
+
+        // commands answered ERROR and COMMIT
+        expect_error(1, A_CMD, CMD_START_CAL | CMD_START_MEASURE | CMD_CLEAR_CLIP, 2, "CLEAR_CLIP with two start bits");
+        check_clipped(1, "after CLEAR_CLIP in a CMD answered ERROR");
+        reg_check(A_STATUS, 0, ST_BUSY, "nothing started by a refused CMD");
+
+        // During a run the live path carries the chirp, here at amplitude 0
+        // after an idle modem, so no word of the run clamps. No feedback
+        // comes, and the run waits for its first frame until ABORT.
+        model_on = 0;
+        reg_write(A_CHIRP, 0);
+        commit(0);
+        check_clipped(1, "after a COMMIT without CLEAR_CLIP");
+        reg_write(A_CMD, CMD_START_MEASURE);
+        reg_check(A_STATUS, ST_BUSY, ST_BUSY, "measurement running");
+        expect_error(1, A_CMD, CMD_COMMIT | CMD_CLEAR_CLIP, 2, "CLEAR_CLIP with COMMIT during a run");
+        check_clipped(1, "after CLEAR_CLIP with COMMIT during a run");
+        clear_clipped("during a run");
+        check_clipped(0, "after CLEAR_CLIP during a run");
+        reg_check(A_STATUS, ST_BUSY, ST_BUSY, "run going on after CLEAR_CLIP");
+        reg_write(A_CMD, CMD_ABORT);
+        wait_irq(IRQ_ABORTED, 20000, status);
+        clear_irq();
+        model_on   = 1;
+        model_hold = 40;
+        play_counted(1500, 3500, 4, 48, 1500);
+        check_clipped(1, "set again after the run");
+
+        reg_write(A_CORR_WB_SET, corr_word(-2048, 0));
+        post(1, A_CMD, CMD_COMMIT | CMD_LOAD_CORR | CMD_CLEAR_CLIP, 2, EXPECT_OKAY, 0, 0, "CLEAR_CLIP with COMMIT");
+        check_clipped(0, "after CLEAR_CLIP with COMMIT");
+        reg_check(A_CORR_WB, corr_word(-2048, 0), 32'hFFFF_FFFF, "stored set after CLEAR_CLIP with COMMIT");
+        wait_edges(45);
+
+        // The four samples before the change clamp at both ends. Their words
+        // would reach tx_env 13 edges after they enter, and the flush comes
+        // at most 3.5 old periods after the change and clears their valid
+        // bits, so the new clock computes them with tx_valid 0.
+        clear_clip_counts();
+        play_levels(2000, 2000, 1);
+        wait_edges(60);
+        expect_clamps("steady stream before the rate change", 0, 0);
+        clear_clipped("before the rate change");
+        check_clipped(0, "before the rate change");
+        model_on = 0;
+        play_levels(4095, 0, 1);
+        wait_edges(4);
+        rate_nb   = 1'b1;
+        follow_nb = 1'b1;
+        pattern_amp[0] = 2000;
+        pattern_amp[1] = 2000;
+        modem_restart(MODEM_PATTERN, 0);
+        wait_edges(40);
+        clear_clip_counts();
+        model_on   = 1;
+        model_hold = 20;
+        wait_edges(60);
+        expect_clamps("after the rate change", 0, 0);
+        if (clip_none == 0)
+            fail("clamped words", "no valid word compared after the rate change");
+        check_clipped(0, "after a rate change that flushed clamped words");
+        reg_check(A_STATUS, ST_RATE_NB, ST_RATE_NB, "rate in force");
+
+        // kept over a rate change
+        play_counted(1500, 3500, 4, 48, 2000);
+        expect_clamps("high clamp at narrowband", 1, 0);
+        check_clipped(1, "after clamps to 4095 at narrowband");
+        model_on  = 0;
+        rate_nb   = 1'b0;
+        follow_nb = 1'b0;
+        wait_edges(60);
+        check_clipped(1, "after a rate change");
+        reg_check(A_STATUS, 0, ST_RATE_NB, "rate in force");
+
+        // resets
+        modem_restart(MODEM_IDLE, 0);
+        bus.align();
+        host_reset_pulse();
+        bank_defaults();
+        check_clipped(1, "after hresetn alone");
+        wait_edges(20);
+        core_rst_n = 1'b0;
+        #100.0;
+        core_rst_n = 1'b1;
+        wait_core_ready(5000);
+        check_clipped(0, "after core_rst_n");
+        model_defaults();
+        set_wb_tau  = 0;
+        set_wb_beta = 0;
+        set_nb_tau  = 0;
+        set_nb_beta = 0;
+    endtask
+
     // =======================================================================
     // Main
     // =======================================================================
@@ -3471,6 +3757,7 @@ module tb_txcal;
     initial begin wait (run_id == 9);  run_search();     run_finished = 1; end
     initial begin wait (run_id == 10); run_chirp();      run_finished = 1; end
     initial begin wait (run_id == 11); run_rate_random(); run_finished = 1; end
+    initial begin wait (run_id == 13); run_clip();       run_finished = 1; end
 
     initial begin
         #0.5;
@@ -3523,6 +3810,7 @@ module tb_txcal;
             "search":     run_id = 9;
             "chirp":      run_id = 10;
             "rate_random": run_id = 11;
+            "clip":       run_id = 13;
             default:      fail("plusargs", {"unknown run '", test_name, "'"});
         endcase
         if (run_id != 0)
diff --git a/tests/clip/clip_rule.sv b/tests/clip/clip_rule.sv
new file mode 100644
index 0000000..55b35b3
--- /dev/null
+++ b/tests/clip/clip_rule.sv
@@ -0,0 +1,60 @@
+// ---------------------------------------------------------------------------
+// clip_rule.sv : clip flag's next state inside the bridge
+// ---------------------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+module clip_rule (
+    input wire clk,
+    input wire rst_n,
+    input wire clip_set,
+    input wire clear_clip,
+    input wire clipped
+);
+
+    int   edges    = 0;
+    int   meetings = 0;
+    bit   armed    = 0;
+    bit   met      = 0;
+    logic expected;
+
+    // The bridge's registers load by nonblocking assignment, so the values
+    // read at the edge are those before it.
+    always @(posedge clk or negedge rst_n) begin
+        if (rst_n !== 1'b1) begin
+            armed = 0;
+        end else begin
+            if (armed && clipped !== expected) begin
+                if (met)
+                    tb_txcal.fail("clamp in the cycle of CLEAR_CLIP",
+                                  $sformatf("clipped %b after an edge with clip_set and clear_clip both 1, expected 1", clipped));
+                else
+                    tb_txcal.fail("CLIPPED next state", $sformatf("clipped %b, expected %b", clipped, expected));
+            end
+            expected = clip_set | (clipped & ~clear_clip);
+            met      = (clip_set === 1'b1 && clear_clip === 1'b1);
+            armed    = 1;
+            edges++;
+            if (met)
+                meetings++;
+        end
+    end
+
+    // The clip run must bring a clamp into the cycle of a clear
+    initial begin
+        wait (tb_txcal.run_finished);
+        if (tb_txcal.test_name == "clip" && meetings == 0)
+            tb_txcal.fail("clamp in the cycle of CLEAR_CLIP", "no core edge with clip_set and clear_clip both 1");
+        tb_txcal.note($sformatf("clip rule: %0d core edges checked, %0d with clip_set and clear_clip both 1",
+                                edges, meetings));
+    end
+
+endmodule
+
+bind cdc_bridge clip_rule u_clip_rule (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .clip_set   (clip_set),
+    .clear_clip (clear_clip),
+    .clipped    (clipped)
+);
