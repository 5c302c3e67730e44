# ============================================================================
# top.mk
# Quadrant top: synthesis, floorplan and placement
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD   := build/top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/top/base
TOP_KEYS    := $(TOP_BUILD)/keys
TOP_VIEWS   ?= build/tile/views
TOP_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/top.json)

# Yosys maps flops to DFFHQx4, which has no scan twin; the platform's own
# list is replaced whole, so it is given here on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  TOP_TILE_VIEWS=$(CURDIR)/$(TOP_VIEWS) \
  NUM_CORES=4 \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# A stage runs again only when the content of its inputs changes. Each key
# is the hash of those files and settings, and is rewritten only when it
# differs, so a checkout that touches files without changing them reruns
# nothing.
define top-key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

TOP_SYNTH_INPUTS := $(TOP_SOURCES) designs/top.json constraints/top_func.sdc flow/top/config.mk \
  flow/top/synth_blackbox.tcl

TOP_FLOORPLAN_INPUTS := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
  flow/top/config.mk flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl \
  flow/top/bumps.tcl $(TOP_VIEWS)/xbar_tile.lef $(TOP_VIEWS)/xbar_tile_ss.lib

TOP_PLACE_INPUTS := $(TOP_KEYS)/floorplan flow/top/report_place.tcl flow/top/picture.py flow/top/place_common.tcl \
  flow/top/place_plan.tcl flow/top/place_release.tcl

$(TOP_KEYS)/synth: top-always
	$(call top-key,$(TOP_SYNTH_INPUTS),$(TOP_DONT_USE))

$(TOP_KEYS)/floorplan: top-always | $(TOP_RESULTS)/1_2_yosys.v
	$(call top-key,$(TOP_FLOORPLAN_INPUTS),$(TOP_DONT_USE))

$(TOP_KEYS)/place: top-always | $(TOP_RESULTS)/2_floorplan.odb
	$(call top-key,$(TOP_PLACE_INPUTS),$(TOP_DONT_USE))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-early top-always

top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_KEYS)/synth
	$(TOP_ORFS) ADDITIONAL_LIBS= do-yosys-canonicalize do-yosys
	touch $@

# The netlist meets the tile's abstract here, so synthesis runs without it.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_KEYS)/floorplan
	$(TOP_ORFS) do-1_synth do-floorplan
	touch $@

$(TOP_RESULTS)/3_place.odb: $(TOP_KEYS)/place
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	klayout -zz -r flow/top/picture.py -rd cells=$(TOP_REPORTS)/3_place_cells.txt \
	  -rd image=$(TOP_REPORTS)/3_place.png
	touch $@

top-always:

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# CI places only the tile, so the top's constraints are held to their limits
# on the synthesized netlist.
top-early: $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff-early-top
