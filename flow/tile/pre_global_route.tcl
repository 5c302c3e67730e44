# ============================================================================
# pre_global_route.tcl
# Global route layer capacities
# ============================================================================

# The tile routed without overflow at a quarter off every layer, the
# platform's own figure, which is set here so that the tile keeps it if the
# platform changes. M6 also loses its tracks inside the express band to the
# band's blockages.
set_global_routing_layer_adjustment M2-M6 0.25

# The design repair that follows this hook keeps 45% of the slew limit in
# hand. In the tile built on the slice-side budget of 465 ps (run tile
# budget 465 of the run table), one select net of the second inject unit,
# 90 loads on one INVx8, read 196 ps of slew on the global routes and
# 326 ps once routed and extracted, 1.67 times as much, against the limit
# of 320 ps; a margin of 10% left it as it was. With 45% the repair acts
# from 176 ps.
set ::env(SLEW_MARGIN) 45
