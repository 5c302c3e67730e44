# ============================================================================
# checks.mk
# Project checks beside the sign-off command
# ============================================================================

CHECK_OUT       ?= build/checks
CHECK_THREADS   ?= 2
CHECK_OPENROAD  := openroad -no_splash -exit -threads $(CHECK_THREADS)
CHECK_STAGES    := 6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place

# Newest stage database of a level
CHECK_FOUND      = $(wildcard $(foreach stage,$(CHECK_STAGES),build/$(1)/results/asap7/$(1)/base/$(stage).odb))
CHECK_NEWEST     = $(if $(call CHECK_FOUND,$(1)),$(firstword $(shell ls -t $(call CHECK_FOUND,$(1)))))

.PHONY: check-own check-reset-x check-scan check-scan-tile check-scan-top check-slvt \
        check-levels check-levels-tile check-levels-top check-ir check-flat check-flat-case \
        check-floorplan-top check-express check-lef check-lef-case check-bump-feeds \
        check-bump-feeds-case

# bench runs every bench run with the strap checker of verif/, which the
# sign-off's own bench runs cannot carry.
check-own: check-reset-x check-scan check-slvt check-levels check-ir check-flat check-floorplan-top \
           check-express check-boundary bench check-age-bench-case

# ----------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------
# CHECK_RTL_ROOT points the run at a patched copy of the RTL.
CHECK_RTL_ROOT  ?= .
CHECK_TOP_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/top.json'))['files']))")
CHECK_SEQ_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-reset-x:
	mkdir -p $(CHECK_OUT)/reset
	iverilog -g2012 -s reset_xcheck -o $(CHECK_OUT)/reset/xcheck.vvp \
	  $(addprefix $(CHECK_RTL_ROOT)/,$(CHECK_TOP_RTL)) $(CHECK_SEQ_CELLS) scripts/reset_xcheck.sv \
	  > $(CHECK_OUT)/reset/build.log 2>&1 || { grep -v ifnone $(CHECK_OUT)/reset/build.log; exit 1; }
	timeout 600 vvp -n $(CHECK_OUT)/reset/xcheck.vvp | tee $(CHECK_OUT)/reset/xcheck.log | grep -v '^FAIL' || true
	@grep '^FAIL' $(CHECK_OUT)/reset/xcheck.log | head -20 || true
	grep -q '^RESET XCHECK PASS' $(CHECK_OUT)/reset/xcheck.log

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# CHECK_SCAN_EDIT names a script that alters the database before the netlist
# is written.
CHECK_SCAN_TILE_ODB    ?= $(call CHECK_NEWEST,tile)
CHECK_SCAN_TILE_CHAINS ?= build/tile/reports/asap7/tile/base/scan_chains.txt
CHECK_SCAN_TOP_ODB     ?= $(call CHECK_NEWEST,top)
CHECK_SCAN_TOP_CHAINS  ?= build/top/reports/asap7/top/base/scan_chains.txt
CHECK_SCAN_EDIT        ?=

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	mkdir -p $(CHECK_OUT)/scan/tile
	CHECK_SCAN_ODB=$(CHECK_SCAN_TILE_ODB) CHECK_SCAN_CHAINS=$(CHECK_SCAN_TILE_CHAINS) \
	CHECK_SCAN_OUT=$(CHECK_OUT)/scan/tile CHECK_SCAN_EDIT=$(CHECK_SCAN_EDIT) \
	  $(CHECK_OPENROAD) scripts/scan_shift.tcl | tee $(CHECK_OUT)/scan/tile/check.log

