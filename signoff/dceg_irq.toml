include = "signoff/dceg.limits.toml"
design = "$eco/design.json"

# Release 1.3: the interrupt ECO on the routed release 1.2 database. The
# patched copy of the frozen files, its synthesis and the ECO'd layout lie in
# their own build folders, and the routed 1.2 database before fill is the
# start of the ECO.
[vars]
eco = "build/eco"
syn = "build/eco/syn"
flow = "build/eco/flow"
start = "build/flow/10_eco.def"

[files]
synth = "$syn/dceg.v"
def = "$flow/12_irq.def"
gds = "$flow/12_irq.gds"

# FROZEN
# The ECO adds the interrupt cells and the irq port with its pin, and routes
# the nets that these touch. No cell or pin of the start moves, and the
# outline stays.
# FROZEN
# The ECO starts from the routed 1.2 database before fill. Every kind holds
# but base_layers, which cannot: the ECO adds cells, and fill is placed again
# after routing on a start that has none. The exceptions are the new port and
# cells, the pin whose neighbour in the edge's order is now irq, the four
# read-data flops whose D now comes from the read-word gates, and the flop
# after the chain-7 link that the new flops joined. Wires from V6 up stay as
# they were; M6 takes three new vias from M5.
[frozen]
start = "$start"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["irq", "s_axi_rdata[15]", "u_axi.u_irq.*", "output_irq", "u_axi.rdata_q[1]*", "u_axi.rdata_q[2]*", "u_axi.rdata_q[3]*", "u_axi.rdata_q[4]*", "u_axi.state[1]*"]
reason = "release 1.3 adds the port irq, whose pin stands among the control port's pins just before s_axi_rdata[15], the interrupt logic of u_axi.u_irq with its output buffer, the read word at the D inputs of u_axi.rdata_q[4:1], and five flops on an axi_clk leaf and on chain 7 ahead of u_axi.state[1]"

# ECO BOUNDS
# Derived in the specification's section on the interrupt ECO.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 114

# POWER
# Feed points at the chip's bumps over the block, 40 um apart both ways and
# VDD half a pitch from VSS from the origin in flow/settings.tcl, one on each
# M9 strap of the rail under a bump's pad. They are printed from the routed
# DEF by scripts/bump_sources.tcl (make bump_sources) and pasted here.
[power]
sources.VDD = [["M9", 23.885, 3.160], ["M9", 29.599, 3.160], ["M9", 35.313, 3.160], ["M9", 23.885, 43.160], ["M9", 29.599, 43.160], ["M9", 35.313, 43.160], ["M9", 23.885, 83.160], ["M9", 29.599, 83.160], ["M9", 35.313, 83.160], ["M9", 63.883, 3.160], ["M9", 69.597, 3.160], ["M9", 75.311, 3.160], ["M9", 63.883, 43.160], ["M9", 69.597, 43.160], ["M9", 75.311, 43.160], ["M9", 63.883, 83.160], ["M9", 69.597, 83.160], ["M9", 75.311, 83.160], ["M9", 103.881, 3.160], ["M9", 109.595, 3.160], ["M9", 115.309, 3.160], ["M9", 103.881, 43.160], ["M9", 109.595, 43.160], ["M9", 115.309, 43.160], ["M9", 103.881, 83.160], ["M9", 109.595, 83.160], ["M9", 115.309, 83.160]]
sources.VSS = [["M9", 15.314, 23.160], ["M9", 3.886, 23.160], ["M9", 9.600, 23.160], ["M9", 15.314, 63.160], ["M9", 3.886, 63.160], ["M9", 9.600, 63.160], ["M9", 43.884, 23.160], ["M9", 49.598, 23.160], ["M9", 55.312, 23.160], ["M9", 43.884, 63.160], ["M9", 49.598, 63.160], ["M9", 55.312, 63.160], ["M9", 83.882, 23.160], ["M9", 89.596, 23.160], ["M9", 95.310, 23.160], ["M9", 83.882, 63.160], ["M9", 89.596, 63.160], ["M9", 95.310, 63.160], ["M9", 123.880, 23.160], ["M9", 129.594, 23.160], ["M9", 135.308, 23.160], ["M9", 123.880, 63.160], ["M9", 129.594, 63.160], ["M9", 135.308, 63.160]]

# MODES
[[mode]]
name = "func"
sdc = ["$eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/src/constraints/shift.sdc"]

# PORTS
# Drivers, loads and the budgets that the locked limits leave open come from
# the specification's boundary conditions.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "axi_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.353]
output_ns = [0.0, 0.353]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# The locked budgets match the three interface prefixes only. irq belongs to
# the control port and takes its output budget.
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.060]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through reset_sync on each clock that uses them"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift mode the resets are held inactive by the tester and only the chains move"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the control port answers only OKAY (0) and SLVERR (2), so bit 0 of both response codes is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and window word is 32 bits wide, so the two byte-address bits are ignored as the interface specification states"
