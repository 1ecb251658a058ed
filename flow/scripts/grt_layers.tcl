# ==============================================================================
# grt_layers.tcl : Global-route capacity by layer
# ==============================================================================

# Crowded Metal2 slows the detailed router most, so it keeps the largest
# reserve. The placer saw the uniform adjustment of fastroute.tcl.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
