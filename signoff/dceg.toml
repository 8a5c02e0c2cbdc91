include = "signoff/dceg.limits.toml"
design = "design.json"

[files]
synth = "build/syn/dceg.v"
def = "build/flow/11_final.def"
gds = "build/flow/11_final.gds"

# POWER
# Feed points at the chip's bumps over the block, 40 um apart both ways and
# VSS half a pitch from VDD, where each rail's M9 and M8 straps cross. They are
# printed from the routed DEF by scripts/bump_sources.tcl (make bump_sources).
[power]
sources.VDD = [["M9", 30.160, 30.160], ["M9", 30.160, 70.160], ["M9", 70.160, 30.160], ["M9", 70.160, 70.160], ["M9", 110.160, 30.160], ["M9", 110.160, 70.160]]
sources.VSS = [["M9", 10.160, 10.160], ["M9", 10.160, 50.160], ["M9", 50.160, 10.160], ["M9", 50.160, 50.160], ["M9", 90.160, 10.160], ["M9", 90.160, 50.160], ["M9", 130.160, 10.160], ["M9", 130.160, 50.160]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
