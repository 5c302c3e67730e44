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

# The flow's own make runs its steps one at a time (-j1): its do- targets
# carry no dependencies between them, so a -j from above would start them
# together.
TOP_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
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
	@new=$$(mktemp $@.XXXXXX); { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F) changed"; fi
endef

# The flow's synthesis copies constraints/top_flow.sdc into the results, and
# every later stage reads that copy, so the file is an input of synthesis.
TOP_SYNTH_INPUTS := $(TOP_SOURCES) designs/top.json constraints/top_func.sdc constraints/top_flow.sdc \
  flow/top/config.mk flow/top/synth_blackbox.tcl

TOP_FLOORPLAN_INPUTS := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
  flow/top/config.mk flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl \
  flow/top/bumps.tcl flow/common/scan_swap.tcl constraints/top_flow.sdc \
  $(TOP_VIEWS)/xbar_tile.lef $(TOP_VIEWS)/xbar_tile_ss.lib $(TOP_VIEWS)/xbar_tile_ff.lib

TOP_PLACE_INPUTS := $(TOP_KEYS)/floorplan flow/top/report_place.tcl flow/common/picture.py flow/top/place_common.tcl \
  flow/top/place_plan.tcl flow/top/place_release.tcl flow/common/scan_stitch.tcl flow/top/scan_order.tcl \
  flow/common/scan_chains.tcl

TOP_CTS_INPUTS   := $(TOP_KEYS)/place flow/top/cts.mk flow/common/pre_cts.tcl flow/top/pre_cts.tcl flow/top/clock_trunk.tcl \
  flow/top/post_cts.tcl flow/top/clock_leaves.tcl flow/top/place_common.tcl \
  flow/top/balance_clocks.tcl flow/common/repair.tcl
TOP_GRT_INPUTS   := $(TOP_KEYS)/cts flow/top/pre_global_route.tcl flow/top/global_route.tcl flow/top/hold_pads.tcl \
  flow/top/express_routes.tcl flow/top/report_express.tcl flow/top/place_common.tcl
TOP_ROUTE_INPUTS := $(TOP_KEYS)/grt
TOP_ECO_INPUTS   := $(TOP_KEYS)/route flow/top/eco.tcl flow/top/eco_extract.tcl flow/top/hold_pads.tcl \
  flow/top/eco_common.tcl flow/top/eco_route.tcl
TOP_FINAL_INPUTS := $(TOP_KEYS)/eco flow/top/report_route.tcl flow/common/route_wires.tcl flow/common/picture.py \
  $(TOP_VIEWS)/xbar_tile.gds
TOP_VIEW_INPUTS  := $(TOP_KEYS)/final flow/top/views.tcl flow/common/view_sdc.tcl flow/common/view_tables.tcl

$(TOP_KEYS)/synth: top-always
	$(call top-key,$(TOP_SYNTH_INPUTS),$(TOP_DONT_USE))

# The floorplan reads the tile's views, so on an empty build the tile is
# built and abstracted first when the top uses the routed tile's views.
TOP_VIEWS_MADE_BY := $(if $(filter $(TILE_VIEWS),$(TOP_VIEWS)),$(TILE_BUILD)/abstract.stamp)

$(TOP_KEYS)/floorplan: top-always | $(TOP_RESULTS)/1_2_yosys.v $(TOP_VIEWS_MADE_BY)
	$(call top-key,$(TOP_FLOORPLAN_INPUTS),$(TOP_DONT_USE))

$(TOP_KEYS)/place: top-always | $(TOP_RESULTS)/2_floorplan.odb
	$(call top-key,$(TOP_PLACE_INPUTS),$(TOP_DONT_USE))

$(TOP_KEYS)/cts: top-always | $(TOP_RESULTS)/3_place.odb
	$(call top-key,$(TOP_CTS_INPUTS),)

$(TOP_KEYS)/grt: top-always | $(TOP_RESULTS)/4_cts.odb
	$(call top-key,$(TOP_GRT_INPUTS),)

$(TOP_KEYS)/route: top-always | $(TOP_RESULTS)/5_1_grt.odb
	$(call top-key,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_SETTINGS))

$(TOP_KEYS)/eco: top-always | $(TOP_RESULTS)/5_route.odb
	$(call top-key,$(TOP_ECO_INPUTS),$(TOP_ROUTE_SETTINGS))

$(TOP_KEYS)/final: top-always | $(TOP_RESULTS)/5_4_eco.odb
	$(call top-key,$(TOP_FINAL_INPUTS),$(TOP_FINAL_SETTINGS))

$(TOP_KEYS)/views: top-always | $(TOP_RESULTS)/6_final.odb
	$(call top-key,$(TOP_VIEW_INPUTS),)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-views \
        top-early top-signoff top-always

top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-eco: $(TOP_RESULTS)/5_4_eco.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-views: $(TOP_KEYS)/views.done

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_KEYS)/synth
	$(TOP_ORFS) ADDITIONAL_LIBS= do-yosys-canonicalize do-yosys
	touch $@