# The tiles are simulated from the netlist that the tile's run wrote.
check-scan-top: check-scan-tile
	mkdir -p $(CHECK_OUT)/scan/top
	CHECK_SCAN_ODB=$(CHECK_SCAN_TOP_ODB) CHECK_SCAN_CHAINS=$(CHECK_SCAN_TOP_CHAINS) \
	CHECK_SCAN_OUT=$(CHECK_OUT)/scan/top CHECK_SCAN_EDIT=$(CHECK_SCAN_EDIT) \
	CHECK_SCAN_MACROS=$(CHECK_OUT)/scan/tile/xbar_tile.v CHECK_SCAN_BLOCK_CHAINS=$(CHECK_SCAN_TILE_CHAINS) \
	  $(CHECK_OPENROAD) scripts/scan_shift.tcl | tee $(CHECK_OUT)/scan/top/check.log

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed top
# ----------------------------------------------------------------------------
# CI places only the tile and holds it by tile-check; the top's placement is
# held by the same script here.
CHECK_FLOORPLAN_TOP_ODB ?= build/top/results/asap7/top/base/3_place.odb

check-floorplan-top:
	mkdir -p $(CHECK_OUT)
	FLOORPLAN_LEVEL=top TOP_ODB=$(CHECK_FLOORPLAN_TOP_ODB) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl | tee $(CHECK_OUT)/floorplan_top.log

# ----------------------------------------------------------------------------
# SLVT share of the whole block
# ----------------------------------------------------------------------------
CHECK_TILE_ODB ?=
CHECK_TOP_ODB  ?=

check-slvt:
	mkdir -p $(CHECK_OUT)
	CHECK_TILE_ODB=$(CHECK_TILE_ODB) CHECK_TOP_ODB=$(CHECK_TOP_ODB) \
	  $(CHECK_OPENROAD) scripts/slvt_share.tcl | tee $(CHECK_OUT)/slvt_share.log

# ----------------------------------------------------------------------------
# Utilization, insertion delay and skew of each level
# ----------------------------------------------------------------------------
# The top's run reads the tile's figures at the same corner.
CHECK_LEVEL_TILE_ODB ?=
CHECK_LEVEL_TOP_ODB  ?=

check-levels: check-levels-tile check-levels-top

check-levels-tile:
	mkdir -p $(CHECK_OUT)/levels
	for corner in slow fast; do \
	  CHECK_LEVEL=tile CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_OUT)/levels CHECK_LEVEL_ODB=$(CHECK_LEVEL_TILE_ODB) \
	    $(CHECK_OPENROAD) scripts/level_figures.tcl | grep -v STA-1212 | tee $(CHECK_OUT)/levels/tile_$$corner.log; \
	done

check-levels-top: check-levels-tile
	mkdir -p $(CHECK_OUT)/levels
	for corner in slow fast; do \
	  CHECK_LEVEL=top CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_OUT)/levels CHECK_LEVEL_ODB=$(CHECK_LEVEL_TOP_ODB) \
	    $(CHECK_OPENROAD) scripts/level_figures.tcl | grep -v STA-1212 | tee $(CHECK_OUT)/levels/top_$$corner.log; \
	done

# ----------------------------------------------------------------------------
# IR drop of tile and top summed at 1.25 times
# ----------------------------------------------------------------------------
# One report for each power window of a level.
CHECK_IR_TILE_REPORTS ?= build/signoff/tile/report.json
CHECK_IR_TOP_REPORTS  ?= build/signoff/top/report.json
CHECK_IR_TILE_ODB     ?=

check-ir:
	mkdir -p $(CHECK_OUT)
	CHECK_IR_TILE_REPORTS="$(CHECK_IR_TILE_REPORTS)" CHECK_IR_TOP_REPORTS="$(CHECK_IR_TOP_REPORTS)" \
	CHECK_IR_TILE_ODB=$(CHECK_IR_TILE_ODB) \
	  $(CHECK_OPENROAD) scripts/ir_sum.tcl | tee $(CHECK_OUT)/ir_sum.log

# ----------------------------------------------------------------------------
# Flat timing of tile and top
# ----------------------------------------------------------------------------
# Reads the netlists and parasitics that the two sign-off runs wrote.
# CHECK_FLAT_EDIT names a script that alters the constraints before timing.
CHECK_FLAT_TILE ?= build/signoff/tile
CHECK_FLAT_TOP  ?= build/signoff/top
CHECK_FLAT_EDIT ?=

