# The top's clock trunk on M6 and M7, by the router's own per-net layer setting
set_net_routing -layers M6-M7 $trunk_net_names
