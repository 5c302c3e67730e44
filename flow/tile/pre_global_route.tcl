# ============================================================================
# pre_global_route.tcl
# Global route layer capacities
# ============================================================================

# Stock capacities for the first routed run.
set_global_routing_layer_adjustment M2-M6 0.25
