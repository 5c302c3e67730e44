# ============================================================================
# config.mk
# ORFS settings for the switch tile
# ============================================================================

TILE_ROOT              := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW              := $(TILE_ROOT)/flow/tile
COMMON_FLOW            := $(TILE_ROOT)/flow/common

export DESIGN_NAME      = xbar_tile
export DESIGN_NICKNAME  = tile
export PLATFORM         = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The tile's file list is the one in designs/tile.json.
export VERILOG_FILES   ?= $(addprefix $(TILE_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(TILE_ROOT)/designs/tile.json'))['files']))"))
# The flow reads the functional constraints with scan_en left free. Hooks
# read the file again under TILE_SDC, since the flow unsets SDC_FILE after
# placement.
export TILE_FUNC_SDC    = $(TILE_ROOT)/constraints/tile_func.sdc
export SDC_FILE         = $(TILE_ROOT)/constraints/tile_flow.sdc
export TILE_SDC         = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. SLVT is left for the
# critical gates and is counted against the specification's 28% share.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Hierarchy is kept down to the smallest module, so that cells carry their
# unit's instance path for counting and for placement guides.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The kit's adder map (FAx1, HAxp5) is slow at SS, and the coarse ABC pass
# inside synth is left to the speed script that follows.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 833

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from the synthesis with 16 ordering-table entries a source
# (runs/tile/hold_repair.rst): 3,014 um2 of cells, 3,438 um2 once the 5,819
# flops become SDFHx1, is 51.5% of a core of 6,677 um2, 2:1 wide. That is
# 214 rows (57.78 um) by 2,140 sites (115.56 um), with four rows of margin
# all round for the pins.
export DIE_AREA         = 0 0 117.72 59.94
export CORE_AREA        = 1.08 1.08 116.64 58.86

export FOOTPRINT_TCL    = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL          = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL     = $(TILE_FLOW)/express_band.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export PLACE_DENSITY         = 0.60
export TNS_END_PERCENT       = 100

export SKIP_REPORT_METRICS   = 0

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
# Kept in files of their own, so that a change there restarts the flow at
# that stage and not at synthesis.
include $(TILE_FLOW)/cts.mk
include $(TILE_FLOW)/route.mk
