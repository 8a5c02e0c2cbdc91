--- a/rtl/dceg_seq.v
+++ b/rtl/dceg_seq.v
@@ -235,6 +235,24 @@
     wire sequence_fault = step_first_cycle & ~start_seen & (root_step_q != expected_step);
     wire break_match = step_first_cycle & control_break_enable & (root_step_q == break_step);
 
+    // SHOWN CLEARS
+    // A W1C clears a sticky bit only if a read loaded at the axi_clk edge at
+    // which the write takes effect would show it set. The clear acts in the
+    // first clk cycle after that edge, so the bit's value one clk cycle
+    // earlier is its value just before the edge. These flops have no reset:
+    // in a core reset the bits are 0, so the flops are 0 one clk cycle after
+    // it asserts. A gated clear enters only the clear term of its bit.
+    reg sequence_shown;
+    reg break_shown;
+
+    always @(posedge clk) begin
+        sequence_shown <= sequence_q;
+        break_shown <= break_q;
+    end
+
+    wire sequence_clear_shown = sequence_clear & sequence_shown;
+    wire break_clear_shown = break_clear & break_shown;
+
     always @(posedge clk) begin
         if (logic_reset) begin
             last_step_q <= 32'd0;
@@ -256,8 +274,8 @@
             sequence_q <= 1'b0;
             break_q <= 1'b0;
         end else begin
-            sequence_q <= sequence_fault | (sequence_q & ~sequence_clear);
-            break_q <= break_match | (break_q & ~break_clear);
+            sequence_q <= sequence_fault | (sequence_q & ~sequence_clear_shown);
+            break_q <= break_match | (break_q & ~break_clear_shown);
         end
     end
 
@@ -284,8 +302,18 @@
         end
     end
 
+    // The order error's clear, gated as the other two are above; it also
+    // decides whether the lane and slot of the record are kept.
+    reg order_shown;
+
+    always @(posedge clk) begin
+        order_shown <= info_valid;
+    end
+
+    wire order_clear_shown = order_clear & order_shown;
+
     wire any_error = |lane_error;
-    wire info_kept = info_valid & ~order_clear;
+    wire info_kept = info_valid & ~order_clear_shown;
 
     always @(posedge clk) begin
         if (logic_reset) begin
