diff -ruN a/rtl/dceg.v b/rtl/dceg.v
--- a/rtl/dceg.v
+++ b/rtl/dceg.v
@@ -38,6 +38,7 @@
     input s_axi_rready,
     output [31:0] s_axi_rdata,
     output [1:0] s_axi_rresp,
+    output irq,
 
     // scan
     input scan_en,
@@ -408,6 +409,7 @@
         .s_axi_rready(s_axi_rready),
         .s_axi_rdata(s_axi_rdata),
         .s_axi_rresp(s_axi_rresp),
+        .irq(irq),
         .axi_toggle(axi_toggle),
         .control_run(control_run),
         .control_break_enable(control_break_enable),
diff -ruN a/rtl/dceg_axi.v b/rtl/dceg_axi.v
--- a/rtl/dceg_axi.v
+++ b/rtl/dceg_axi.v
@@ -31,6 +31,7 @@
     input s_axi_rready,
     output [31:0] s_axi_rdata,
     output [1:0] s_axi_rresp,
+    output irq,
 
     // phase reference for the core
     output axi_toggle,
@@ -235,6 +236,23 @@
     // REGISTER READ
     wire [31:0] status_word = {26'd0, core_reset, state_invalid, break_hit, sequence_error, order_error, busy};
 
+    // INTERRUPT
+    wire [4:1] irq_read_word;
+
+    dceg_irq u_irq (
+        .axi_clk(axi_clk),
+        .port_reset(port_reset),
+        .logic_reset(logic_reset),
+        .execute(execute),
+        .write(write_q),
+        .address(addr_q),
+        .strobe(strb_q[0]),
+        .write_data(data_q[4:1]),
+        .status(status_word[5:0]),
+        .read_word(irq_read_word),
+        .irq(irq)
+    );
+
     reg [31:0] register_value;
 
     always @(*) begin
@@ -323,21 +341,32 @@
         end
     end
 
-    always @(posedge axi_clk) begin
-        if (logic_reset) begin
-            slverr_q <= 1'b0;
-            rdata_q <= 32'd0;
-        end else if (respond_now) begin
-            slverr_q <= respond_error;
+    // The read word of IRQ_ENABLE joins the read data at the register's
+    // inputs. It is 0 except in the cycle that loads a read of 0x0020.
+    reg [31:0] rdata_next;
+
+    always @(*) begin
+        rdata_next = rdata_q;
+        if (logic_reset)
+            rdata_next = 32'd0;
+        else if (respond_now) begin
             if (write_q | respond_error)
-                rdata_q <= 32'd0;
+                rdata_next = 32'd0;
             else if (state == STATE_WAIT)
-                rdata_q <= mem_read_data;
+                rdata_next = mem_read_data;
             else
-                rdata_q <= register_block ? register_value : 32'd0;
+                rdata_next = register_block ? register_value : 32'd0;
         end
     end
 
+    always @(posedge axi_clk) begin
+        if (logic_reset)
+            slverr_q <= 1'b0;
+        else if (respond_now)
+            slverr_q <= respond_error;
+        rdata_q <= rdata_next | {27'd0, irq_read_word, 1'b0};
+    end
+
     // Responses are OKAY (0) or SLVERR (2), so bit 0 is tied low.
     assign s_axi_awready = write_ready_q;
     assign s_axi_wready = write_ready_q;
diff -ruN a/rtl/dceg_irq.v b/rtl/dceg_irq.v
--- a/rtl/dceg_irq.v
+++ b/rtl/dceg_irq.v
@@ -0,0 +1,62 @@
+// Interrupt enable register at 0x0020 and the registered interrupt output.
+module dceg_irq (
+    input axi_clk,
+    input port_reset,
+    input logic_reset,
+
+    // accepted access
+    input execute,
+    input write,
+    input [13:2] address,
+    input strobe,
+    input [4:1] write_data,
+
+    // STATUS bits [5:0] as a read now would see them
+    input [5:0] status,
+
+    output [4:1] read_word,
+    output irq
+);
+
+    localparam [13:2] ENABLE_ADDRESS = 12'h008;
+
+    // ADDRESS HIT
+    wire hit = execute & (address == ENABLE_ADDRESS);
+    wire enable_write = hit & write & strobe;
+    wire enable_read = hit & ~write & ~logic_reset;
+
+    // IRQ_ENABLE
+    reg [4:1] enable_q;
+
+    always @(posedge axi_clk) begin
+        if (logic_reset)
+            enable_q <= 4'd0;
+        else if (enable_write)
+            enable_q <= write_data;
+    end
+
+    assign read_word = enable_read ? enable_q : 4'd0;
+
+    // SOURCES
+    // Break counts once the sequencer has stopped, and state invalid once the
+    // core reset has ended, since neither can be handled earlier.
+    wire core_in_reset = status[5];
+    wire state_invalid = status[4];
+    wire break_hit = status[3];
+    wire [2:1] errors = status[2:1];
+    wire busy = status[0];
+    wire [4:1] sources = {state_invalid & ~core_in_reset, break_hit & ~busy, errors};
+
+    // OUTPUT
+    reg irq_q;
+
+    always @(posedge axi_clk) begin
+        if (port_reset | logic_reset)
+            irq_q <= 1'b0;
+        else
+            irq_q <= |(enable_q & sources);
+    end
+
+    assign irq = irq_q;
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -12,6 +12,7 @@
     "rtl/dceg_seq.v",
     "rtl/dceg_out.v",
     "rtl/dceg_mem_access.v",
+    "rtl/dceg_irq.v",
     "rtl/dceg_axi.v",
     "rtl/dceg.v"
   ],
--- a/tb/dceg.f
+++ b/tb/dceg.f
@@ -12,6 +12,7 @@
 rtl/dceg_seq.v
 rtl/dceg_out.v
 rtl/dceg_mem_access.v
+rtl/dceg_irq.v
 rtl/dceg_axi.v
 rtl/dceg.v
 tb/dceg_model.sv
