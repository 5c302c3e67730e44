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
        check-floorplan-top check-express

check-own: check-reset-x check-scan check-slvt check-levels check-ir check-flat check-floorplan-top \
           check-express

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
# helper; the other views are copied as the level's make wrote them.
HANDOFF_DIR   ?= build/handoff
HANDOFF_COPY  := $(addprefix $(TILE_VIEWS)/xbar_tile,.gds .lef _ss.lib _tt.lib _ff.lib .v .spef) \
                 $(addprefix $(TOP_HANDOFF)/xbar_top,.gds .lef _ss.lib _tt.lib _ff.lib .v .spef)
HANDOFF_OUT    = $(abspath $(HANDOFF_DIR))

handoff:
	tclsh scripts/run_commit.tcl $(BUILD_COMMIT) $(BUILD_RECORDS)
	rm -rf $(HANDOFF_DIR)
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
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $(BUILD_COMMIT) build/signoff $(HANDOFF_DIR)/MANIFEST.txt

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
# flow/tile/view_tables.tcl on a two-buffer block: the merged view must read
# back the setup of the model at the same slews, and a grid holding another
# block's model must stop the merge.
.PHONY: check-view-tables
check-view-tables:
	mkdir -p $(CHECK_OUT)/view-tables
	CASE_ROOT=$(CURDIR) CASE_OUT=$(CURDIR)/$(CHECK_OUT)/view-tables \
	  sta -no_splash -exit tests/cases/view_tables/merge.tcl | tee $(CHECK_OUT)/view-tables/merge.log
	grep -q '^VIEW TABLES PASS' $(CHECK_OUT)/view-tables/merge.log
