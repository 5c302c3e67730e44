# ============================================================================
# route.mk
# ORFS settings for the tile's routing, fill and finishing
# ============================================================================

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------
# Signals and the clock stop at M6, where the express band's blockages
# already keep tile wires out of the band.
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/pre_global_route.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only. Decap cells carry M1 shapes that can break spacing to
# wires routed before them. The platform appends its decaps for every other
# threshold to the list, so it is set with override.
override export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
