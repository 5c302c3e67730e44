# ============================================================================
# bench.mk
# Testbench build, runs and generated vectors
# ============================================================================

TB_BUILD   ?= build/tb
TB_THREADS ?= 2
TB_PERIOD  ?= 0.833
TB_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/top.json'))['files']))")
FLOW_HOME  ?= /opt/orfs/flow
TB_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_SOURCES := tb/xbar_tb.sv
TB_VECTORS := tb/vectors/hash_masks.hex tb/vectors/hash_cases.hex tb/vectors/arbiter.hex tb/vectors/order.hex
TB_RUNS    := workload latency random ordering slow_completion mask_load core_reset axi_reset \
              registers stray skew vectors
TB_BINARY  := $(TB_BUILD)/obj_dir/Vxbar_tb

.PHONY: bench vectors bench-build

# ----------------------------------------------------------------------------
# Vectors from the reference model
# ----------------------------------------------------------------------------
vectors:
	python3 model/xbar_model.py test
	python3 model/gen_vectors.py

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
bench-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(TB_CELLS) $(TB_SOURCES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --top-module xbar_tb -Mdir $(TB_BUILD)/obj_dir \
	  $(TB_CELLS) $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 || \
	  { tail -40 $(TB_BUILD)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs: each must end with BENCH PASS
# ----------------------------------------------------------------------------
bench: $(TB_BINARY) $(TB_VECTORS)
	@status=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) +test=$$run +period_ns=$(TB_PERIOD) > $(TB_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_BUILD)/$$run.log | tail -n 1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(TB_BUILD)/$$run.log); \
	  printf '%-16s %-12s %8s cycles %6.2f s\n' $$run "$$last" "$$cycles" $$(echo "$$end - $$start" | bc); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(TB_BUILD)/$$run.log; then \
	    grep -m 3 'BENCH FAIL\|%Error' $(TB_BUILD)/$$run.log; status=1; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(TB_BUILD)/*.log | grep -v 'FIGURE cycles'; \
	exit $$status
