# ============================================================================
# cts.mk
# Clock trunk, balance and repair settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
# clk runs on the top's own trunk, with repeaters at most TOP_TRUNK_SPAN um
# apart, and the tree builder builds only below its taps. The port budgets
# count from the mean clock arrival, so repair waits for the hook, which
# evens out the taps and reads the constraints again on the built trees.
export PRE_CTS_TCL            = $(TOP_ROOT)/flow/top/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_SPAN         = 70
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_ROOT)/flow/top/post_cts.tcl
export HOLD_SLACK_MARGIN      = 8

export SETUP_SLACK_MARGIN     = 0

# aclk paths keep this many ps more at the global route's last setup repair
# (global_route.tcl). In run 4 of the trunk rebuild record the register
# block's read path, s_axi_araddr into s_axi_rdata, kept +0.9 ps on the
# global routes and read -3.6 ps once routed and extracted (-3.0 ps at
# sign-off); no clk path drifted below zero. A margin of 15 ps on every
# path (trial run 5) took the hold delay cell off the east link's credit
# input, which then missed hold by 11.5 ps with too little setup left for
# a pad, so the margin is held to aclk.
export TOP_ACLK_SETUP_MARGIN  = 15

# Leaf nets of the tree builder whose loads stand further than this from
# their buffer, in um (x plus y), get a repeater (clock_leaves.tcl).
export TOP_CLOCK_LEAF_REACH   = 50

# The link ends' skid buffers and queues capture straight from a link port
# or an end tile, and their taps come this many ps at SS before the rest of
# their group. The skid buffers are port registers, so the offset stays well
# inside the sign-off window of 41.65 ps around the mean at every corner.
export TOP_EARLY_CLOCK_UNITS  = u_west_end/u_skid/* u_east_end/u_skid/* \
                                u_west_end/u_queue/* u_east_end/u_queue/*
export TOP_EARLY_OFFSET       = 30

# Lead of the tiles' registers over the top's clk mean at FF, in ps. The
# hold record (runs/top/hold_causes.rst) puts the window of tiles 3 to 6 at
# 4 to 16 ps at FF; the ports into the tiles need their setup at SS, where
# the lead is about 1.55 times as large, so the lead is kept low in it.
export TOP_TILE_LEAD_FF       = 8
