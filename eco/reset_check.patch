--- a/tb/netlist_reset_tb.sv
+++ b/tb/netlist_reset_tb.sv
@@ -46,6 +46,7 @@
   logic s_axi_rready = 1;
   wire [31:0] s_axi_rdata;
   wire [1:0] s_axi_rresp;
+  wire irq;
 
   wire [7:0] scan_out;
 
@@ -80,6 +81,7 @@
     .s_axi_rready(s_axi_rready),
     .s_axi_rdata(s_axi_rdata),
     .s_axi_rresp(s_axi_rresp),
+    .irq(irq),
     .scan_en(1'b0),
     .scan_in(8'd0),
     .scan_out(scan_out)
@@ -169,9 +171,10 @@
 
   always @(negedge clk) begin : axi_monitor
     if (axi_edges >= 3) begin
-      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
-        fail($sformatf("control port handshake outputs %b", {s_axi_awready, s_axi_wready, s_axi_arready,
-                                                             s_axi_bvalid, s_axi_rvalid}));
+      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
+        fail($sformatf("control port handshake outputs and irq %b", {s_axi_awready, s_axi_wready,
+                                                                     s_axi_arready, s_axi_bvalid, s_axi_rvalid,
+                                                                     irq}));
       if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
         fail($sformatf("s_axi_bresp %b with s_axi_bvalid", s_axi_bresp));
       if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
@@ -179,7 +182,7 @@
     end
     if (axi_in_reset && axi_edges >= 4
         && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp,
-            s_axi_rdata} !== '0)
+            s_axi_rdata, irq} !== '0)
       fail("control port outputs not 0 in reset");
   end
 
@@ -310,6 +313,19 @@
     if (data !== 32'h10)
       fail($sformatf("STATUS %h after both resets, 00000010 expected", data));
 
+    // interrupt from state invalid, then cleared
+    axi_write(14'h0020, 32'hFFFF_FFFF);
+    read_expect(14'h0020, 32'hFFFF_FFFF, 32'h1E);
+    repeat (4)
+      @(negedge clk);
+    if (irq !== 1'b1)
+      fail($sformatf("irq %b with state invalid enabled", irq));
+    axi_write(STATUS, 32'h10);
+    repeat (4)
+      @(negedge clk);
+    if (irq !== 1'b0)
+      fail($sformatf("irq %b after state invalid was cleared", irq));
+
     // memories
     for (int lane = 0; lane < LANES; lane++)
       for (int slot = 0; slot < SLOTS; slot++)
