# Global routing keeps a quarter of M2 and M3 for the detailed router's pin access. Above M3 only
# the SRAMs have pins, and the top's overflow sat in single cells of the centre band and at the
# SRAM edges while no layer was a third used. With the platform's 0.25 everywhere, 30 rounds left
# 9 overflows, with 0.15 above M3 15 rounds left 8, and with 0.05 above M3 none were left after
# 5 rounds (runs bagot_iotlb_route_01 and bagot_iotlb_route_02).
# The power grid's via stacks land on M4 at every rail, off the M4 track grid, and block about a
# third of its tracks for any run longer than the strap pitch, while global routing subtracts
# only 3% for them. The detailed router then found M4 full where global routing had planned it
# (bagot_iotlb_route_13), so M4 keeps 0.30.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
