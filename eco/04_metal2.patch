Second metal-only change on the same base: METAL 2, so that REVISION reads
0x00000102. The RTL sets METAL_REVISION to 2, which moves METAL bit 1 to its
tiehi and leaves bit 0 on its tielo as the base has it. The two new registers
take the spare flip-flops of groups 19 and 20, which lie within the reach of
every pin they join, in place of those of groups 16 and 17. The testbench and
its README expect the new REVISION.

diff --git a/rtl/reg_bank.v b/rtl/reg_bank.v
--- a/rtl/reg_bank.v
+++ b/rtl/reg_bank.v
@@ -78,7 +78,7 @@
     // registers). Each METAL bit comes from a pair of tie cells, so that a
     // metal-only change can set it.
     localparam [7:0] BASE_REVISION  = 8'd1;
-    localparam [7:0] METAL_REVISION = 8'd1;
+    localparam [7:0] METAL_REVISION = 8'd2;
 
     wire [7:0] metal;
 
diff --git a/rtl/txcal.v b/rtl/txcal.v
--- a/rtl/txcal.v
+++ b/rtl/txcal.v
@@ -804,7 +804,7 @@
     // of a grid over the core. A bit of SPARE_FLOPS_TAKEN marks a group whose
     // flip-flop a metal-only change has made into a register of its own.
     localparam SPARE_GROUPS = 28;
-    localparam [SPARE_GROUPS-1:0] SPARE_FLOPS_TAKEN = 28'h0030000;
+    localparam [SPARE_GROUPS-1:0] SPARE_FLOPS_TAKEN = 28'h0180000;
 
     genvar s;
     generate
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -26,7 +26,7 @@
 This is the bench of release 1.4 (commit 187658c), the metal-only change that
 adds STATUS.CLIPPED and CMD.CLEAR_CLIP on the spare-cell base of commit
 44575e7, as eco/03_bench.patch makes it from the base's bench. REVISION must
-read 0x00000101, and the clip run expects the flag to follow the block
+read 0x00000102, and the clip run expects the flag to follow the block
 specification, section 2.7.
 
 The clocks are listed below. The wideband period comes from ``+period_ns``.
@@ -254,7 +254,7 @@
               +seeds=N runs N seeds with both resets and a new phase between them,
               and FIGURE resume_cycles is the worst.
 revision      Steps that open the ahb run (+test=ahb), ahead of its own checks.       REVISION, interface
-              REVISION reads 0x00000101 at power-up and after hresetn, and a
+              REVISION reads 0x00000102 at power-up and after hresetn, and a
               write of its inverse is answered OKAY and changes                       specification, local
               neither it nor any other local register. 0x58 and 0x5C still answer     registers
               ERROR. Beside a random modem stream under the bench model, STATUS bit
diff --git a/tb/tb_txcal.sv b/tb/tb_txcal.sv
--- a/tb/tb_txcal.sv
+++ b/tb/tb_txcal.sv
@@ -74,7 +74,7 @@
     localparam int ST_CORE_READY = 8;
     localparam int ST_CLIPPED    = 16;
 
-    localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
+    localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
 
     // transfer results
     localparam int RESP_OKAY  = 0;
