diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -74,6 +74,11 @@
 set_output_delay {*}$axi_outside -max 1060 [get_ports s_axi_* -filter "direction == output"]
 set_output_delay {*}$axi_outside -min 0 [get_ports s_axi_* -filter "direction == output"]
 
+# INTERRUPT
+# irq takes the budget of the control port's outputs.
+set_output_delay {*}$axi_outside -max 1060 [get_ports irq]
+set_output_delay {*}$axi_outside -min 0 [get_ports irq]
+
 # SCAN PORTS
 # Chains 0 to 6 are clocked by clk and chain 7 by axi_clk. The scan ports carry
 # nothing in this mode and take 30% of their clock's period, which keeps every
diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -51,7 +51,7 @@
 set core_inputs [get_ports [list root_* out_* {*}$core_scan_in] -filter "direction == input"]
 set core_outputs [get_ports [list root_* out_* {*}$core_scan_out] -filter "direction == output"]
 set axi_inputs [get_ports {s_axi_* scan_in[7]} -filter "direction == input"]
-set axi_outputs [get_ports {s_axi_* scan_out[7]} -filter "direction == output"]
+set axi_outputs [get_ports {s_axi_* irq scan_out[7]} -filter "direction == output"]
 
 set_input_delay {*}$core_outside -max 3000 $core_inputs
 set_input_delay {*}$core_outside -min 0 $core_inputs
