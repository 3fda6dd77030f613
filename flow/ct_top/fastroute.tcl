# M7 carries the links to lanes 1 to 3 straight over the lanes, where it is
# the only free layer, so it is derated less than the layers below.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.1
set_routing_layers -signal M2-M7
# The tree is estimated on M5 (flow/ct_top/pre_cts.tcl). Left free to use M2
# and M3, the clk_half tree ran 82% of its wire there and arrived 134 ps
# later than estimated (top-route-6).
set_routing_layers -clock M4-M7
