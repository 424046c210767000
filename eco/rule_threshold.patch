diff --git a/design.json b/design.json
index cb76e7f..4f034b5 100644
--- a/design.json
+++ b/design.json
@@ -66,6 +66,7 @@
       "+test=perm_change",
       "+test=reset_first",
       "+test=ring_phase",
+      "+test=threshold",
       "+test=ring_reset",
       "+test=core_reset",
       "+test=strobe",
diff --git a/doc/interface.rst b/doc/interface.rst
index 3021d8b..f05cf94 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -214,7 +214,7 @@ address name           type  reset        fields
 0x0000  ID             RO    0x5C4D0001   block identifier
 0x0001  CONTROL        RW    0x3          [2:0] fallback iterations to run; the slot runs
                                           max(1, min(value, FALLBACK_ITERATIONS)), so 0
-                                          runs one as 1 does
+                                          runs one as 1 does; [5:4] threshold code (below)
 0x0002  INPUT_ENABLE   RW    0xFFFFFFFF   bit i enables input i
 0x0003  OUTPUT_ENABLE  RW    0xFFFFFFFF   bit o enables output o
 0x0004  STATUS         RW1C  0            [0] strobe_error, [1] saturation, [2] counter_parity,
@@ -229,6 +229,24 @@ The CONTROL, INPUT_ENABLE and OUTPUT_ENABLE values that a slot uses are
 the ones held in its c0. They travel with the slot, so a write never
 splits a slot.
 
