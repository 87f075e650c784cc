diff --git a/rtl/rce_core.sv b/rtl/rce_core.sv
index 564a4f2..7ae20a9 100644
--- a/rtl/rce_core.sv
+++ b/rtl/rce_core.sv
@@ -411,12 +411,9 @@ module rce_core
   logic       abort_raise;
   logic       abort_last_q;
 
-  // A frame mark starts an estimate, also one that a frame error ends at once.
-  // A beat that breaks a frame rule was accepted in the cycle before the one
-  // that classifies it, so it ends the estimate before an abort or power-down
-  // seen in the classifying cycle: that abort finds no estimate in progress.
+  // A frame mark starts an estimate, also one that a frame error ends at once
   assign start_raise = mark_start || mark_error;
-  assign abort_raise = estimate_abort || (abort_event && frame_state_q == FRAME_COLLECT && !frame_error);
+  assign abort_raise = estimate_abort || (abort_event && frame_state_q == FRAME_COLLECT);
 
   // Hold each event two cycles so that exactly one aclk edge samples it
   always_ff @(posedge clk) begin
