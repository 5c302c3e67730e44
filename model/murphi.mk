# ============================================================================
# murphi.mk
# Ordering protocol models, checked with rumur
# ============================================================================

MODEL_DIR     := build/model
MODEL_RUMUR   := rumur
MODEL_CC      := cc -O2 -mcx16
MODEL_TIMEOUT := timeout 300
MODEL_SOURCES := model/ordering_messages.m model/ordering_pipeline.m

# ----------------------------------------------------------------------------
# Runs and their variants
# ----------------------------------------------------------------------------
MODEL_RUNS   := ordering_messages ordering_pipeline ordering_pipeline_depth3
MODEL_LONG   := ordering_messages_depth3
MODEL_FAULTS := ordering_messages_no_hold \
                ordering_messages_free_on_delivery \
                ordering_pipeline_no_forward \
                ordering_pipeline_stale_match

MODEL_SOURCE_ordering_messages                  := model/ordering_messages.m
MODEL_SOURCE_ordering_pipeline                  := model/ordering_pipeline.m
MODEL_SOURCE_ordering_pipeline_depth3           := model/ordering_pipeline.m
MODEL_SOURCE_ordering_messages_depth3           := model/ordering_messages.m
MODEL_SOURCE_ordering_messages_no_hold          := model/ordering_messages.m
MODEL_SOURCE_ordering_messages_free_on_delivery := model/ordering_messages.m
MODEL_SOURCE_ordering_pipeline_no_forward       := model/ordering_pipeline.m
MODEL_SOURCE_ordering_pipeline_stale_match      := model/ordering_pipeline.m

MODEL_EDIT_ordering_pipeline_depth3           := s/^\(  ORDER_DEPTH *: \)2;/\13;/
MODEL_EDIT_ordering_messages_depth3           := s/^\(  ORDER_DEPTH *: \)2;/\13;/;s/^\(  LINES *: \).*;/\13;/
MODEL_EDIT_ordering_messages_no_hold          := s/^\(  BUG_NO_HOLD *: \)false;/\1true;/
MODEL_EDIT_ordering_messages_free_on_delivery := s/^\(  BUG_FREE_ON_DELIVERY *: \)false;/\1true;/
MODEL_EDIT_ordering_pipeline_no_forward       := s/^\(  BUG_NO_FORWARD *: \)false;/\1true;/
MODEL_EDIT_ordering_pipeline_stale_match      := s/^\(  BUG_STALE_MATCH *: \)false;/\1true;/

MODEL_EXPECT_ordering_messages_no_hold          := one valid entry per line and source|second request of one source
MODEL_EXPECT_ordering_messages_free_on_delivery := completion for an entry that is not valid|completion frees another|second request of one source
MODEL_EXPECT_ordering_pipeline_no_forward       := flit leaves I2 while its line is outstanding
MODEL_EXPECT_ordering_pipeline_stale_match      := deadlock|liveness property

.PHONY: model model-faults
.SECONDARY: $(foreach run,$(MODEL_RUNS) $(MODEL_LONG) $(MODEL_FAULTS),$(MODEL_DIR)/$(run).m $(MODEL_DIR)/$(run).c $(MODEL_DIR)/$(run).run)

# ----------------------------------------------------------------------------
# Model copy, verifier source, verifier
# ----------------------------------------------------------------------------
# Every run checks a copy with its constants edited, and an edit that
# matches nothing stops the build so that a renamed constant is noticed.
$(MODEL_DIR)/%.m: $(MODEL_SOURCES)
	@mkdir -p $(MODEL_DIR)
	@test -n '$(MODEL_SOURCE_$*)' || { echo "$*: no such model run"; exit 1; }
	sed -e '$(MODEL_EDIT_$*)' $(MODEL_SOURCE_$*) > $@
	@if [ -n '$(MODEL_EDIT_$*)' ] && cmp -s $@ $(MODEL_SOURCE_$*); then \
	  echo "$*: edit '$(MODEL_EDIT_$*)' matched nothing"; rm -f $@; exit 1; \
	fi

# The faulty variants run on one thread, so that each gives the same
# shortest counterexample every time.
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(MODEL_RUMUR) --threads $(if $(filter $*,$(MODEL_FAULTS)),1,2) --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.run
	@rm -f $@
	@$(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || { \
	  tail -n 80 $(MODEL_DIR)/$*.log; echo "$*: model check failed or ran past 300 s"; exit 1; }
	@grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "$*: no result in log"; exit 1; }
	@touch $@

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.run
	@rm -f $@
	@$(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -E '$(MODEL_EXPECT_$*)' $(MODEL_DIR)/$*.log; then \
	  echo "$*: expected the failure '$(MODEL_EXPECT_$*)', exit status $$status"; exit 1; \
	fi
	@touch $@

model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.pass)
	@for run in $(MODEL_RUNS); do \
	  printf '%-40s %s\n' $$run "$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$$run.log)"; \
	done

model-faults: $(MODEL_FAULTS:%=$(MODEL_DIR)/%.fail)
	@for run in $(MODEL_FAULTS); do \
	  printf '%-40s fails: %s\n' $$run "$$(grep -m 1 -o -E 'Assertion failed: .*|invariant .* failed|deadlock|liveness property .* violated' $(MODEL_DIR)/$$run.log | sed 's/^Assertion failed: [^ ]* //')"; \
	done