+The threshold code sets by how many cells the slot's arrival edges must
+outweigh the previous matching to replace it in a cycle of the merge (the
+plan, step 3). W_A and W_S are the cycle's summed counts on the arrival
+edges and on the edges of the previous matching.
+
+===== ========== ===================================
+code  m (cells)  arrival edges win when W_A - W_S is
+===== ========== ===================================
+0     0          1 or more
+1     1          1 or more
+2     2          2 or more
+3     4          4 or more
+===== ========== ===================================
+
+A cycle whose two edge sets weigh the same keeps the previous matching
+under every code. The base revision took the arrival edges on equal
+weights, and no code gives that back.
+
 A transfer reaches the core within 40 core cycles of the ring edge that
 samples its data word: a write lands, and a counter read is served at the
 next phase 3 (phase k is cycle ck of any slot, the phase counter runs also
@@ -259,4 +277,5 @@ bad counter parity on a read                                value used as read,
 disabled input or output                                    requests dropped and counted; its VOQs weigh 0 and
                                                             count as empty; never granted; counts kept
 ring write and counter readback in one slot                 both served; the readback waits for phase 3
+cycle of the merge whose two edge sets weigh the same       the previous matching is kept
 =========================================================== ==================================================
diff --git a/doc/plan.rst b/doc/plan.rst
index 1dc00fe..491467e 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -39,10 +39,13 @@ every step below. Its stored count is not changed.
    ws(i) is the weight of edge (i, S(t-1)(i)) and wa(i) that of
    (i, A'(i)), both from the merge view of the update table, and 0 where
    the edge is masked. For every cycle,
-   F(l) = sum over its inputs of (ws(i) - wa(i)) - 1. The cycle takes its
-   A' edges if F(l) < 0, that is when W_A >= W_S, and otherwise keeps its
-   S edges. The result is S(t). An input with A'(i) = S(t-1)(i) forms a
-   cycle of its own with F = -1, and keeps its edge.
+   F(l) = sum over its inputs of (ws(i) - wa(i)) - 1. The slot's
+   threshold is t = max(1, m), where m is 0, 1, 2 or 4 cells as chosen by
+   the threshold code in ``CONTROL``. The cycle takes its A' edges if
+   F(l) + t < 0, that is when W_A - W_S >= t, and otherwise keeps its S
+   edges, so a cycle of equal weights always keeps S. The result is S(t).
+   An input with A'(i) = S(t-1)(i) forms a cycle of its own with F = -1,
+   and keeps its edge.
 4. Issue of S edges. The edge (i, S(t)(i)) is issued when it is not masked
    and its count W(i), after the decision (the weight view of the update
    table), is at least 1. Inputs and outputs of the other edges are free.
@@ -61,10 +64,12 @@ every step below. Its stored count is not changed.
    fallback matches. Each issued edge takes one from its count. The
    permutation register holds S(t), not the issued matching.
 
-The ECO revision changes step 3 only: a cycle takes its A' edges when
-F(l) + t < 0, with t = max(1, m) and m in {0, 1, 2, 4} from a 2-bit
-``CONTROL`` field (codes 0 to 3), captured in c0 like the other fields.
-Equal weights then keep S, and m = 0 and m = 1 behave alike.
+This is the ECO revision, and it differs from the base revision in step 3
+only. The base takes the A' edges when F(l) < 0, that is when
+W_A >= W_S, so a cycle of equal weights switches to A'. No threshold code
+gives that rule back, because t is at least 1. Codes for m = 0 and m = 1
+behave alike, since counts are whole numbers. The code is captured in c0
+with the other ``CONTROL`` fields and travels with the slot.
 
 Counter updates
 ---------------
@@ -167,7 +172,7 @@ c4-c6     pairwise weight compare, A(t), completion; A'(t) and A'^-1(t)
 c7        p = A'^-1 o S(t-1); completion reads (even c7, odd c8)
 c8-c11    cycle labels by pointer jumping (five rounds); differences
           e(i) = ws(i) - wa(i)
-c12-c13   masked cycle sums
+c12-c13   masked cycle sums, with t
 c14       decision; S(t), S^-1(t), W and the issue flags loaded; map update
 c15-c20   fallback, two cycles an iteration (grant, accept)
 c20       grant and crossbar registers loaded
@@ -182,10 +187,8 @@ l has one masked sum over the inputs i >= l, since a leader is the lowest
 input of its cycle. Each e(i) is 21-bit signed, and each sum is a
 carry-save tree of up to 32 terms sign-extended to 26 bits, with the
 constant -1, a carry-propagate adder, and a threshold row in columns 0 to
-2 (``threshold``, loaded at the end of c7 from the partition's
-``sum_threshold`` pins, which the top holds at zero). The ECO drives those
-pins with t, so that it adds no adder and no partition pin. Only the sign
-of F(l) is used.
+2 that holds t one-hot (``threshold``, loaded at the end of c7 from the
+partition's ``sum_threshold`` pins). Only the sign of F(l) + t is used.
 
 The fallback runs FALLBACK_ITERATIONS iterations from c15; the grant
 registers load at the end of c20 whatever the count. FALLBACK_ITERATIONS
@@ -226,7 +229,7 @@ cand_input         in    160    c7-c14     A'^-1(t)
 cand_count         in    640    c10-c17    Q(i, A'(i)) from the completion reads
 slot_en_in         in    32     c7-c14     slot t's input enables
 slot_en_out        in    32     c7-c14     slot t's output enables
-sum_threshold      in    3      c7         threshold row of every sum; 0 in this revision
+sum_threshold      in    3      c7         t of slot t, one-hot for 1, 2 or 4 cells
 inc_apply          in    1      c3         INC bundle of slot t present
 inc_valid          in    32     c3         accepted requests of slot t
 inc_dest           in    160    c3         their outputs
@@ -246,11 +249,17 @@ scan_out           out   4                 scan chains 8 to 11
 A slot's bundles are applied by their own strobes (``inc_apply``,
 ``dec_apply``), whether or not ``merge_start`` was given for that slot.
 
+The top decodes t from the threshold code that it captured in c0 (three
+gates) and drives ``sum_threshold`` with it. The partition registers the
+pins at the end of c7 with the A' copy, because t enters the first adders
+of every sum in c12.
+
 Budgets
 ~~~~~~~
 
 Each crossing path is split between the levels. An input of the partition
-leaves a top register and gets 0.20 ns of the cycle outside; an output of
+leaves a top register and gets 0.20 ns of the cycle outside (for
+``sum_threshold`` this includes the decode); an output of
 the partition leaves a partition register and gets 0.45 ns outside, except
 ``perm_issued`` and ``perm_out_issued``, which feed the first fallback
 grant in c15 and get 0.60 ns outside. The budgets bind the partition's
diff --git a/model/sched_model_pkg.sv b/model/sched_model_pkg.sv
index 8938b59..909fac3 100644
--- a/model/sched_model_pkg.sv
+++ b/model/sched_model_pkg.sv
@@ -153,7 +153,7 @@ package sched_model_pkg;
 
     function new(int iterations_built);
       built_iterations = iterations_built;
-      eco_enabled = 0;
+      eco_enabled = 1;
       reset();
     endfunction
 
@@ -209,7 +209,8 @@ package sched_model_pkg;
       underflows = 0;
     endfunction
 
-    // Select the ECO rule for the slots started from now on
+    // Select the threshold rule, or with 0 the base revision's rule in which ties take A',
+    // for the slots started from now on
     function void enable_eco(bit enable);
       eco_enabled = enable;
     endfunction
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 8b1485d..819c7c2 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -12,6 +12,7 @@ module config_regs (
   output logic [31:0] transfer_read_data,
   output logic [2:0]  transfer_status,
   output logic [2:0]  control_iterations,
+  output logic [1:0]  control_threshold,
   output logic [31:0] input_enable,
   output logic [31:0] output_enable,
   input  logic        strobe_error,
@@ -123,7 +124,7 @@ module config_regs (
   always_comb begin
     case (access_address)
       ADDRESS_ID: register_value = ID_VALUE;
-      ADDRESS_CONTROL: register_value = {29'd0, control_iterations};
+      ADDRESS_CONTROL: register_value = {26'd0, control_threshold, 1'b0, control_iterations};
       ADDRESS_INPUT_ENABLE: register_value = input_enable;
       ADDRESS_OUTPUT_ENABLE: register_value = output_enable;
       ADDRESS_STATUS: register_value = {23'd0, ready, 4'd0, status_sticky};
@@ -233,8 +234,10 @@ module config_regs (
   always_ff @(posedge control_clock) begin
     if (!rst_n) begin
       control_iterations <= CONTROL_RESET;
+      control_threshold <= 2'd0;
     end else begin
       control_iterations <= access_data[2:0];
+      control_threshold <= access_data[5:4];
     end
   end
 
diff --git a/rtl/req_rx.sv b/rtl/req_rx.sv
index 19c54b4..7afcfc4 100644
--- a/rtl/req_rx.sv
+++ b/rtl/req_rx.sv
@@ -10,6 +10,7 @@ module req_rx (
   input  logic [31:0]  input_enable,
   input  logic [31:0]  output_enable,
   input  logic [2:0]   control_iterations,
+  input  logic [1:0]   control_threshold,
   input  logic [28:1]  slot_live,
   output logic [31:0]  accept_valid,
   output logic [159:0] accept_dest,
@@ -17,6 +18,7 @@ module req_rx (
   output logic [31:0]  slot_en_in,
   output logic [31:0]  slot_en_out,
   output logic [2:0]   slot_iterations,
+  output logic [1:0]   slot_threshold,
   output logic [5:0]   drop_increment,
   output logic         request_parity_error
 );
@@ -55,6 +57,7 @@ module req_rx (
     slot_en_in <= input_enable;
     slot_en_out <= output_enable;
     slot_iterations <= control_iterations;
+    slot_threshold <= control_threshold;
   end
 
   // Check parity and enables in c1
diff --git a/rtl/xbar_sched.sv b/rtl/xbar_sched.sv
index 3888f44..c1ba1cd 100644
--- a/rtl/xbar_sched.sv
+++ b/rtl/xbar_sched.sv
@@ -56,6 +56,7 @@ module xbar_sched #(
   logic [31:0]   slot_en_in;
   logic [31:0]   slot_en_out;
   logic [2:0]    slot_iterations;
+  logic [1:0]    slot_threshold;
   logic [5:0]    drop_increment;
   logic          request_parity_error;
 
@@ -78,6 +79,7 @@ module xbar_sched #(
   logic          inc_apply;
   logic [31:0]   merge_en_in;
   logic [31:0]   merge_en_out;
+  logic [2:0]    merge_threshold;
   logic [31:0]   fallback_en_in;
   logic [31:0]   fallback_en_out;
   logic [2:0]    fallback_iterations;
@@ -112,6 +114,7 @@ module xbar_sched #(
 
   // Configuration
   logic [2:0]    control_iterations;
+  logic [1:0]    control_threshold;
   logic [31:0]   input_enable;
   logic [31:0]   output_enable;
   logic          readback_request;
@@ -171,6 +174,7 @@ module xbar_sched #(
     .input_enable         (input_enable),
     .output_enable        (output_enable),
     .control_iterations   (control_iterations),
+    .control_threshold    (control_threshold),
     .slot_live            (slot_live),
     .accept_valid         (accept_valid),
     .accept_dest          (accept_dest),
@@ -178,6 +182,7 @@ module xbar_sched #(
     .slot_en_in           (slot_en_in),
     .slot_en_out          (slot_en_out),
     .slot_iterations      (slot_iterations),
+    .slot_threshold       (slot_threshold),
     .drop_increment       (drop_increment),
     .request_parity_error (request_parity_error)
   );
@@ -239,7 +244,10 @@ module xbar_sched #(
     .fallback_iterations (fallback_iterations)
   );
 
-  // Hold the sum threshold at zero, the base revision's rule
+  // Decode t = max(1, m) one-hot, bits for 1, 2 and 4 cells
+  // The slot's copy holds from c1 to c8, and the partition registers the decode in c7.
+  assign merge_threshold = {slot_threshold == 2'd3, slot_threshold == 2'd2, ~slot_threshold[1]};
+
   merge_engine u_merge (
     .clk             (clk),
     .rst_n           (partition_rst_n),
@@ -250,7 +258,7 @@ module xbar_sched #(
     .cand_count      (cand_count),
     .slot_en_in      (merge_en_in),
     .slot_en_out     (merge_en_out),
-    .sum_threshold   (3'b000),
+    .sum_threshold   (merge_threshold),
     .inc_apply       (inc_apply),
     .inc_valid       (accept_valid),
     .inc_dest        (accept_dest),
@@ -341,6 +349,7 @@ module xbar_sched #(
     .transfer_read_data    (transfer_read_data),
     .transfer_status       (transfer_status),
     .control_iterations    (control_iterations),
+    .control_threshold     (control_threshold),
     .input_enable          (input_enable),
     .output_enable         (output_enable),
     .strobe_error          (strobe_error),
diff --git a/tb/sched_tb_pkg.sv b/tb/sched_tb_pkg.sv
index 2b0983e..53a4d9c 100644
--- a/tb/sched_tb_pkg.sv
+++ b/tb/sched_tb_pkg.sv
@@ -47,11 +47,12 @@ package sched_tb_pkg;
 
   typedef struct packed {
     logic [2:0] control;
+    logic [1:0] threshold;
     logic [31:0] input_enable;
     logic [31:0] output_enable;
   } slot_config;
 
-  localparam slot_config RESET_CONFIG = '{control: 3'd3, input_enable: '1, output_enable: '1};
+  localparam slot_config RESET_CONFIG = '{control: 3'd3, threshold: 2'd0, input_enable: '1, output_enable: '1};
 
   typedef struct packed {
     logic [31:0] valid;
@@ -80,6 +81,15 @@ package sched_tb_pkg;
     return (int'(cfg.control) < FALLBACK_ITERATIONS) ? int'(cfg.control) : FALLBACK_ITERATIONS;
   endfunction
 
+  // Cells by which A' must outweigh S to win a cycle, from the CONTROL code
+  function automatic int threshold_cells(slot_config cfg);
+    case (cfg.threshold)
+      2'd2: return 2;
+      2'd3: return 4;
+      default: return 1;
+    endcase
+  endfunction
+
   function automatic logic request_accepted(request_set requests, slot_config cfg, int i);
     logic [4:0] dest;
     dest = requests.dest[5*i +: 5];
@@ -165,7 +175,7 @@ package sched_tb_pkg;
         req_dest[i] = requests.dest[5*i +: 5];
       end
       model.start_slot(requests.valid, req_dest, requests.parity_ok, cfg.input_enable, cfg.output_enable,
-                       iterations_run(cfg));
+                       iterations_run(cfg), int'(cfg.threshold));
 
       // Slot t-1 is issued by the call for slot t
       if (model.issued_ready()) begin
diff --git a/tb/xbar_sched_tb.sv b/tb/xbar_sched_tb.sv
index ab55239..e646c2b 100644
--- a/tb/xbar_sched_tb.sv
+++ b/tb/xbar_sched_tb.sv
@@ -218,6 +218,10 @@ module xbar_sched_tb;
   logic track_permutation = 1'b0;
   logic [159:0] previous_permutation = '0;
 
+  // Cycles of the model's merges by threshold code and by W_A - W_S: a tie, t - 1, t and t + 1
+  logic count_cycles = 1'b0;
+  int cycles_near_threshold [4][4];
+
   // Reporting
   function automatic void fail(string text);
     errors++;
@@ -354,8 +358,8 @@ module xbar_sched_tb;
   // Model branches and configuration
 
   function automatic logic config_equivalent(slot_config a, slot_config b);
-    return iterations_run(a) == iterations_run(b) && a.input_enable == b.input_enable &&
-           a.output_enable == b.output_enable;
+    return iterations_run(a) == iterations_run(b) && a.threshold == b.threshold &&
+           a.input_enable == b.input_enable && a.output_enable == b.output_enable;
   endfunction
 
   function automatic void restart_model();
@@ -623,6 +627,9 @@ module xbar_sched_tb;
       if (inspect_cases) begin
         inspect_fallback();
       end
+      if (count_cycles && !slot.ambiguous) begin
+        inspect_cycles(slot.cfg_new);
+      end
     end
   endfunction
 
@@ -668,6 +675,51 @@ module xbar_sched_tb;
     end
   endfunction
 
+  // Count the slot's cycles near the threshold, and hold each decision to W_A - W_S >= t
+  // Only cycles of two or more inputs with some unequal pair of weights are counted.
+  function automatic void inspect_cycles(slot_config cfg);
+    sched_model model;
+    int threshold;
+    int members [PORTS];
+    logic [31:0] uneven;
+    model = branches[0].model;
+    threshold = threshold_cells(cfg);
+    if (model.threshold != threshold) begin
+      fail($sformatf("model merged with t = %0d, CONTROL code %0d gives %0d", model.threshold, cfg.threshold,
+                     threshold));
+    end
+    members = '{default: 0};
+    uneven = '0;
+    for (int i = 0; i < PORTS; i++) begin
+      members[model.cycle_leader[i]]++;
+      if (model.difference[i] != 0) begin
+        uneven[model.cycle_leader[i]] = 1'b1;
+      end
+    end
+    for (int l = 0; l < PORTS; l++) begin
+      longint heavier;
+      if (members[l] < 2) begin
+        continue;
+      end
+      heavier = -model.cycle_sum[l] - 1;
+      if (model.take_arrival[l] != (heavier >= threshold)) begin
+        fail($sformatf("model cycle led by %0d with W_A - W_S = %0d and t = %0d %s", l, heavier, threshold,
+                       model.take_arrival[l] ? "takes A'" : "keeps S"));
+      end
+      if (!uneven[l]) begin
+        continue;
+      end
+      if (heavier == 0) begin
+        cycles_near_threshold[cfg.threshold][0]++;
+      end
+      for (int offset = -1; offset <= 1; offset++) begin
+        if (heavier == threshold + offset) begin
+          cycles_near_threshold[cfg.threshold][offset + 2]++;
+        end
+      end
+    end
+  endfunction
+
   function automatic void strobe_out_of_phase();
     out_of_phase_strobes++;
     last_strobe_error_cycle = cycle;
@@ -1218,7 +1270,10 @@ module xbar_sched_tb;
       branches[b].switch_slot = -1;
     end
     case (address)
-      REG_CONTROL: target.control = value[2:0];
+      REG_CONTROL: begin
+        target.control = value[2:0];
+        target.threshold = value[5:4];
+      end
       REG_INPUT_ENABLE: target.input_enable = value;
       REG_OUTPUT_ENABLE: target.output_enable = value;
       default: ;
@@ -1249,6 +1304,31 @@ module xbar_sched_tb;
     end
   endtask
 
+  // Write a configuration register with its header aimed at one slot phase, and give the phase
+  // and cycle in which the header was sampled
+  task automatic write_config_at_phase(logic [15:0] address, logic [31:0] value, int target, output int status,
+                                       output int header_phase, output longint header_cycle);
+    // The header is sampled two ring cycles after this edge
+    for (int tries = 0; tries < 64; tries++) begin
+      @(posedge ring_clk);
+      #1ns;
+      if ((next_phase() + 23) % SLOT_CYCLES == target) begin
+        break;
+      end
+    end
+    header_cycle = -1;
+    fork
+      write_config(address, value, status);
+      begin
+        do begin
+          @(posedge ring_clk);
+        end while (ring.in_valid !== 1'b1);
+        header_cycle = cycle;
+      end
+    join
+    header_phase = int'(((header_cycle - next_c0) % SLOT_CYCLES + SLOT_CYCLES) % SLOT_CYCLES);
+  endtask
+
   // Read one count and hold it to the ledger, and to the model when asked
   task automatic check_count(int input_port, int output_port, logic against_model, string label);
     logic [31:0] value;
@@ -2019,9 +2099,9 @@ module xbar_sched_tb;
     // Change the iteration count down and up; with one iteration built every value runs one, so
     // only the enable writes change the slots
     if (FALLBACK_ITERATIONS > 1) begin
-      controls = '{1, 3, 0, 2, 1, 3, 0, 3};
+      controls = '{'h11, 'h23, 'h30, 'h02, 'h21, 'h33, 'h10, 'h03};
     end else begin
-      controls = '{0, 3, 0, 1, 0, 2, 0, 3};
+      controls = '{'h10, 'h23, 'h30, 'h01, 'h20, 'h12, 'h30, 'h03};
     end
     disabled_output = 0;
     bring_up();
@@ -2043,7 +2123,7 @@ module xbar_sched_tb;
         0, 1: begin
           address = REG_CONTROL;
           value = 32'(controls[(k / 4) * 2 + k % 4]);
-          label = $sformatf("CONTROL %0d to %0d", cfg_now.control, value);
+          label = $sformatf("CONTROL 0x%02h to 0x%02h", {cfg_now.threshold, 1'b0, cfg_now.control}, value);
         end
         2: begin
           disabled_output = random.below(PORTS);
@@ -2097,8 +2177,9 @@ module xbar_sched_tb;
 
       // Let the trace comparison settle which slot took the new value
       wait_slots(10);
-      if (address == REG_CONTROL && iterations_run(cfg_now) == iterations_run(previous)) begin
-        note($sformatf("%s: header at phase %0d, same iteration count in both", label, header_phase));
+      if (config_equivalent(cfg_now, previous)) begin
+        note($sformatf("%s: header at phase %0d, same iteration count and threshold in both", label,
+                       header_phase));
       end else if (model_checking) begin
         string firsts;
         firsts = "";
@@ -2125,6 +2206,69 @@ module xbar_sched_tb;
     check_status("after ring writes");
   endtask
 
+  task automatic run_threshold();
+    int codes [8];
+    logic [7:0] phases_seen;
+    int least;
+    codes = '{1, 2, 3, 0, 3, 1, 2, 0};
+    phases_seen = '0;
+    foreach (cycles_near_threshold[code, near]) begin
+      cycles_near_threshold[code][near] = 0;
+    end
+    bring_up();
+    traffic = TRAFFIC_UNIFORM;
+    load_permille = 700;
+    spread = 8;
+    wait_slots(20);
+
+    // Run traffic under each code twice, reached from below and from above, with each write's
+    // header at another slot phase
+    count_cycles = 1'b1;
+    foreach (codes[k]) begin
+      logic [31:0] value;
+      int status;
+      int header_phase;
+      longint header_cycle;
+      value = 32'(codes[k] << 4) | 32'd3;
+      write_config_at_phase(REG_CONTROL, value, k, status, header_phase, header_cycle);
+      checks++;
+      if (status != int'(STATUS_DONE)) begin
+        fail($sformatf("CONTROL 0x%02h: write answered %0d", value, status));
+      end
+      phases_seen[header_phase] = 1'b1;
+      expect_register(REG_CONTROL, value, '1, "CONTROL read back");
+      note($sformatf("threshold code %0d (t = %0d), header at phase %0d", codes[k], threshold_cells(cfg_now),
+                     header_phase));
+      wait_slots(60);
+    end
+    count_cycles = 1'b0;
+    checks++;
+    if (phases_seen != 8'hFF) begin
+      fail($sformatf("header phases covered 0x%02h, not all eight", phases_seen));
+    end
+    traffic = TRAFFIC_IDLE;
+    wait_drained(400, "threshold");
+
+    // Require every code to have met a tie and each side of its threshold
+    least = 10;
+    for (int code = 0; code < 4; code++) begin
+      note($sformatf("code %0d: cycles with W_A - W_S = 0: %0d, t - 1: %0d, t: %0d, t + 1: %0d", code,
+                     cycles_near_threshold[code][0], cycles_near_threshold[code][1],
+                     cycles_near_threshold[code][2], cycles_near_threshold[code][3]));
+      for (int near = 0; near < 4; near++) begin
+        checks++;
+        if (cycles_near_threshold[code][near] < least) begin
+          fail($sformatf("code %0d: %0d cycles in class %0d, fewer than %0d", code,
+                         cycles_near_threshold[code][near], near, least));
+        end
+      end
+    end
+    for (int k = 0; k < 16; k++) begin
+      check_count(random.below(PORTS), random.below(PORTS), 1'b1, "drained");
+    end
+    check_status("after threshold codes");
+  endtask
+
   task automatic run_ring_reset();
     int cut_reads_done;
     int writes_landed;
@@ -2534,7 +2678,7 @@ module xbar_sched_tb;
     end
     expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
     configure(REG_CONTROL, 32'hFFFF_FFFF, "CONTROL");
-    expect_register(REG_CONTROL, 32'd7, '1, "CONTROL unlisted bits");
+    expect_register(REG_CONTROL, 32'h37, '1, "CONTROL unlisted bits");
     configure(REG_CONTROL, 32'd3, "CONTROL");
     write_register(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
     expect_register(REG_STATUS, 32'h100, '1, "STATUS after writing ones");
@@ -2728,6 +2872,7 @@ module xbar_sched_tb;
       "perm_change": run_perm_change();
       "reset_first": run_reset_first();
       "ring_phase": run_ring_phase();
+      "threshold": run_threshold();
       "ring_reset": run_ring_reset();
       "core_reset": run_core_reset();
       "strobe": run_strobe();
diff --git a/tests/model_check.sv b/tests/model_check.sv
index f5a79d7..cf7683d 100644
--- a/tests/model_check.sv
+++ b/tests/model_check.sv
@@ -310,23 +310,26 @@ module model_check;
       check(int'(perm[i]) == i, "S stays the identity");
       check(granted(model, i, i), "S edge issued");
     end
-    check(model.get_take_arrival() == '1, "self-cycles take their own edge");
+    check(model.get_take_arrival() == '0, "self-cycles keep their own edge");
     end_case();
 
-    begin_case("full counts: tie and one cell short");
+    begin_case("full counts: tie and one cell short, under both rules");
     for (int step = 0; step > -2; step--) begin
-      model = new(3);
-      model.preload_count(0, 0, COUNT_MAX);
-      model.preload_count(1, 1, COUNT_MAX);
-      model.preload_count(0, 1, COUNT_MAX - 1);
-      model.preload_count(1, 0, COUNT_MAX - 1 + step);
-      clear_input(slot);
-      request(slot, 0, 1);
-      request(slot, 1, 0);
-      start(model, slot);
-      model.get_perm(perm);
-      check(model.get_cycle_sum(0) == -longint'(step) - 1, "F at full counts");
-      check((perm[0] == 1) == (step == 0), $sformatf("step %0d decision", step));
+      for (int eco = 0; eco < 2; eco++) begin
+        model = new(3);
+        model.enable_eco(eco != 0);
+        model.preload_count(0, 0, COUNT_MAX);
+        model.preload_count(1, 1, COUNT_MAX);
+        model.preload_count(0, 1, COUNT_MAX - 1);
+        model.preload_count(1, 0, COUNT_MAX - 1 + step);
+        clear_input(slot);
+        request(slot, 0, 1);
+        request(slot, 1, 0);
+        start(model, slot);
+        model.get_perm(perm);
+        check(model.get_cycle_sum(0) == -longint'(step) - 1, "F at full counts");
+        check((perm[0] == 1) == (step == 0 && eco == 0), $sformatf("step %0d decision, rule %0d", step, eco));
+      end
     end
     end_case();
   endtask
@@ -842,8 +845,8 @@ module model_check;
     test_model_merges();
     test_arrivals();
     test_draining();
-    test_random("random uniform traffic at load 0.9", 4000, 90, 0, 0, 0, 0, 32'h1234_5678);
-    test_random("random hotspot traffic with enables and parity errors", 3000, 60, 30, 5, 3, 0, 32'h0bad_cafe);
+    test_random("random uniform traffic at load 0.9", 4000, 90, 0, 0, 0, 1, 32'h1234_5678);
+    test_random("random hotspot traffic with enables and parity errors", 3000, 60, 30, 5, 3, 1, 32'h0bad_cafe);
     test_random("random light traffic with the ECO rule", 3000, 30, 10, 2, 0, 1, 32'h5eed_0001);
     test_clone();
 
