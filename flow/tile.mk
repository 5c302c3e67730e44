# ============================================================================
# tile.mk
# Switch tile stages, synthesis to routed views
# ============================================================================

TILE_BUILD    := build/tile
TILE_RESULTS  := $(TILE_BUILD)/results/asap7/tile/base
TILE_REPORTS  := $(TILE_BUILD)/reports/asap7/tile/base
TILE_VIEWS    := $(TILE_BUILD)/views

include flow/tile/dont_use.mk

# The flow's own make runs its steps one at a time (-j1): its do- targets
# carry no dependencies between them, so a -j from above would start them
# together.
TILE_ORFS      = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(abspath flow/tile/config.mk) \
                 WORK_HOME=$(abspath $(TILE_BUILD)) \
                 NUM_CORES=8 \
                 DONT_USE_CELLS="$(TILE_DONT_USE)"

TILE_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tile.json'))['files']))")

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------
# The RTL list comes from designs/tile.json, whose bench part the flow does
# not read, so the file itself is not an input.
TILE_INPUTS_synth     := $(TILE_RTL) flow/tile/dont_use.mk \
                         flow/tile/config.mk constraints/tile_func.sdc \
                         constraints/tile_flow.sdc
TILE_INPUTS_floorplan := flow/tile/pins.tcl flow/tile/pdn.tcl \
                         flow/tile/express_band.tcl flow/common/scan_swap.tcl
TILE_INPUTS_place     := flow/common/scan_stitch.tcl \
                         flow/tile/report_place.tcl
TILE_INPUTS_cts       := flow/tile/cts.mk flow/common/pre_cts.tcl \
                         flow/tile/post_cts.tcl flow/tile/scan_leaves.tcl \
                         flow/common/scan_chains.tcl flow/common/repair.tcl
TILE_INPUTS_route     := flow/tile/route.mk flow/tile/pre_global_route.tcl
TILE_INPUTS_final     := flow/tile/report_route.tcl flow/common/route_wires.tcl \
                         flow/common/picture.py
TILE_INPUTS_abstract  := flow/tile/abstract.tcl flow/common/view_tables.tcl flow/common/view_sdc.tcl

# A stage's checksum file is rewritten only when the content of its inputs
# changes, and its stamp follows the checksum and the previous stage's stamp.
.PHONY: tile-inputs
tile-inputs:

# Each make writes its own temporary file, since two makes of the tree (a
# level's sign-off beside the top's stages) check the same stages at once.
$(TILE_BUILD)/%.sum: tile-inputs
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); sha256sum $(TILE_INPUTS_$*) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract \
        tile-check tile-check-routed tile-early tile-signoff

tile-synth: $(TILE_BUILD)/synth.stamp
$(TILE_BUILD)/synth.stamp: $(TILE_BUILD)/synth.sum
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

tile-floorplan: $(TILE_BUILD)/floorplan.stamp
$(TILE_BUILD)/floorplan.stamp: $(TILE_BUILD)/synth.stamp $(TILE_BUILD)/floorplan.sum
	$(TILE_ORFS) clean_floorplan
	$(TILE_ORFS) do-floorplan
	touch $@

tile-place: $(TILE_BUILD)/place.stamp
$(TILE_BUILD)/place.stamp: $(TILE_BUILD)/floorplan.stamp $(TILE_BUILD)/place.sum
	$(TILE_ORFS) clean_place
	$(TILE_ORFS) do-place
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/tile/report_place.tcl) RUN_LOG_NAME_STEM=3_report_place
	touch $@

tile-cts: $(TILE_BUILD)/cts.stamp
$(TILE_BUILD)/cts.stamp: $(TILE_BUILD)/place.stamp $(TILE_BUILD)/cts.sum
	$(TILE_ORFS) clean_cts
	$(TILE_ORFS) do-cts
	touch $@

# Global and detailed routing, then fill
tile-route: $(TILE_BUILD)/route.stamp
$(TILE_BUILD)/route.stamp: $(TILE_BUILD)/cts.stamp $(TILE_BUILD)/route.sum
	$(TILE_ORFS) clean_route
	$(TILE_ORFS) do-route
	touch $@

