# ============================================================================
# Makefile
# Top-level targets of the csi_engine block
# ============================================================================

SHELL  := /bin/bash
CONFIG := signoff/csi_engine.toml
SO_OUT := build/signoff

include flow/Makefile

.PHONY: test model units bench function early signoff-early clean-signoff

# ----------------------------------------------------------------------------
# Test command of the repository (CI runs this)
# ----------------------------------------------------------------------------

TEST_STEPS := model units function place flow-check early

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    echo "== make $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== make $$step FAILED"; fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Model and unit benches
# ----------------------------------------------------------------------------

model:
	python3 -m unittest discover -s tests/model

units:
	tests/unit/control/run.sh
	SIMULATOR='$(SIMULATOR_LANES)' tests/unit/engine/run_tests.sh
	tests/unit/engine/run_tests.sh
	tests/unit/quant/run.sh

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SO_OUT)/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SO_OUT)/function

early: $(BUILD)/place.def
	signoff run $(CONFIG) --early $(BUILD)/place.def --out $(SO_OUT)/early
