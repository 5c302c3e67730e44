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
# Strap checker
# ----------------------------------------------------------------------------
# The checker binds into xbar_top, so every run of make bench carries it.
# tb/ is written apart from the design and is left as it is, so the checker
# joins the bench's sources here. The sign-off's bench refuses a bind as a
# reach inside the design, so its runs do not carry the checker.
STRAP_CHECK       := verif/xbar_strap_check.sv
STRAP_CASE        := tests/cases/strap_change.sv
STRAP_CASE_OUT    := $(CHECK_OUT)/strap-case
STRAP_CASE_BINARY := $(STRAP_CASE_OUT)/obj_dir/Vstrap_change

TB_SOURCES += $(STRAP_CHECK)
$(TB_BINARY): $(STRAP_CHECK)

# The checker must stop the runs that change quadrant_id with rst_n high and
# at the fourth edge of rst_n low, and stay silent on the change at the
# fifth.
.PHONY: check-strap-case
check-strap-case: $(STRAP_CASE_BINARY)
	status=0; \
	for change in high entry low; do \
	  log=$(STRAP_CASE_OUT)/$$change.log; \
	  rc=0; \
	  $(STRAP_CASE_BINARY) +change=$$change > $$log 2>&1 || rc=$$?; \
	  fired=$$(grep -c 'STRAP CHANGE' $$log || true); \
	  ended=$$(grep -c '^STRAP CASE END' $$log || true); \
	  if [ $$change = low ]; then \
	    want="exit 0, no message, case end"; \
	    [ $$rc -eq 0 ] && [ $$fired -eq 0 ] && [ $$ended -eq 1 ] && result=pass || result=fail; \
	  else \
	    want="checker message, run stopped"; \
	    [ $$rc -ne 0 ] && [ $$fired -ge 1 ] && [ $$ended -eq 0 ] && result=pass || result=fail; \
	  fi; \
	  printf '%-6s %-4s exit %-3s messages %s (wanted: %s)\n' $$change $$result $$rc $$fired "$$want"; \
	  grep -m 1 'STRAP CHANGE' $$log || true; \
	  [ $$result = pass ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "STRAP CASE PASS"; else echo "STRAP CASE FAIL"; fi; \
	exit $$status

$(STRAP_CASE_BINARY): $(TB_RTL) $(TB_CELLS) $(STRAP_CHECK) $(STRAP_CASE)
	mkdir -p $(STRAP_CASE_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --top-module strap_change -Mdir $(STRAP_CASE_OUT)/obj_dir \
	  $(TB_CELLS) $(TB_RTL) $(STRAP_CASE) $(STRAP_CHECK) > $(STRAP_CASE_OUT)/build.log 2>&1 || \
	  { tail -40 $(STRAP_CASE_OUT)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Age limit bench
# ----------------------------------------------------------------------------
# A second bench of xbar_top that arbitrates at the highest age limit, where
# tb/ has no run. It joins make bench here, with the tile bench's run at that
# limit, and the sign-off runs both as extra benches.
AGE_BENCH        := verif/xbar_age_tb.sv
AGE_BENCH_OUT    := $(TB_BUILD)/age
AGE_BENCH_BINARY := $(AGE_BENCH_OUT)/obj_dir/Vxbar_age_tb
AGE_CASE         := tests/cases/arbiter_old_after_grant.patch
AGE_CASE_OUT     := $(CHECK_OUT)/age-case
AGE_RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/top.json'))['files']))")

TILE_RUNS += arbiter,age=15

.PHONY: age-bench check-age-bench-case
bench: age-bench

age-bench: $(AGE_BENCH_BINARY)
	$(AGE_BENCH_BINARY) +period_ns=$(TB_PERIOD) > $(AGE_BENCH_OUT)/run.log 2>&1 || true
	@last=$$(grep -v '^- ' $(AGE_BENCH_OUT)/run.log | tail -n 1); \
	cycles=$$(sed -n 's/^FIGURE cycles //p' $(AGE_BENCH_OUT)/run.log); \
	printf 'age limit 15     %-12s %8s cycles\n' "$$last" "$$cycles"; \
	if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(AGE_BENCH_OUT)/run.log; then \
	  grep -m 3 'BENCH FAIL\|%Error' $(AGE_BENCH_OUT)/run.log; exit 1; \
	fi

$(AGE_BENCH_BINARY): $(TB_RTL) $(TB_CELLS) $(AGE_BENCH)
	mkdir -p $(AGE_BENCH_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --top-module xbar_age_tb -Mdir $(AGE_BENCH_OUT)/obj_dir \
	  $(TB_CELLS) $(TB_RTL) $(AGE_BENCH) > $(AGE_BENCH_OUT)/build.log 2>&1 || \
	  { tail -40 $(AGE_BENCH_OUT)/build.log; exit 1; }

# The bench must stop on an arbiter whose just-granted input counts as old
# at the age limit of 15.
check-age-bench-case:
	rm -rf $(AGE_CASE_OUT)
	mkdir -p $(AGE_CASE_OUT)
	cp -r rtl $(AGE_CASE_OUT)/rtl
	patch -s -d $(AGE_CASE_OUT) -p1 < $(AGE_CASE)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --top-module xbar_age_tb -Mdir $(AGE_CASE_OUT)/obj_dir \
	  $(TB_CELLS) $(addprefix $(AGE_CASE_OUT)/,$(AGE_RTL_FILES)) $(AGE_BENCH) > $(AGE_CASE_OUT)/build.log 2>&1 || \
	  { tail -40 $(AGE_CASE_OUT)/build.log; exit 1; }
	$(AGE_CASE_OUT)/obj_dir/Vxbar_age_tb +period_ns=$(TB_PERIOD) > $(AGE_CASE_OUT)/run.log 2>&1 || true
	grep -m 1 'BENCH FAIL' $(AGE_CASE_OUT)/run.log || true
	@if grep -q 'BENCH FAIL .*granted twice in a row' $(AGE_CASE_OUT)/run.log && \
	   ! grep -q '^BENCH PASS' $(AGE_CASE_OUT)/run.log; then \
	  echo "AGE CASE PASS"; \
	else \
	  echo "AGE CASE FAIL: the bench did not stop on $(AGE_CASE)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_OUT := build/ci

# The parts are independent, so CI runs them side by side.
.PHONY: ci ci-top-function ci-tile-function ci-tile ci-top
ci: ci-top-function ci-tile-function ci-tile ci-top check-view-tables check-bump-feeds check-bump-feeds-case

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
