# ----------------------------------------------------------------------------
# fastroute.tcl  Global routing layers and their reserve
# ----------------------------------------------------------------------------

# Cell and macro pins lie on M1 to M4 (M5 for the slice's top and bottom
# pins). Above them no pin needs access, so the reserve that the pin layers
# keep for the detailed router is cut there. With 0.25 on every layer, 79 of
# the slice's 88 overflowing edges and 41 of the top's 63 were on M6, each
# by one track, all with free tracks.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