# Final database, extraction, GDS, then the tile's own reports and picture
tile-final: $(TILE_BUILD)/final.stamp
$(TILE_BUILD)/final.stamp: $(TILE_BUILD)/route.stamp $(TILE_BUILD)/final.sum
	$(TILE_ORFS) clean_finish
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/tile/report_route.tcl) RUN_LOG_NAME_STEM=6_report_route
	klayout -zz -r flow/common/picture.py -rd shapes=$(abspath $(TILE_REPORTS))/6_route_wires.txt \
	  -rd image=$(abspath $(TILE_REPORTS))/routed.png -rd size=1000x520
	touch $@

# Views from the routed tile. Each timing view comes from a session with one
# corner loaded; the three sessions run side by side, four threads each.
TILE_VIEW_CORNERS := WC:ss TC:tt BC:ff

tile-abstract: $(TILE_BUILD)/abstract.stamp
$(TILE_BUILD)/abstract.stamp: $(TILE_BUILD)/final.stamp $(TILE_BUILD)/abstract.sum
	mkdir -p $(TILE_VIEWS)
	pids=""; \
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(TILE_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$${corner#*:} CORNERS= CORNER=$${corner%:*} VIEW_NAME=$${corner#*:} \
	    VIEW_DIR=$(abspath $(TILE_VIEWS)) & \
	  pids="$$pids $$!"; \
	done; \
	rc=0; \
	for pid in $$pids; do wait $$pid || rc=1; done; \
	exit $$rc
	cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS)/xbar_tile.v
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/xbar_tile.gds
	cp $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS)/xbar_tile.spef
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_VIEWS)/xbar_tile.sdc
	touch $@

# Early views from the built tree, for trying the top's later stages while
# the tile routes. The top's sign-off never reads them.
TILE_EARLY_VIEWS := $(TILE_BUILD)/views-early
.PHONY: tile-abstract-early
tile-abstract-early: $(TILE_BUILD)/cts.stamp
	mkdir -p $(TILE_EARLY_VIEWS)
	for corner in WC:ss BC:ff; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) RUN_LOG_NAME_STEM=abstract_early_$${corner#*:} \
	    CORNERS= CORNER=$${corner%:*} VIEW_NAME=$${corner#*:} VIEW_STAGE=4_cts VIEW_DIR=$(abspath $(TILE_EARLY_VIEWS)); \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
tile-check: $(TILE_BUILD)/place.stamp
	openroad -no_splash -exit -threads 8 scripts/check_floorplan.tcl \
	  | tee $(TILE_BUILD)/check_floorplan.log

# The same targets on the routed tile, with its wires held out of the band
tile-check-routed: $(TILE_BUILD)/final.stamp
	TILE_ODB=$(TILE_RESULTS)/6_final.odb \
	  openroad -no_splash -exit -threads 8 scripts/check_floorplan.tcl \
	  | tee $(TILE_BUILD)/check_floorplan_routed.log

tile-early: $(TILE_BUILD)/place.stamp
	signoff run signoff/tile.toml --early $(TILE_RESULTS)/3_place.odb \
	  --out build/signoff-early-tile

# The whole sign-off run on the routed tile takes minutes.
tile-signoff: $(TILE_BUILD)/abstract.stamp
	signoff run signoff/tile.toml $(SIGNOFF_FLAGS) --out build/signoff/tile

# The whole run again in the transit window of the same workload, whose
# power and IR differ. The tile's configuration has one name in both
# windows, so this run takes no SIGNOFF_FLAGS: with --record it would write
# the transit window's power over the throughput window's figures in
# runs/signoff.csv, and its record check compares with those figures.
.PHONY: tile-signoff-transit
tile-signoff-transit: $(TILE_BUILD)/abstract.stamp
	signoff run signoff/tile.toml -D window=transit --out build/signoff/tile-transit
