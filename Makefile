# ============================================================================
# Makefile
# Models, bench, flow stages and checks of the crossbar
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: help
help:
	@echo "make model          protocol models (rumur, outside CI)"
	@echo "make vectors        reference-model vectors for the bench"
	@echo "make bench          every bench run on the RTL"
	@echo "make tile-place     tile through global placement"
	@echo "make top-place      top through global placement"
	@echo "make ci             the checks that CI runs"
	@echo "make signoff        both levels to GDS, their sign-off runs and the own checks"

include model/murphi.mk
include tb/bench.mk
include flow/tile.mk
include flow/top.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_OUT := build/ci

# The five parts are independent, so CI runs them side by side.
.PHONY: ci ci-top-function ci-tile-function ci-tile ci-top
ci: ci-top-function ci-tile-function ci-tile ci-top check-view-tables

ci-top-function:
	signoff run signoff/top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function

ci-tile-function:
	signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile-function

ci-tile: tile-place tile-check tile-early

ci-top: top-early

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# Each level is built to GDS and judged whole in the throughput window, then
# whole again in the transit window, and the project's checks read what the
# runs wrote. Each stage reruns only when its inputs' content changed. A level
# that fails its run does not stop the rest: the windows and the checks
# still run, and the target fails at the end. SIGNOFF_FLAGS reaches the
# sign-off runs of both levels and of the top's transit window (the tile's
# transit run would record under the tile's own name, see tile.mk):
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, after
# a change that moves them.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-windows

signoff-windows: tile-signoff-transit top-signoff-transit

signoff:
	rc=0; \
	$(MAKE) --no-print-directory -k tile-signoff top-signoff || rc=1; \
	$(MAKE) --no-print-directory -k signoff-windows || rc=1; \
	$(MAKE) --no-print-directory -k check-own \
	  CHECK_IR_TILE_REPORTS="build/signoff/tile/report.json build/signoff/tile-transit/report.json" \
	  CHECK_IR_TOP_REPORTS="build/signoff/top/report.json build/signoff/top-transit/report.json" || rc=1; \
	if [ $$rc -ne 0 ]; then echo "make signoff: at least one level or check failed (see above)"; fi; \
	exit $$rc