check-flat:
	mkdir -p $(CHECK_OUT)/flat
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    CHECK_FLAT_TILE=$(CHECK_FLAT_TILE) CHECK_FLAT_TOP=$(CHECK_FLAT_TOP) CHECK_CORNER=$$corner \
	    CHECK_MODE=$$mode CHECK_OUT=$(CHECK_OUT)/flat CHECK_FLAT_EDIT=$(CHECK_FLAT_EDIT) \
	      sta -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	      | tee $(CHECK_OUT)/flat/$${mode}_$$corner.log | grep -E '^(func|shift|FLAT TIMING) ' || status=1; \
	    grep -q '^FLAT TIMING PASS' $(CHECK_OUT)/flat/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# The bad input must fail on the register-to-output setup of the loaded port.
check-flat-case:
	mkdir -p $(CHECK_OUT)/flat-case
	CHECK_FLAT_TILE=$(CHECK_FLAT_TILE) CHECK_FLAT_TOP=$(CHECK_FLAT_TOP) CHECK_CORNER=slow \
	CHECK_MODE=func CHECK_OUT=$(CHECK_OUT)/flat-case CHECK_FLAT_EDIT=tests/cases/flat_loaded_output.tcl \
	  sta -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	  | tee $(CHECK_OUT)/flat-case/func_slow.log | grep -E '^(func|FLAT TIMING) ' || true
	grep -q '^FLAT TIMING FAIL: func at slow: .*setup register to output' $(CHECK_OUT)/flat-case/func_slow.log

# ----------------------------------------------------------------------------
# Hand-off LEF of each level against its routed database
# ----------------------------------------------------------------------------
# CHECK_LEF_BUILD points every path at another build folder. A pass leaves
# the checksums of both LEFs in judged.txt for the hand-off manifest.
CHECK_LEF_BUILD    ?= build
CHECK_LEF_TILE_LEF ?= $(CHECK_LEF_BUILD)/handoff/xbar_tile.lef
CHECK_LEF_TILE_ODB ?= $(CHECK_LEF_BUILD)/tile/results/asap7/tile/base/6_final.odb
CHECK_LEF_TOP_LEF  ?= $(CHECK_LEF_BUILD)/handoff/xbar_top.lef
CHECK_LEF_TOP_ODB  ?= $(CHECK_LEF_BUILD)/top/results/asap7/top/base/6_final.odb
CHECK_LEF_PATHS     = CHECK_LEF_TILE_LEF=$(CHECK_LEF_TILE_LEF) CHECK_LEF_TILE_ODB=$(CHECK_LEF_TILE_ODB) \
                      CHECK_LEF_TOP_LEF=$(CHECK_LEF_TOP_LEF) CHECK_LEF_TOP_ODB=$(CHECK_LEF_TOP_ODB)

check-lef:
	mkdir -p $(CHECK_OUT)/lef
	status=0; \
	for level in tile top; do \
	  CHECK_LEF_LEVEL=$$level $(CHECK_LEF_PATHS) $(CHECK_OPENROAD) scripts/check_lef.tcl \
	    | tee $(CHECK_OUT)/lef/$$level.log | grep -E "^($$level(:| miss:)|LEF CHECK)" || status=1; \
	  grep -q '^LEF CHECK PASS' $(CHECK_OUT)/lef/$$level.log || status=1; \
	done; \
	rm -f $(CHECK_OUT)/lef/judged.txt; \
	if [ $$status -eq 0 ]; then \
	  sha256sum $(CHECK_LEF_TILE_LEF) $(CHECK_LEF_TOP_LEF) | awk '{print $$1, "check-lef"}' > $(CHECK_OUT)/lef/judged.txt; \
	fi; \
	exit $$status

# The bad input must fail on the moved pin's layer, shape and edge, on the
# unblocked layer, on the band gaps under an M6 OBS over the whole die and
# on M2 left open. It must be made from a LEF that passes.
CHECK_LEF_CASE = $(CHECK_OUT)/lef-case

