Change request disabled-client-alarms (release 1.1): alarms of a disabled client read clear. RTL change.
Applied by make to a copy of the sources (Makefile, section ECO releases); written by git diff from the release 1.0 RTL.

diff --git a/rtl/slice/pmon_slice.sv b/rtl/slice/pmon_slice.sv
index 5a7016c..590fe94 100644
--- a/rtl/slice/pmon_slice.sv
+++ b/rtl/slice/pmon_slice.sv
@@ -446,10 +446,15 @@ module pmon_slice
   );
 
   // alarms, all set in reset
+  // A disabled client reads clear. The mask uses the enable register as it
+  // is, with no stage of its own, so that the alarm path keeps its latency.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       alarm_out <= 3'b111;
     end
+    else if (!enable) begin
+      alarm_out <= 3'b000;
+    end
     else begin
       alarm_out <= {hi_ber, ~aligned, ~all_locked};
     end
