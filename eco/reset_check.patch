--- a/tb/netlist_reset_tb.sv
+++ b/tb/netlist_reset_tb.sv
@@ -101,6 +101,7 @@
   int failures = 0;
   int checks = 0;
   int beats = 0;
+  int shown_known_edge [3] = '{0, 0, 0};
 
   function automatic void fail(string message);
     $display("RESET XCHECK FAIL: %s at %0.3f ns", message, $realtime);
@@ -113,8 +114,8 @@
   endfunction
 
   task automatic finish_run();
-    if (failures == 0 && checks > 0) begin
-      $display("RESET XCHECK PASS: outputs known from the 3rd edge of each reset, %0d cycles checked, %0d beats",
+    if (failures == 0 && checks > 0 && shown_known_edge[0] > 0 && shown_known_edge[1] > 0 && shown_known_edge[2] > 0) begin
+      $display("RESET XCHECK PASS: outputs known from the 3rd edge of each reset, shown flops from the 5th, %0d cycles checked, %0d beats",
                checks, beats);
     end else begin
       $display("RESET XCHECK FAIL: %0d faults in %0d cycles checked", failures, checks);
@@ -146,6 +147,31 @@
     if (axi_rst_n === 1'b0 || axi_edges > 0)
       axi_edges++;
 
+  // SHOWN FLOPS
+  // The order, sequence and break shown flops of dceg_seq have no reset and
+  // follow bits that load 0 at the 4th edge of a core reset, so from the
+  // unknown start they must become known exactly at the 5th edge and hold 0
+  // while the reset lasts. One known earlier does not follow its bit (an
+  // unused spare). The recipe names the netlist, and for the layout, whose
+  // spares hold these flops, the spare of each bit from the list of used
+  // spares. QN is low when a bit is set.
+  wire [2:0] shown_n;
+
+`ifdef XCHECK_NETLIST_FINAL
+`ifdef SHOWN_ORDER_FLOP
+  assign shown_n = {`SHOWN_ORDER_FLOP.QN, `SHOWN_SEQUENCE_FLOP.QN, `SHOWN_BREAK_FLOP.QN};
+`else
+  assign shown_n = 'x;
+  initial fail("the spares of the shown flops are not named");
+`endif
+`elsif XCHECK_NETLIST_SYNTH
+  assign shown_n = {dut.\u_seq.order_shown$_DFF_P_ .QN, dut.\u_seq.sequence_shown$_DFF_P_ .QN,
+                    dut.\u_seq.break_shown$_DFF_P_ .QN};
+`else
+  assign shown_n = 'x;
+  initial fail("netlist kind not stated, so the shown flops are not found");
+`endif
+
   // MONITORS
   // Outputs are sampled at the falling edge of clk, away from the flops'
   // updates.
@@ -165,6 +191,17 @@
     end
     if (core_in_reset && core_edges >= 4 && {root_ready, out_valid, out_enable, out_beat} !== '0)
       fail("core outputs not 0 in reset");
+    if (core_edges >= 5 && $isunknown(shown_n))
+      fail($sformatf("shown flops' QN %b", shown_n));
+    if (core_in_reset && core_edges >= 5 && shown_n !== 3'b111)
+      fail($sformatf("shown flops' QN %b in reset, 111 expected", shown_n));
+    for (int bit_index = 0; bit_index < 3; bit_index++)
+      if (core_edges > 0 && shown_known_edge[bit_index] == 0 && !$isunknown(shown_n[bit_index])) begin
+        shown_known_edge[bit_index] = core_edges;
+        if (core_edges < 5)
+          fail($sformatf("shown flop %0d (2 order, 1 sequence, 0 break) known at edge %0d, ahead of its bit",
+                         bit_index, core_edges));
+      end
     if (out_valid === 1'b1 && out_ready)
       beats++;
   end