check-lef-case:
	mkdir -p $(CHECK_LEF_CASE)
	tclsh tests/cases/lef_pin_moved.tcl $(CHECK_LEF_TILE_LEF) $(CHECK_LEF_CASE)/xbar_tile.lef
	CHECK_LEF_LEVEL=tile CHECK_LEF_TILE_LEF=$(CHECK_LEF_CASE)/xbar_tile.lef CHECK_LEF_TILE_ODB=$(CHECK_LEF_TILE_ODB) \
	  $(CHECK_OPENROAD) scripts/check_lef.tcl | tee $(CHECK_LEF_CASE)/tile.log | grep -E '^(tile miss|LEF CHECK)' || true
	grep -q '^LEF CHECK FAIL: tile' $(CHECK_LEF_CASE)/tile.log
	grep -qx 'tile miss: clk: layer M4 in the LEF, M5 in the database' $(CHECK_LEF_CASE)/tile.log
	grep -q '^tile miss: clk: shapes without a match, 1 in the LEF (first M4 .* and 1 in the database (first M5 ' $(CHECK_LEF_CASE)/tile.log
	grep -qx 'tile miss: clk: on the west edge, wanted south' $(CHECK_LEF_CASE)/tile.log
	grep -qx 'tile miss: M3: not blocked in the LEF, though the database has wires on it' $(CHECK_LEF_CASE)/tile.log
	grep -q '^tile miss: M6: OBS covers 5 band gaps that must stay open, .*: express band gaps$$' $(CHECK_LEF_CASE)/tile.log
	grep -q '^tile covered: M6 band gap (' $(CHECK_LEF_CASE)/tile.log
	grep -q '^tile miss: M2: .* um2 of the die is not blocked$$' $(CHECK_LEF_CASE)/tile.log

# ----------------------------------------------------------------------------
# Bump feed points of the top
# ----------------------------------------------------------------------------
# The committed feed points must be what scripts/bump_feeds.py writes from
# the bump list of the top's floorplan. top.mk compares them with each new
# floorplan; this compares them with the bump list kept in tests/cases, so
# that CI holds the committed copy without a floorplan.
CHECK_BUMP_LIST ?= tests/cases/top_bump_list.toml

check-bump-feeds:
	python3 scripts/bump_feeds.py $(CHECK_BUMP_LIST) | diff -q - signoff/top_bumps.toml
	@echo "BUMP FEEDS PASS: signoff/top_bumps.toml is written from $(CHECK_BUMP_LIST)"

# The bad input moves one VSS point, and the comparison must fail on it.
check-bump-feeds-case:
	if $(MAKE) --no-print-directory check-bump-feeds CHECK_BUMP_LIST=tests/cases/top_bump_list_moved.toml; then \
	  echo "BUMP FEEDS CASE FAIL: the moved bump list passed"; exit 1; \
	fi
	@echo "BUMP FEEDS CASE PASS: the moved bump list fails"

