# ============================================================================
# pre_global_route.tcl
# Global route layer capacities
# ============================================================================

# The tile routed without overflow at a quarter off every layer, the
# platform's own figure, which is set here so that the tile keeps it if the
# platform changes. M6 also loses its tracks inside the express band to the
# band's blockages.
set_global_routing_layer_adjustment M2-M6 0.25
