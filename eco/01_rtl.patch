RTL of the metal-only change of release 1.4 (commit 187658c) on the base of
commit 44575e7: STATUS.CLIPPED and CMD.CLEAR_CLIP in the bridge, the clamp
output of the Farrow stage and its register beside tx_env, METAL 1 in
REVISION, and the two spare flip-flops that the change takes.

diff --git a/rtl/cdc_bridge.v b/rtl/cdc_bridge.v
index 98bf5dd..d8b5351 100644
--- a/rtl/cdc_bridge.v
+++ b/rtl/cdc_bridge.v
@@ -71,6 +71,7 @@ module cdc_bridge #(
     input  wire                     ev_done,
     input  wire                     ev_aborted,
     input  wire                     ev_rate_abort,
+    input  wire                     clip_set,
 
     output reg                      cmd_valid,
     output reg                      cmd_start_cal,
@@ -314,16 +315,18 @@ module cdc_bridge #(
     wire        commit      = cmd_ok & cmd_bits[3];
     wire        load_corr   = commit & cmd_bits[4];
     assign      shadow_load = req_new & commit;
+    wire        clear_clip  = req_new & cmd_ok & send_wdata[5];
     wire        cmd_search  = cmd_ok & (cmd_bits[0] | cmd_bits[1] | cmd_bits[2] | load_corr);
     wire        mem_held    = run_active & ~is_log;
     wire        mem_start   = is_mem & ~mem_held;
     wire        answer_err  = (cmd_write & ~cmd_ok) | (is_mem & mem_held) | ~(is_reg | is_mem);
 
+    reg        clipped;
     reg [31:0] reg_rdata;
 
     always @(*) begin
         case (send_addr[3:0])
-            4'd1:    reg_rdata = {28'd0, core_ready, latched_nb, sel_nb, run_active};
+            4'd1:    reg_rdata = {27'd0, clipped, core_ready, latched_nb, sel_nb, run_active};
             4'd2:    reg_rdata = {8'd0, corr_wb_beta, 4'd0, corr_wb_tau};
             4'd3:    reg_rdata = {8'd0, corr_nb_beta, 4'd0, corr_nb_tau};
             4'd4:    reg_rdata = res_inband;
@@ -434,6 +437,15 @@ module cdc_bridge #(
     // Core half: commands and events
     // -----------------------------------------------------------------------
 
+    // STATUS CLIPPED: set by a clamped output word, cleared by CLEAR_CLIP in
+    // a CMD that is answered OKAY; a clamp in the cycle of the clear wins.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            clipped <= 1'b0;
+        else
+            clipped <= clip_set | (clipped & ~clear_clip);
+    end
+
     always @(posedge clk or negedge core_half_rst_n) begin
         if (!core_half_rst_n) begin
             cmd_valid <= 1'b0;
diff --git a/rtl/farrow.v b/rtl/farrow.v
index b98c3c2..904d73b 100644
--- a/rtl/farrow.v
+++ b/rtl/farrow.v
@@ -10,7 +10,8 @@ module farrow (
     input  wire        valid_in,
     input  wire [9:0]  mu,
     output reg  [11:0] env_out,
-    output reg         env_valid
+    output reg         env_valid,
+    output wire        env_clamp
 );
 
     wire signed [10:0] mu_signed = {1'b0, mu};
@@ -137,6 +138,9 @@ module farrow (
                                    (rounded > 17'sd4095) ? 12'd4095 : rounded[11:0];
     wire               out_valid = valid_taps[5] & ~flush;
 
+    // The word that env_out loads on this edge is clamped
+    assign env_clamp = rounded[16] | (rounded > 17'sd4095);
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             env_out   <= 12'd0;
diff --git a/rtl/reg_bank.v b/rtl/reg_bank.v
index 7b35acd..9554b2d 100644
--- a/rtl/reg_bank.v
+++ b/rtl/reg_bank.v
@@ -78,7 +78,7 @@ module reg_bank #(
     // registers). Each METAL bit comes from a pair of tie cells, so that a
     // metal-only change can set it.
     localparam [7:0] BASE_REVISION  = 8'd1;
-    localparam [7:0] METAL_REVISION = 8'd0;
+    localparam [7:0] METAL_REVISION = 8'd1;
 
     wire [7:0] metal;
 
diff --git a/rtl/txcal.v b/rtl/txcal.v
index 36ed1e5..ac1939c 100644
--- a/rtl/txcal.v
+++ b/rtl/txcal.v
@@ -264,6 +264,7 @@ module txcal #(
     wire          ev_aborted;
     wire          ev_rate_abort;
     wire          cmd_valid;
+    wire          clip_set;
     wire          cmd_start_cal;
     wire          cmd_start_measure;
     wire          cmd_abort;
@@ -375,6 +376,7 @@ module txcal #(
         .ev_done             (ev_done),
         .ev_aborted          (ev_aborted),
         .ev_rate_abort       (ev_rate_abort),
+        .clip_set            (clip_set),
         .cmd_valid           (cmd_valid),
         .cmd_start_cal       (cmd_start_cal),
         .cmd_start_measure   (cmd_start_measure),
@@ -445,6 +447,7 @@ module txcal #(
     wire [15:0] fir_out;
     wire        fir_valid;
     wire        env_valid;
+    wire        env_clamp;
     wire        phase_valid;
 
     // The live path also stays flushed until the configuration has landed
@@ -530,7 +533,8 @@ module txcal #(
         .valid_in  (fir_valid),
         .mu        (live_tau[9:0]),
         .env_out   (tx_env),
-        .env_valid (env_valid)
+        .env_valid (env_valid),
+        .env_clamp (env_clamp)
     );
 
     phase_delay u_phase_delay (
@@ -546,6 +550,20 @@ module txcal #(
 
     assign tx_valid = env_valid & phase_valid;
 
+    // STATUS CLIPPED (the block specification, section 2.7). env_clip_q loads
+    // beside env_out on the live clock, so it belongs to the word on tx_env;
+    // the flag itself is in the bridge, on the free core clock.
+    reg env_clip_q;
+
+    always @(posedge live_clk or negedge core_reset_n) begin
+        if (!core_reset_n)
+            env_clip_q <= 1'b0;
+        else
+            env_clip_q <= env_clamp;
+    end
+
+    assign clip_set = env_clip_q & tx_valid;
+
     // -----------------------------------------------------------------------
     // Stimulus and capture
     // -----------------------------------------------------------------------
@@ -786,7 +804,7 @@ module txcal #(
     // of a grid over the core. A bit of SPARE_FLOPS_TAKEN marks a group whose
     // flip-flop a metal-only change has made into a register of its own.
     localparam SPARE_GROUPS = 28;
-    localparam [SPARE_GROUPS-1:0] SPARE_FLOPS_TAKEN = 28'd0;
+    localparam [SPARE_GROUPS-1:0] SPARE_FLOPS_TAKEN = 28'h0030000;
 
     genvar s;
     generate