# The netlist meets the tile's abstract here, so synthesis runs without it.
# The bump feed points that sign-off reads are committed, written by
# scripts/bump_feeds.py from the floorplan's bump list. A floorplan that
# moves them stops here until the copy is brought up to date.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_KEYS)/floorplan
	$(TOP_ORFS) do-1_synth do-floorplan
	python3 scripts/bump_feeds.py $(TOP_REPORTS)/bump_sources.toml > $(TOP_REPORTS)/bump_feeds.toml
	diff $(TOP_REPORTS)/bump_feeds.toml signoff/top_bumps.toml \
	  || { rm -f $@; echo "bump feed points differ from signoff/top_bumps.toml"; exit 1; }
	touch $@

$(TOP_RESULTS)/3_place.odb: $(TOP_KEYS)/place
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	klayout -zz -r flow/common/picture.py -rd shapes=$(TOP_REPORTS)/3_place_cells.txt \
	  -rd image=$(TOP_REPORTS)/3_place.png -rd size=2000x150
	touch $@

$(TOP_RESULTS)/4_cts.odb: $(TOP_KEYS)/cts
	$(TOP_ORFS) do-cts
	touch $@

# Global route alone first, so that overflow and timing are judged before
# the detailed route starts. Pin access and the detailed router take
# TOP_ROUTE_CORES threads (12), pinned so that runs repeat exactly. The
# detailed router stops after 20 rounds at most, so that a route that does
# not converge still ends in a database to judge.
TOP_ROUTE_SETTINGS := DETAILED_ROUTE_END_ITERATION=20
TOP_ROUTE_CORES ?= 12
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_KEYS)/grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	touch $@

$(TOP_RESULTS)/5_route.odb: $(TOP_KEYS)/route
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Repair on the extracted routed top. The stage reads the route stage's
# filled database and hands its result to the final stage as 5_route.odb.
# The repair and the route run in sessions of their own. A route that the
# detailed router stops on a pin without access point (DRT-1231) names the
# pin's net in 5_4_eco_retry.txt and leaves 5_4_eco_again; the route then
# starts again in a new session, up to six sessions in all. Any other stop
# ends the stage.
TOP_LOGS := $(TOP_BUILD)/logs/asap7/top/base
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_KEYS)/eco
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	rm -f $(TOP_RESULTS)/5_4_eco_retry.txt $(TOP_LOGS)/5_4_eco_route_*.log
	for attempt in 1 2 3 4 5 6; do \
	  rm -f $(TOP_RESULTS)/5_4_eco_again; \
	  ECO_ROUTE_LOG=$(CURDIR)/$(TOP_LOGS)/5_4_eco_route_$$attempt.log \
	    $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_ROUTE_SETTINGS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt && break; \
	  test -f $(TOP_RESULTS)/5_4_eco_again && test $$attempt -lt 6 || exit 1; \
	done
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc
	touch $@

# Final database, extraction and the GDS with the tile's merged in, then the
# top's own reports and picture. The flow's drop analysis of VSS stops on
# the M8 and M9 straps, which the platform gives no resistance (PSM-0021),
# so it is left out as that of VDD is; sign-off judges both rails.
TOP_FINAL_SETTINGS := GND_NETS_VOLTAGES=
$(TOP_RESULTS)/6_final.odb: $(TOP_KEYS)/final
	$(TOP_ORFS) $(TOP_FINAL_SETTINGS) do-finish
	$(TOP_ORFS) do-gds
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_route.tcl RUN_LOG_NAME_STEM=6_report_route
	klayout -zz -r flow/common/picture.py -rd shapes=$(TOP_REPORTS)/6_route_wires.txt \
	  -rd image=$(TOP_REPORTS)/routed.png -rd size=2000x150
	touch $@

# Hand-off views of the top, each timing view from a session with one
# corner loaded; the three sessions run side by side
TOP_HANDOFF := $(TOP_BUILD)/views
$(TOP_KEYS)/views.done: $(TOP_KEYS)/views
	mkdir -p $(TOP_HANDOFF)
	pids=""; \
	for corner in WC:ss TC:tt BC:ff; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl RUN_LOG_NAME_STEM=views_$${corner#*:} \
	    CORNERS= CORNER=$${corner%:*} ADDITIONAL_LIBS=$(CURDIR)/$(TOP_VIEWS)/xbar_tile_$${corner#*:}.lib \
	    VIEW_NAME=$${corner#*:} VIEW_DIR=$(CURDIR)/$(TOP_HANDOFF) & \
	  pids="$$pids $$!"; \
	done; \
	rc=0; \
	for pid in $$pids; do wait $$pid || rc=1; done; \
	exit $$rc
	cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/xbar_top.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/xbar_top.gds
	cp $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/xbar_top.spef
	cp constraints/top_func.sdc $(TOP_HANDOFF)/xbar_top_func.sdc
	cp constraints/top_shift.sdc $(TOP_HANDOFF)/xbar_top_shift.sdc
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

# The whole run on the routed top, which reads the tile's own run for levels
top-signoff: top-views tile-signoff
	signoff run signoff/top.toml $(SIGNOFF_FLAGS) --out build/signoff/top

.PHONY: top-signoff-transit
top-signoff-transit: top-views
	signoff run signoff/top.toml -D window=transit $(SIGNOFF_FLAGS) --out build/signoff/top-transit
