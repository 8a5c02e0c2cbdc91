--- a/tb/dceg_model.sv
+++ b/tb/dceg_model.sv
@@ -25,6 +25,12 @@
     int error_slot;
     bit sequence_error;
     bit [31:0] last_step;
+    int slot_error_lane [MAX_SLOTS];            // lowest lane with an order error in each slot, or -1
+
+    // STICKY STATUS BITS
+    bit [3:1] sticky;                           // STATUS [3:1] after the last clk edge
+    bit [3:1] sticky_shown;                     // STATUS [3:1] just before the last axi_clk edge
+    bit [31:0] error_info;
 
     function new(int lane_count);
       set_lanes(lane_count);
@@ -51,6 +57,9 @@
       error_slot = 0;
       sequence_error = 0;
       last_step = '0;
+      for (int slot = 0; slot < MAX_SLOTS; slot++)
+        slot_error_lane[slot] = -1;
+      sticky_reset();
     endfunction
 
     // NODE PLACEMENT
@@ -115,6 +124,8 @@
         for (int slot = 0; slot < MAX_SLOTS; slot++)
           writes[lane][slot] = 0;
       end
+      for (int slot = 0; slot < MAX_SLOTS; slot++)
+        slot_error_lane[slot] = -1;
 
       for (int slot = 0; slot < slots; slot++)
         for (int lane = 0; lane < lanes; lane++) begin
@@ -151,6 +162,8 @@
             error_lane = lane;
             error_slot = slot;
           end
+          if (error && slot_error_lane[slot] < 0)
+            slot_error_lane[slot] = lane;
 
           if (word[0]) begin
             out = 0;
@@ -258,6 +271,34 @@
       return |(enable & interrupt_sources(status));
     endfunction
 
+    // STATUS CLEAR
+    // From release 2.2 a W1C that takes effect at axi_clk edge E acts at clk
+    // edge E + 1 and clears a bit [3:1] only if a read loaded at E shows it,
+    // that is, if the bit was set just before E. A bit that the core sets at
+    // E or E + 1 is kept, and one that was set before E is cleared even if
+    // the core sets it again at E. An AXI reset that drops the write's
+    // response does not change this.
+    function void sticky_reset();
+      sticky = '0;
+      sticky_shown = '0;
+      error_info = '0;
+    endfunction
+
+    // One clk edge. set holds the bits that the core sets at it, with the
+    // lane and slot of an order error, and clear the bits that a W1C taking
+    // effect at the axi_clk edge just before writes 1 to.
+    function void sticky_edge(bit axi_edge, bit [3:1] set, int lane, int slot, bit [3:1] clear);
+      bit [3:1] cleared;
+      cleared = clear & sticky_shown;
+      if (axi_edge)
+        sticky_shown = sticky;
+      if (set[1] && (!sticky[1] || cleared[1]))
+        error_info = {1'b1, 19'd0, 4'(lane), 2'd0, 6'(slot)};
+      else if (cleared[1])
+        error_info = '0;
+      sticky = set | (sticky & ~cleared);
+    endfunction
+
   endclass
 
 endpackage