# ----------------------------------------------------------------------------
# Power-virus IR report and hand-off views
# ----------------------------------------------------------------------------
# Both read finished builds and start no stage. BUILD_COMMIT names the
# commit that built them, and is held against the inputs that the sign-off
# runs and the tile's stages recorded.
BUILD_COMMIT    ?= $(shell git rev-parse --short HEAD)
BUILD_RECORDS    = $(wildcard build/signoff/tile/report.json build/signoff/tile-transit/report.json \
                   build/signoff/top/report.json build/signoff/top-transit/report.json build/tile/*.sum)
IR_REPORT_OUT   ?= runs/ir_report.rst
IR_REPORT_RUNS  ?= build/signoff

.PHONY: ir-report handoff

# A sum over the limit is reported, not stopped on. A sum that did not run
# leaves no rows in its log, and the report then fails.
ir-report:
	mkdir -p $(CHECK_OUT) $(dir $(IR_REPORT_OUT))
	tclsh scripts/run_commit.tcl $(BUILD_COMMIT) $(BUILD_RECORDS)
	$(MAKE) --no-print-directory check-ir \
	  CHECK_IR_TILE_REPORTS="$(IR_REPORT_RUNS)/tile/report.json $(IR_REPORT_RUNS)/tile-transit/report.json" \
	  CHECK_IR_TOP_REPORTS="$(IR_REPORT_RUNS)/top/report.json $(IR_REPORT_RUNS)/top-transit/report.json" \
	  CHECK_IR_TILE_ODB=build/tile/results/asap7/tile/base/6_final.odb || true
	IR_REPORT_RUNS=$(IR_REPORT_RUNS) IR_REPORT_SUM=$(CHECK_OUT)/ir_sum.log IR_REPORT_COMMIT=$(BUILD_COMMIT) \
	IR_REPORT_OUT=$(IR_REPORT_OUT) IR_REPORT_TILE_ODB=build/tile/results/asap7/tile/base/6_final.odb \
	IR_REPORT_TOP_ODB=build/top/results/asap7/top/base/6_final.odb \
	  $(CHECK_OPENROAD) scripts/ir_report.tcl | tee $(CHECK_OUT)/ir_report.log

# The views of both levels in one folder. The mode constraints are written
# from the routed databases, one session a mode with the slow corner alone,
# so that the port budgets name their reference registers and need no
# helper; the other views are copied as the level's make wrote them. The
# Liberty views and the LEFs are then held to the routed levels, and the
# manifest names each check that passed on a view.
HANDOFF_DIR   ?= build/handoff
HANDOFF_COPY  := $(addprefix $(TILE_VIEWS)/xbar_tile,.gds .lef _ss.lib _tt.lib _ff.lib .v .spef) \
                 $(addprefix $(TOP_HANDOFF)/xbar_top,.gds .lef _ss.lib _tt.lib _ff.lib .v .spef)
HANDOFF_OUT    = $(abspath $(HANDOFF_DIR))

handoff:
	tclsh scripts/run_commit.tcl $(BUILD_COMMIT) $(BUILD_RECORDS)
	rm -rf $(HANDOFF_DIR) $(VIEW_CHECK_OUT)/judged.txt $(CHECK_OUT)/lef/judged.txt
	mkdir -p $(HANDOFF_DIR)
	for view in $(HANDOFF_COPY); do \
	  test -s $$view || { echo "handoff: $$view is missing"; exit 1; }; \
	  cp -p $$view $(HANDOFF_DIR)/; \
	done
	for mode in func shift; do \
	  $(TILE_ORFS) NUM_CORES=$(CHECK_THREADS) run RUN_SCRIPT=$(abspath flow/common/mode_sdc.tcl) \
	    RUN_LOG_NAME_STEM=mode_sdc_$$mode CORNERS= CORNER=WC \
	    MODE_SDC=$(abspath constraints/tile_$$mode.sdc) MODE_SDC_OUT=$(HANDOFF_OUT)/xbar_tile_$$mode.sdc; \
	  $(TOP_ORFS) NUM_CORES=$(CHECK_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl \
	    RUN_LOG_NAME_STEM=mode_sdc_$$mode CORNERS= CORNER=WC ADDITIONAL_LIBS=$(CURDIR)/$(TOP_VIEWS)/xbar_tile_ss.lib \
	    MODE_SDC=$(CURDIR)/constraints/top_$$mode.sdc MODE_SDC_OUT=$(HANDOFF_OUT)/xbar_top_$$mode.sdc; \
	done
	rc=0; \
	$(MAKE) --no-print-directory check-views VIEW_CHECK_VIEWS=$(HANDOFF_DIR) || rc=1; \
	$(MAKE) --no-print-directory check-lef CHECK_LEF_TILE_LEF=$(HANDOFF_DIR)/xbar_tile.lef \
	  CHECK_LEF_TOP_LEF=$(HANDOFF_DIR)/xbar_top.lef || rc=1; \
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $(BUILD_COMMIT) build/signoff $(HANDOFF_DIR)/MANIFEST.txt \
	  $$(ls $(VIEW_CHECK_OUT)/judged.txt $(CHECK_OUT)/lef/judged.txt 2>/dev/null) || rc=1; \
	exit $$rc

# ----------------------------------------------------------------------------
# Express spans on the M6 band
# ----------------------------------------------------------------------------
# Reads the table of express nets that the top's global route writes.
CHECK_EXPRESS_TABLE ?= build/top/reports/asap7/top/base/5_1_express.txt

check-express:
	python3 scripts/check_express.py $(CHECK_EXPRESS_TABLE)

# ----------------------------------------------------------------------------
# Clock arrivals and slack parts of the top's path classes
# ----------------------------------------------------------------------------
# By default the database and parasitics of the top's sign-off run. An
# empty CAUSE_SPEF times the database on global-route estimates, as the
# flow's global route does. The libraries are those of the top's sign-off
# run at the same corner.
CAUSE_ODB     ?= build/signoff/top/layout/final.odb
CAUSE_SPEF    ?= build/signoff/top/parasitics/$(CAUSE_CORNER).spef
CAUSE_CORNER  ?= FF
CAUSE_OUT     ?= $(CHECK_OUT)/hold_causes
CAUSE_SIGNOFF ?= build/signoff/top/timing/func
CAUSE_LOG      = $(CAUSE_OUT)/$(basename $(notdir $(CAUSE_ODB)))_$(CAUSE_CORNER).log

.PHONY: hold-causes

hold-causes:
	mkdir -p $(CAUSE_OUT)
	CAUSE_ODB=$(CAUSE_ODB) CAUSE_SPEF=$(CAUSE_SPEF) CAUSE_CORNER=$(CAUSE_CORNER) CAUSE_OUT=$(CAUSE_OUT) \
	CAUSE_SIGNOFF=$(CAUSE_SIGNOFF) \
	  $(CHECK_OPENROAD) scripts/hold_causes.tcl > $(CAUSE_LOG) 2>&1 || true
	grep '^HOLD CAUSES' $(CAUSE_LOG) || tail -5 $(CAUSE_LOG)
	grep -q '^HOLD CAUSES PASS' $(CAUSE_LOG)

# ----------------------------------------------------------------------------
# Tile view tables over slew
# ----------------------------------------------------------------------------
# flow/common/view_tables.tcl on a two-buffer block: the merged view must read
# back the setup of the model at the same slews, and a grid holding another
# block's model must stop the merge.
.PHONY: check-view-tables
check-view-tables:
	mkdir -p $(CHECK_OUT)/view-tables
	CASE_ROOT=$(CURDIR) CASE_OUT=$(CURDIR)/$(CHECK_OUT)/view-tables \
	  sta -no_splash -exit tests/cases/view_tables/merge.tcl | tee $(CHECK_OUT)/view-tables/merge.log
	grep -q '^VIEW TABLES PASS' $(CHECK_OUT)/view-tables/merge.log

# ----------------------------------------------------------------------------
# Hand-off views against the routed levels at the ports
# ----------------------------------------------------------------------------
# Each level's Liberty view at SS and FF times the level's ports in a
# wrapper, and the routed level times them on its sign-off database, at
# both range ends of input slew and output load. The sessions run one after
# another, since the top's database needs several GB. VIEW_CHECK_BUILD
# points the check at another build folder. A pass leaves the checksums of
# the views that it held in judged.txt for the hand-off manifest.
VIEW_CHECK_BUILD   ?= build
VIEW_CHECK_VIEWS   ?= $(VIEW_CHECK_BUILD)/handoff
VIEW_CHECK_SIGNOFF ?= $(VIEW_CHECK_BUILD)/signoff
VIEW_CHECK_OUT     ?= $(CHECK_OUT)/views
VIEW_CHECK_LEVELS  ?= tile top
VIEW_CHECK_CORNERS ?= SS FF
VIEW_CHECK_MODES   ?= func shift
VIEW_CHECK_ENDS    := low high

.PHONY: check-views check-views-case

check-views:
	mkdir -p $(VIEW_CHECK_OUT)
	rm -f $(VIEW_CHECK_OUT)/block_*.tsv $(VIEW_CHECK_OUT)/view_*.tsv
	for level in $(VIEW_CHECK_LEVELS); do \
	  for corner in $(VIEW_CHECK_CORNERS); do \
	    for mode in $(VIEW_CHECK_MODES); do \
	      stem=$${level}_$${mode}_$$corner; \
	      export VIEW_CHECK_LEVEL=$$level VIEW_CHECK_MODE=$$mode VIEW_CHECK_CORNER=$$corner \
	        VIEW_CHECK_RUN=$(VIEW_CHECK_SIGNOFF)/$$level VIEW_CHECK_SDC=constraints/$${level}_$$mode.sdc \
	        VIEW_CHECK_VIEWS=$(VIEW_CHECK_VIEWS) VIEW_CHECK_OUT=$(VIEW_CHECK_OUT); \
	      VIEW_CHECK_SIDE=block $(CHECK_OPENROAD) scripts/view_check.tcl > $(VIEW_CHECK_OUT)/block_$$stem.log 2>&1; \
	      grep -E '^(VIEW CHECK SESSION|  reference)' $(VIEW_CHECK_OUT)/block_$$stem.log \
	        || tail -3 $(VIEW_CHECK_OUT)/block_$$stem.log; \
	      for end in $(VIEW_CHECK_ENDS); do \
	        VIEW_CHECK_SIDE=view VIEW_CHECK_END=$$end sta -no_splash -exit -threads $(CHECK_THREADS) \
	          scripts/view_check.tcl > $(VIEW_CHECK_OUT)/view_$${stem}_$$end.log 2>&1; \
	        grep '^VIEW CHECK SESSION' $(VIEW_CHECK_OUT)/view_$${stem}_$$end.log \
	          || tail -3 $(VIEW_CHECK_OUT)/view_$${stem}_$$end.log; \
	      done; \
	    done; \
	  done; \
	done
	python3 scripts/view_check.py $(VIEW_CHECK_OUT) --levels "$(VIEW_CHECK_LEVELS)" --modes "$(VIEW_CHECK_MODES)" \
	  --corners "$(VIEW_CHECK_CORNERS)" | tee $(VIEW_CHECK_OUT)/summary.log
	rm -f $(VIEW_CHECK_OUT)/judged.txt
	grep -q '^VIEW CHECK PASS' $(VIEW_CHECK_OUT)/summary.log
	for level in $(VIEW_CHECK_LEVELS); do \
	  for corner in $(VIEW_CHECK_CORNERS); do \
	    sha256sum $(VIEW_CHECK_VIEWS)/xbar_$${level}_$$(echo $$corner | tr A-Z a-z).lib; \
	  done; \
	done | awk '{print $$1, "check-views"}' > $(VIEW_CHECK_OUT)/judged.txt

# The tile's SS view with 30 ps more setup on the eject inputs: against a
# run on the views as they are, the check must fail on that class alone.
VIEW_CASE_OUT := $(CHECK_OUT)/views-case
VIEW_CASE_SCOPE := VIEW_CHECK_LEVELS=tile VIEW_CHECK_CORNERS=SS VIEW_CHECK_MODES=func

check-views-case:
	rm -rf $(VIEW_CASE_OUT)
	mkdir -p $(VIEW_CASE_OUT)/views
	tclsh tests/cases/view_late_setup.tcl $(VIEW_CHECK_VIEWS)/xbar_tile_ss.lib $(VIEW_CASE_OUT)/views/xbar_tile_ss.lib
	$(MAKE) --no-print-directory check-views $(VIEW_CASE_SCOPE) VIEW_CHECK_OUT=$(VIEW_CASE_OUT)/good || true
	$(MAKE) --no-print-directory check-views $(VIEW_CASE_SCOPE) VIEW_CHECK_OUT=$(VIEW_CASE_OUT)/bad \
	  VIEW_CHECK_VIEWS=$(VIEW_CASE_OUT)/views || true
	python3 scripts/view_check.py $(VIEW_CASE_OUT)/bad --levels tile --modes func --corners SS \
	  --baseline $(VIEW_CASE_OUT)/good --expect tile/func/eject/in | tee $(VIEW_CASE_OUT)/case.log
	grep -q '^VIEW CHECK CASE PASS' $(VIEW_CASE_OUT)/case.log

# ----------------------------------------------------------------------------
# Tile-boundary classes, flat against the tile views
# ----------------------------------------------------------------------------
# One flat session (sta) and then one view session (openroad) for each mode
# and corner, one after the other. The view session times the top's sign-off
# database on the tile views. CHECK_BOUNDARY_EDIT names a script sourced in
# the view sessions only, after the constraints.
CHECK_BOUNDARY_TILE    ?= build/signoff/tile
CHECK_BOUNDARY_TOP     ?= build/signoff/top
CHECK_BOUNDARY_MODES   ?= func shift
CHECK_BOUNDARY_CORNERS ?= SS FF
CHECK_BOUNDARY_EDIT    ?=
CHECK_BOUNDARY_OUT     ?= $(CHECK_OUT)/boundary
CHECK_BOUNDARY_PATHS    = BOUNDARY_TILE=$(CHECK_BOUNDARY_TILE) BOUNDARY_TOP=$(CHECK_BOUNDARY_TOP) \
                          BOUNDARY_OUT=$(CHECK_BOUNDARY_OUT)

.PHONY: check-boundary check-boundary-case

check-boundary:
	mkdir -p $(CHECK_BOUNDARY_OUT)
	rm -f $(CHECK_BOUNDARY_OUT)/*.tsv $(CHECK_BOUNDARY_OUT)/check.log
	for mode in $(CHECK_BOUNDARY_MODES); do \
	  for corner in $(CHECK_BOUNDARY_CORNERS); do \
	    log=$(CHECK_BOUNDARY_OUT)/flat_$${mode}_$$corner.log; \
	    BOUNDARY_SIDE=flat BOUNDARY_MODE=$$mode BOUNDARY_CORNER=$$corner $(CHECK_BOUNDARY_PATHS) \
	      sta -no_splash -exit -threads $(CHECK_THREADS) scripts/boundary_timing.tcl > $$log 2>&1 || true; \
	    grep -E '^(BOUNDARY SESSION|Error)' $$log || echo "flat $$mode $$corner: no end line in $$log"; \
	    log=$(CHECK_BOUNDARY_OUT)/view_$${mode}_$$corner.log; \
	    BOUNDARY_SIDE=view BOUNDARY_MODE=$$mode BOUNDARY_CORNER=$$corner $(CHECK_BOUNDARY_PATHS) \
	    BOUNDARY_EDIT=$(CHECK_BOUNDARY_EDIT) \
	      $(CHECK_OPENROAD) scripts/boundary_timing.tcl > $$log 2>&1 || true; \
	    grep -E '^(BOUNDARY SESSION|Error)' $$log || echo "view $$mode $$corner: no end line in $$log"; \
	  done; \
	done
	tclsh scripts/boundary_table.tcl $(CHECK_BOUNDARY_OUT) "$(CHECK_BOUNDARY_MODES)" "$(CHECK_BOUNDARY_CORNERS)" \
	  > $(CHECK_BOUNDARY_OUT)/check.log || true
	cat $(CHECK_BOUNDARY_OUT)/check.log
	grep -q '^BOUNDARY CHECK PASS' $(CHECK_BOUNDARY_OUT)/check.log

# The bad input slows tile 7's early delays on the views only, so the
# tile's hold into the top's registers at FF must read more than 10 ps
# under flat.
check-boundary-case:
	$(MAKE) --no-print-directory check-boundary CHECK_BOUNDARY_MODES=func CHECK_BOUNDARY_CORNERS=FF \
	  CHECK_BOUNDARY_EDIT=tests/cases/boundary_view_derate.tcl CHECK_BOUNDARY_OUT=$(CHECK_OUT)/boundary-case || true
	grep -q '^BOUNDARY CHECK FAIL' $(CHECK_OUT)/boundary-case/check.log
	grep -q '^boundary miss: func FF hold tile output -> top register: view - flat -[0-9.]* ps below -10.00 ps' \
	  $(CHECK_OUT)/boundary-case/check.log
