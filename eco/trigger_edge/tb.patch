# =============================================================================
# tb.patch : release 1.2 top testbench, edge-rule vectors and phase report
# =============================================================================
# Applied by eco/trigger_edge/eco.mk to a copy of tb/csu_top_tb.sv under
# build/eco/trigger_edge/tb; release 1.1's bench stays as it is. The copy
# reads the vectors that the model writes with the rising-edge rule into
# build/eco/trigger_edge/cases, holds trig at a level across a packet or a
# reset (OP_TRIG_LEVEL), and counts and prints failures per phase, with a
# line of errors for each phase at the end, so that every case that fails
# is seen. The checker itself takes its windows from the vectors and holds
# no trigger rule of its own.
--- a/tb/csu_top_tb.sv
+++ b/tb/csu_top_tb.sv
@@ -15,9 +15,12 @@
   localparam int WORD_DEPTH   = 16384;
   localparam int EXPECT_DEPTH = 8192;
   localparam int PENDING      = 4;
-  localparam int PRINT_LIMIT  = 40;
+  localparam int PRINT_LIMIT  = 10;
   localparam int NONE         = -1;
 
+  // release 1.2's vectors, written by the model with the rising-edge rule
+  localparam string CASES = "build/eco/trigger_edge/cases";
+
   // required figures: one sample per ceil(32/LANES) cycles, trigger to first sample
   localparam int INTERVAL_LIMIT = (ANGLES + LANES - 1) / LANES;
   localparam int LATENCY_LIMIT  = 48;
@@ -44,6 +47,7 @@
   localparam logic [7:0] OP_WORDS_REL  = 8'h16;
   localparam logic [7:0] OP_TRIG_PIN   = 8'h17;
   localparam logic [7:0] OP_SAMPLES    = 8'h18;
+  localparam logic [7:0] OP_TRIG_LEVEL = 8'h19;
   localparam logic [7:0] OP_HEADER     = 8'hA5;
   localparam logic [7:0] OP_END        = 8'hEE;
 
@@ -118,6 +122,8 @@
   int unsigned reset_fclk     = 0;
   int          phase          = 0;
   int          errors         = 0;
+  int          phase_errors [int];
+  int          phases_seen [$];
   logic        loaded         = 1'b0;
   logic        finished       = 1'b0;
 
@@ -155,19 +161,33 @@
   int unsigned            valid_cycles    = 0;
   int unsigned            valid_mark      = 0;
   int                     probe_edge      = NONE;
+  int                     checker_phase   = 0;
   realtime                power_from_ns   = 0.0;
   realtime                power_to_ns     = 0.0;
 
   // ---------------------------------------------------------------------------
   // Report, random numbers and pin tasks
   // ---------------------------------------------------------------------------
-  // failure report
+  // failure report, counted and limited per phase so that every phase's
+  // failures are seen
   task automatic fail(input string text);
     errors++;
-    if (errors <= PRINT_LIMIT)
+    if (!phase_errors.exists(phase))
+      phase_errors[phase] = 0;
+    phase_errors[phase]++;
+    if (phase_errors[phase] <= PRINT_LIMIT)
       $display("BENCH FAIL test=%s phase=%0d clk_edges=%0d time=%0.3fns: %s", test_name, phase, cycle, $realtime, text);
   endtask
 
+  // errors of each phase, in the order run
+  task automatic report_phases();
+    int count;
+    foreach (phases_seen[index]) begin
+      count = phase_errors.exists(phases_seen[index]) ? phase_errors[phases_seen[index]] : 0;
+      $display("BENCH phase %0d: %0d errors", phases_seen[index], count);
+    end
+  endtask
+
   // bench random numbers (xorshift32, own state so that runs repeat)
   function automatic int unsigned draw();
     random_state = random_state ^ (random_state << 13);
@@ -306,11 +326,11 @@
       random_state = 1;
 
     // vectors
-    path = $sformatf("tests/cases/top_%s_script.hex", test_name);
+    path = $sformatf("%s/top_%s_script.hex", CASES, test_name);
     $readmemh(path, script_mem);
-    path = $sformatf("tests/cases/top_%s_words.hex", test_name);
+    path = $sformatf("%s/top_%s_words.hex", CASES, test_name);
     $readmemh(path, word_mem);
-    path = $sformatf("tests/cases/top_%s_expect.hex", test_name);
+    path = $sformatf("%s/top_%s_expect.hex", CASES, test_name);
     $readmemh(path, expect_mem);
 
     entry = script_mem[0];
@@ -405,6 +425,12 @@
           // trig set at once, so that the first edge to come samples it
           trig = c[0];
         end
+        OP_TRIG_LEVEL: begin
+          // trig set between edges and left there, clk running; set at once,
+          // so that an OP_TRIG that follows sees the new level
+          @(negedge clk);
+          trig = c[0];
+        end
         OP_SAMPLES: begin
           // cycles with ch_valid high since the mark
           if (a[0])
@@ -468,6 +494,7 @@
         end
         OP_PHASE: begin
           phase = int'(c);
+          phases_seen.push_back(phase);
         end
         OP_FIRST_TAKE: begin
           if (first_pending)
@@ -515,6 +542,7 @@
       fail($sformatf("sample interval expected at most %0d cycles, saw %0d", INTERVAL_LIMIT, interval_max));
     if (latency_seen > LATENCY_LIMIT)
       fail($sformatf("trigger latency expected at most %0d cycles, saw %0d", LATENCY_LIMIT, latency_seen));
+    report_phases();
     if (errors != 0) begin
       $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
       $fatal(1, "checks failed");
@@ -602,6 +630,14 @@
     logic                   follows;
     trigger_t               request;
 
+    // A phase that failed leaves the held sample as the block showed it, so
+    // that its failure does not run on into the next phase.
+    if (phase != checker_phase) begin
+      if (phase_errors.exists(checker_phase))
+        held_data = ch_data;
+      checker_phase = phase;
+    end
+
     // the edge that launched what is seen now
     seen          = int'(cycle) - 1;
     expect_valid  = 1'b0;
