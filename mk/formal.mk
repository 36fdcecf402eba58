# ============================================================================
# formal.mk  Proof of the lane credit register's reset, and its fault
# ============================================================================

FORMAL_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD         ?= $(FORMAL_ROOT)/build
FORMAL_DIR     = $(BUILD)/formal
SBY           ?= sby

.PHONY: credit-proof credit-proof-fault

# The proof must pass, and end on a completed induction
credit-proof:
	@mkdir -p $(FORMAL_DIR)
	@cd $(FORMAL_ROOT)/formal && \
	$(SBY) -f -d $(FORMAL_DIR)/credit_reset_proof credit_reset.sby proof > $(FORMAL_DIR)/credit_reset_proof.log 2>&1; \
	status=$$?; \
	grep -E 'summary: (Elapsed clock|successful)|DONE' $(FORMAL_DIR)/credit_reset_proof.log | sed 's/^.*\] //'; \
	if [ $$status -ne 0 ] || ! grep -q 'successful proof by k-induction' $(FORMAL_DIR)/credit_reset_proof.log; then \
	    echo "credit-proof: FAILED, log in $(FORMAL_DIR)/credit_reset_proof.log"; exit 1; \
	fi; \
	echo "credit-proof: passed"

# With test_mode free the raw reset bypasses the synchronizer, so the same
# assertion must fail with a trace
credit-proof-fault:
	@mkdir -p $(FORMAL_DIR)
	@cd $(FORMAL_ROOT)/formal && \
	$(SBY) -f -d $(FORMAL_DIR)/credit_reset_test_mode_free credit_reset.sby test_mode_free \
	    > $(FORMAL_DIR)/credit_reset_test_mode_free.log 2>&1; \
	status=$$?; \
	grep -E 'summary: (Elapsed clock|counterexample|  failed assertion)|DONE' $(FORMAL_DIR)/credit_reset_test_mode_free.log | sed 's/^.*\] //'; \
	if [ $$status -ne 0 ] || ! grep -q 'returned FAIL for basecase' $(FORMAL_DIR)/credit_reset_test_mode_free.log; then \
	    echo "credit-proof-fault: not caught, log in $(FORMAL_DIR)/credit_reset_test_mode_free.log"; exit 1; \
	fi; \
	echo "credit-proof-fault: caught"
