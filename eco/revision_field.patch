diff --git a/doc/interface.rst b/doc/interface.rst
index f05cf94..560e3a2 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -211,7 +211,8 @@ writes to them are ignored.
 ======= ============== ===== ============ ======================================================
 address name           type  reset        fields
 ======= ============== ===== ============ ======================================================
-0x0000  ID             RO    0x5C4D0001   block identifier
+0x0000  ID             RO    0x5C4D0101   [31:16] block code 0x5C4D, [15:8] revision,
+                                          [7:0] 0x01
 0x0001  CONTROL        RW    0x3          [2:0] fallback iterations to run; the slot runs
                                           max(1, min(value, FALLBACK_ITERATIONS)), so 0
                                           runs one as 1 does; [5:4] threshold code (below)
@@ -225,6 +226,9 @@ address name           type  reset        fields
                                           [31] parity error in this read
 ======= ============== ===== ============ ======================================================
 
+The revision field tells the two revisions apart. It reads 0 in the base
+revision, whose ID is 0x5C4D0001, and 1 in this ECO revision.
+
 The CONTROL, INPUT_ENABLE and OUTPUT_ENABLE values that a slot uses are
 the ones held in its c0. They travel with the slot, so a write never
 splits a slot.
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 819c7c2..042bb41 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -37,7 +37,9 @@ module config_regs (
   localparam logic [15:0] ADDRESS_DROP_COUNT = 16'h0005;
   localparam logic [5:0] COUNTER_PAGE = 6'b000100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5C4D0001;
+  // Revision 1 is the threshold ECO; the base revision reads 0 here
+  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = {16'h5C4D, REVISION, 8'h01};
   localparam logic [2:0] CONTROL_RESET = 3'd3;
   localparam logic [31:0] ENABLE_RESET = 32'hFFFFFFFF;
 
diff --git a/tb/sched_tb_pkg.sv b/tb/sched_tb_pkg.sv
index 53a4d9c..9bf8d3a 100644
--- a/tb/sched_tb_pkg.sv
+++ b/tb/sched_tb_pkg.sv
@@ -37,7 +37,9 @@ package sched_tb_pkg;
   localparam logic [15:0] REG_STATUS = 16'h0004;
   localparam logic [15:0] REG_DROP_COUNT = 16'h0005;
   localparam logic [15:0] REG_COUNTER = 16'h1000;
-  localparam logic [31:0] ID_VALUE = 32'h5C4D0001;
+  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = {16'h5C4D, REVISION, 8'h01};
+  localparam logic [31:0] ID_REVISION_MASK = 32'h0000_FF00;
 
   localparam int STATUS_STROBE_ERROR = 0;
   localparam int STATUS_SATURATION = 1;
diff --git a/tb/xbar_sched_tb.sv b/tb/xbar_sched_tb.sv
index e646c2b..3c476a7 100644
--- a/tb/xbar_sched_tb.sv
+++ b/tb/xbar_sched_tb.sv
@@ -2648,6 +2648,7 @@ module xbar_sched_tb;
     bring_up();
 
     note("register reset values");
+    expect_register(REG_ID, 32'(REVISION) << 8, ID_REVISION_MASK, "ID revision field");
     expect_register(REG_ID, ID_VALUE, '1, "ID");
     expect_register(REG_CONTROL, 32'd3, '1, "CONTROL");
     expect_register(REG_INPUT_ENABLE, '1, '1, "INPUT_ENABLE");
