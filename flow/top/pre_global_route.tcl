# ============================================================================
# pre_global_route.tcl
# Global route layer capacities of the top
# ============================================================================

# The platform's quarter off every layer, as in the tile. Over the tiles
# the abstract leaves only the M6 band and M7 free.
set_global_routing_layer_adjustment M2-M7 0.25
