# Layer range of the router's own per-net command for the nets that the ECO
# routes again; its global and detailed routers both keep to it.
set_net_routing -layers $eco_layers [get_nets $eco_nets]
