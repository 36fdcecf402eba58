# ============================================================================
# model.mk  Protocol models under the rumur model checker
# ============================================================================

MODEL_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_DIR     := $(MODEL_ROOT)/build/model
MODEL_THREADS := 4
MODELS        := tag_protocol table_pipeline
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuttering \
                 --counterexample-trace diff --colour off

.PHONY: model model-fault

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODELS:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: $(MODEL_ROOT)/protocol/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODELS:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only on the verifier's own closing line, so a crash or a
# truncated log fails too.
model: $(MODELS:%=$(MODEL_DIR)/%)
	@for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  $(MODEL_DIR)/$$name > $$log 2>&1; \
	  status=$$?; \
	  echo "$$name: $$(grep -h 'rules fired in' $$log) wall $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -h -A2 'error trace for' $$log; \
	    echo "$$name: FAILED, trace in $$log"; \
	    exit 1; \
	  fi; \
	done

# The table model with a request allowed to join the retiring slot must fail.
model-fault:
	rm -rf $(MODEL_DIR)/fault
	mkdir -p $(MODEL_DIR)/fault
	patch --quiet --output=$(MODEL_DIR)/fault/table_pipeline.m \
	  $(MODEL_ROOT)/protocol/table_pipeline.m $(MODEL_ROOT)/tests/faults/table_join_retiring.patch
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/fault/table_pipeline.c $(MODEL_DIR)/fault/table_pipeline.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/fault/table_pipeline $(MODEL_DIR)/fault/table_pipeline.c -lpthread
	@log=$(MODEL_DIR)/fault/table_pipeline.log; \
	if $(MODEL_DIR)/fault/table_pipeline > $$log 2>&1; then \
	  echo "table_join_retiring: fault not caught"; \
	  exit 1; \
	fi; \
	if ! grep -q 'error(s) found' $$log; then \
	  echo "table_join_retiring: verifier stopped without a report, see $$log"; \
	  exit 1; \
	fi; \
	echo "table_join_retiring: caught, $$(grep -h -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*//')"
