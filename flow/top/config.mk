# ============================================================================
# config.mk
# Flow settings of the quadrant top, xbar_top
# ============================================================================

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = xbar_top
export DESIGN_NICKNAME = top

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
TOP_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/designs/top.json)
export VERILOG_FILES   ?= $(addprefix $(TOP_ROOT)/,$(TOP_SOURCES))
export SDC_FILE         = $(TOP_ROOT)/constraints/top_func.sdc

# The tile is hardened on its own and enters here as a macro. Synthesis
# takes it as a black box by name, so the netlist needs no tile views; the
# later stages read the placed tile's abstract.
export TOP_TILE_VIEWS  ?= $(TOP_ROOT)/build/tile/views
export SYNTH_BLACKBOXES = xbar_tile
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/top/synth_blackbox.tcl
export ADDITIONAL_LEFS  = $(TOP_TILE_VIEWS)/xbar_tile.lef
export ADDITIONAL_LIBS  = $(wildcard $(TOP_TILE_VIEWS)/xbar_tile_ss.lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ABC_AREA           = 0

# Cells keep their unit's name, so that the floorplan can fence the ends.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) is slow at this period.
export ADDER_MAP_FILE :=

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Tiles sit west to east on a pitch that keeps their M5 tracks and sites on
# the top's grid (0.432 um) with a channel of at most 12 um. The west end
# holds the register block, the load engine and the west link end (1,650 um2
# synthesized), the east end the east link end (1,080 um2). Both are sized to
# about 45% over the core height when placed, plus the tile halo and a strip
# for the port buffers, so that scan flops (+12%), the clock tree and timing
# repair (+10 points) end near 60%.
export TOP_TILE_COUNT   = 8
export TOP_CHANNEL_MAX  = 12.0
export TOP_WEST_END     = 51.84
export TOP_EAST_END     = 36.288
export TOP_ROW_MARGIN   = 6.48
export TOP_CORE_INSET_X = 1.08
export TOP_CORE_INSET_Y = 1.08

TOP_TILE_SIZE  := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ADDITIONAL_LEFS) 2>/dev/null)
TOP_GEOMETRY   := $(shell awk -v size="$(TOP_TILE_SIZE)" -v count=$(TOP_TILE_COUNT) \
  -v channel=$(TOP_CHANNEL_MAX) -v west=$(TOP_WEST_END) -v east=$(TOP_EAST_END) \
  -v margin=$(TOP_ROW_MARGIN) -v ix=$(TOP_CORE_INSET_X) -v iy=$(TOP_CORE_INSET_Y) 'BEGIN { \
    split(size, s, " "); grid = 0.432; \
    pitch = int((s[1] + channel) / grid + 1e-6) * grid; \
    w = west + (count - 1) * pitch + s[1] + east; h = s[2] + 2 * margin; \
    printf "%.3f %.3f %.3f %.3f %.3f %.3f %.3f", pitch, w, h, ix, iy, w - ix, h - iy }')

export TOP_TILE_PITCH = $(word 1,$(TOP_GEOMETRY))
export DIE_AREA       = 0 0 $(word 2,$(TOP_GEOMETRY)) $(word 3,$(TOP_GEOMETRY))
export CORE_AREA      = $(wordlist 4,7,$(TOP_GEOMETRY))

export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/top/floorplan.tcl
export TOP_PINS_TCL       = $(TOP_ROOT)/flow/top/pins.tcl
export PDN_TCL            = $(TOP_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL       = $(TOP_ROOT)/flow/top/bumps.tcl

export TOP_PIN_LAYER_V    = M5
export TOP_PIN_LAYER_H    = M4

# rows, cells and the grid keep this far from a tile
export TOP_TILE_HALO      = 2
export MACRO_PLACE_HALO   = $(TOP_TILE_HALO) $(TOP_TILE_HALO)
export MACRO_ROWS_HALO_X  = $(TOP_TILE_HALO)
export MACRO_ROWS_HALO_Y  = $(TOP_TILE_HALO)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export PRE_GLOBAL_PLACE_TCL  = $(TOP_ROOT)/flow/top/place_plan.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/top/place_release.tcl

# Units kept in the west and east ends and in the middle channel, between
# tiles 3 and 4, which holds the core reset registers under the express stage
export TOP_WEST_UNITS        = u_west_end/* u_load_engine/* u_axi_regs/*
export TOP_EAST_UNITS        = u_east_end/*
export TOP_MIDDLE_UNITS      = u_core_reset/*
export TOP_EXPRESS_STAGE     = u_express_*

# Registers of the error chain, one stage in each channel
export TOP_ERROR_CHAIN       = error_chain*

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
