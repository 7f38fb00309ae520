# ROUTING RESOURCES OF THE TOP
# The kit keeps back a quarter of every layer for detailed routing. Once the
# placer had made room in the north strip, the only gcell edges over that
# share were on M6 along the scoreboard banks, where the top's M6 straps
# already take about a fifth of the tracks. M6 keeps a tenth back instead.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
