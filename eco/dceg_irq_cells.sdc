# The cells join the axi_clk domain of the routed block. Their ports are the
# block's own nets, so they get no budgets here. Layout times them in place.
create_clock -name axi_clk -period 2352 [get_ports axi_clk]
