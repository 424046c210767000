diff --git a/doc/interface.rst b/doc/interface.rst
index be6ba18..9c824d1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -188,7 +188,8 @@ writes to them are ignored.
 ======= ============== ===== ============ ======================================================
 address name           type  reset        fields
 ======= ============== ===== ============ ======================================================
-0x0000  ID             RO    0x5C4D0001   block identifier
+0x0000  ID             RO    0x5C4D0101   [31:16] block code 0x5C4D, [15:8] revision,
+                                          [7:0] 0x01
 0x0001  CONTROL        RW    0x3          [2:0] fallback iterations to run; the slot runs
                                           min(value, FALLBACK_ITERATIONS); [5:4] threshold
                                           code (below)
@@ -201,6 +202,9 @@ address name           type  reset        fields
                                           [31] parity error in this read
 ======= ============== ===== ============ ======================================================
 
+The revision field tells the two revisions apart. It reads 0 in the base
+revision, whose ID is 0x5C4D0001, and 1 in this ECO revision.
+
 The CONTROL, INPUT_ENABLE and OUTPUT_ENABLE values that a slot uses are
 the ones held in its c0. They travel with the slot, so a write never
 splits a slot.
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 6a1ee45..aca89d4 100644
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
index ae94eec..c75824a 100644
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
index 4566f04..2aaeaa8 100644
--- a/tb/xbar_sched_tb.sv
+++ b/tb/xbar_sched_tb.sv
@@ -2301,6 +2301,7 @@ module xbar_sched_tb;
     bring_up();
 
     note("register reset values");
+    expect_register(REG_ID, 32'(REVISION) << 8, ID_REVISION_MASK, "ID revision field");
     expect_register(REG_ID, ID_VALUE, '1, "ID");
     expect_register(REG_CONTROL, 32'd3, '1, "CONTROL");
     expect_register(REG_INPUT_ENABLE, '1, '1, "INPUT_ENABLE");
