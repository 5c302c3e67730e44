# ============================================================================
# tile_routing_m7.mk
# Tile settings that route on M7, for check_floorplan
# ============================================================================

# The tile must stop at M6, where the top's express channel crosses it, so
# scripts/check_floorplan.tcl must reject these settings.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
