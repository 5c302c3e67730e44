# ============================================================================
# cts.mk
# ORFS settings for the tile's clock tree and repair
# ============================================================================

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# One strong LVT buffer throughout, with the clock wires estimated on M5.
export PRE_CTS_TCL            = $(COMMON_FLOW)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the stock repair inside the step is skipped and the
# hook reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW)/post_cts.tcl

# Hold inside a block read 4 to 6 ps worse in flat timing of the top than in
# the block alone, so the tile repairs hold to 8 ps beyond the SDC's own
# uncertainty. Times are in ps.
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 0
