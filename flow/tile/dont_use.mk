# ============================================================================
# dont_use.mk
# Cells the tile flow never picks
# ============================================================================

# The platform sets DONT_USE_CELLS itself, so tile.mk passes this list on
# the command line. DFFHQx4 has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
