include = "signoff/dceg.limits.toml"
design = "$eco/design.json"

# Release 2.2: the STATUS clear fix as a metal-only ECO on the spares of the
# routed and filled release 2.1 database, judged at 850 MHz against the
# patched copy of the frozen design. Another build folder is judged with
# -D eco=... -D flow=...
[vars]
eco = "build/eco"
syn = "build/eco/syn"
flow = "build/eco/flow"
start = "build/flow/11_final.def"

[files]
synth = "$syn/dceg.v"
def = "$flow/12_w1c.def"
gds = "$flow/12_w1c.gds"

# FROZEN
# The ECO rewires spare cells and routes the touched nets on M2 to M6, so
# every cell, fill and decap stays where it is and the layers from V6 up keep
# their shapes. The netlist and logic change by the ECO's nature and are not
# kept.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

# ECO BOUNDS
# Derived in the specification's section on the STATUS clear ECO: three bits
# of five nets each, and at most five tie nets that used spares leave.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# POWER
# Feed points at the chip's bumps over the block, 40 um apart both ways and
# VDD half a pitch from VSS from the origin in flow/settings.tcl, one on each
# M9 strap of the rail under a bump's pad. They are printed from the routed
# DEF by scripts/bump_sources.tcl (make bump_sources) and pasted here.
[power]
sources.VDD = [["M9", 23.885, 3.160], ["M9", 29.599, 3.160], ["M9", 35.313, 3.160], ["M9", 23.885, 43.160], ["M9", 29.599, 43.160], ["M9", 35.313, 43.160], ["M9", 23.885, 83.160], ["M9", 29.599, 83.160], ["M9", 35.313, 83.160], ["M9", 63.883, 3.160], ["M9", 69.597, 3.160], ["M9", 75.311, 3.160], ["M9", 63.883, 43.160], ["M9", 69.597, 43.160], ["M9", 75.311, 43.160], ["M9", 63.883, 83.160], ["M9", 69.597, 83.160], ["M9", 75.311, 83.160], ["M9", 103.881, 3.160], ["M9", 109.595, 3.160], ["M9", 115.309, 3.160], ["M9", 103.881, 43.160], ["M9", 109.595, 43.160], ["M9", 115.309, 43.160], ["M9", 103.881, 83.160], ["M9", 109.595, 83.160], ["M9", 115.309, 83.160]]
sources.VSS = [["M9", 15.314, 23.160], ["M9", 3.886, 23.160], ["M9", 9.600, 23.160], ["M9", 15.314, 63.160], ["M9", 3.886, 63.160], ["M9", 9.600, 63.160], ["M9", 43.884, 23.160], ["M9", 49.598, 23.160], ["M9", 55.312, 23.160], ["M9", 43.884, 63.160], ["M9", 49.598, 63.160], ["M9", 55.312, 63.160], ["M9", 83.882, 23.160], ["M9", 89.596, 23.160], ["M9", 95.310, 23.160], ["M9", 83.882, 63.160], ["M9", 89.596, 63.160], ["M9", 95.310, 63.160], ["M9", 123.880, 23.160], ["M9", 129.594, 23.160], ["M9", 135.308, 23.160], ["M9", 123.880, 63.160], ["M9", 129.594, 63.160], ["M9", 135.308, 63.160]]

# MODES
# The constraints derive both periods and every figure that follows them from
# GRADE; this configuration judges the layout at 850 MHz.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "850" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "850" }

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
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# irq takes the control port's budget, which the locked limits name by its
# prefix only.
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.060]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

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
