# =============================================================================
# rtl.patch : release 1.2 trigger rule, rising edges only
# =============================================================================
# Applied by eco/trigger_edge/eco.mk to a copy of rtl/csu_top.sv under
# build/eco/trigger_edge/rtl; release 1.1's file stays as it is.
--- a/rtl/csu_top.sv
+++ b/rtl/csu_top.sv
@@ -13,7 +13,7 @@
   output logic                    cmd_ready,  // command word accepted with valid
   input  logic [63:0]             cmd_data,   // command word
   // trigger
-  input  logic                    trig,       // pulse trigger, sampled every edge
+  input  logic                    trig,       // pulse trigger, rising edge taken
   // channel outputs
   output logic [CHANNELS*32-1:0]  ch_data,    // channel k at 32k+31:32k, I upper
   output logic [CHANNELS-1:0]     ch_valid,   // channel k sample valid, one cycle
@@ -65,6 +65,7 @@
 
   // trigger
   logic                       trig_capture;
+  logic                       trig_history;
   logic                       trig_retime;
 
   // sequencer
@@ -210,12 +211,20 @@
     end
   end
 
-  // retime at the spine centre (edge 1)
+  // Capture register of the edge before. It has no reset, as the spare flop
+  // that holds it has none, and in reset it takes the cleared capture
+  // register: trig held high through a reset is a rising edge at the first
+  // edge after it, which the disarmed sequencer ignores.
+  always_ff @(posedge clk) begin : trigger_history
+    trig_history <= trig_capture;
+  end
+
+  // retime at the spine centre (edge 1), rising edges only
   always_ff @(posedge clk) begin : trigger_retime
     if (!rst_clk_n) begin
       trig_retime <= 1'b0;
     end else begin
-      trig_retime <= trig_capture;
+      trig_retime <= trig_capture & ~trig_history;
     end
   end
 
