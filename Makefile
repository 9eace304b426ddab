# ============================================================================
# Makefile
# Top-level targets of the csi_engine block
# ============================================================================

SHELL  := /bin/bash
CONFIG := signoff/csi_engine.toml
SO_OUT := build/signoff

include flow/Makefile
include eco/eco.mk
include eco/release.mk
include eco/release_1_2_checks.mk
include eco/release_1_2.mk
include eco/release_2_0.mk
include eco/release_3_0.mk
include eco/release_4_0.mk
include eco/release_5_0.mk
include flow/power.mk
include flow/ports.mk

.PHONY: test model units xcheck random_start bench function early signoff-early clean-signoff signoff

# ----------------------------------------------------------------------------
# Test command of the repository (CI runs this)
# ----------------------------------------------------------------------------

# The flow runs at full size through detailed routing, and its routed
# netlist is proved against the RTL. Releases 2.0 to 5.0, layouts of their
# own, run their steps in lanes beside those of releases 1.0 to 1.2, each
# lane on the thread count of the release run, and each lane keeps its log.
TEST_STEPS := model units xcheck function route flow-check route-check scan-check equivalence early \
              eco-units eco-bench metal-units metal-bench
GATED_TEST_STEPS := gated-units gated-bench-identity gated-bench-identity-fault gated-function \
                    gated-route gated-flow-check gated-bank-lead gated-route-check gated-equivalence gated-early
FAST_TEST_STEPS := fast-bench-identity fast-bench fast-route fast-route-check fast-equivalence fast-early
COMPACT_TEST_STEPS := compact-bench compact-pins-check compact-pins-fault compact-sources-check compact-sources-fault \
                      compact-route compact-placed-check compact-route-check compact-equivalence compact-early
MENDED_TEST_STEPS := mended-bench-identity mended-units mended-bench mended-sources-check mended-route \
                     mended-placed-check mended-route-check mended-equivalence mended-early
TEST_LOGS := $(BUILD)/test
TEST_LANES := releases_1 release_2_0 release_3_0 release_4_0 release_5_0

.PHONY: test-lane shared-inputs signoff-builds check-list

test: shared-inputs
	@mkdir -p $(TEST_LOGS)
	@$(MAKE) --no-print-directory test-lane STEPS="$(TEST_STEPS)" > $(TEST_LOGS)/releases_1.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory test-lane STEPS="$(GATED_TEST_STEPS)" > $(TEST_LOGS)/release_2_0.log 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory test-lane STEPS="$(FAST_TEST_STEPS)" > $(TEST_LOGS)/release_3_0.log 2>&1 & third=$$!; \
	$(MAKE) --no-print-directory test-lane STEPS="$(COMPACT_TEST_STEPS)" > $(TEST_LOGS)/release_4_0.log 2>&1 & fourth=$$!; \
	$(MAKE) --no-print-directory test-lane STEPS="$(MENDED_TEST_STEPS)" > $(TEST_LOGS)/release_5_0.log 2>&1 & fifth=$$!; \
	failed=0; for lane in $$first $$second $$third $$fourth $$fifth; do wait $$lane || failed=$$((failed + 1)); done; \
	for log in $(TEST_LANES); do echo "== lane $$log"; cat $(TEST_LOGS)/$$log.log; done; \
	[ $$failed -eq 0 ]

# The floorplan of release 1.0, which every later layout takes its die or
# pins from, the compact reference and the patched copies of the sources
# are made once, before lanes that share them start.
shared-inputs:
	$(MAKE) --no-print-directory floorplan fast-source mended-source compact-reference

test-lane:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	    echo "== make $$step ($$(date -u +%H:%M:%S))"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== make $$step FAILED"; fi; \
	done; \
	echo "test: $$passed passed, $$failed failed ($$(date -u +%H:%M:%S))"; \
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

# Four-state run with no unknown control output after each reset, and
# reports after minimum-length resets from random start states
xcheck:
	tb/scripts/xcheck.sh

random_start:
	tb/scripts/random_start.sh

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SO_OUT)/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SO_OUT)/function

early: $(BUILD)/place.def
	signoff run $(CONFIG) --early $(BUILD)/place.def --out $(SO_OUT)/early

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# The project's own checks run on the closed layout and on the recovered
# one, which is the hand-off, and then sign-off judges both. One that fails
# while signoff/pending lists it under its own name stands as an open item.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, and --release applies the
# release bars.
SIGNOFF_CHECKS  := flow-check route-check vt-check vt-check-recovered scan-check equivalence \
                   xcheck random_start
SIGNOFF_CONFIGS := $(CONFIG) signoff/csi_engine_recovered.toml $(ECO_CONFIG) $(METAL_CONFIG) $(GATED_CONFIGS) \
                   $(FAST_CONFIGS) $(COMPACT_CONFIGS) $(MENDED_CONFIGS)
SIGNOFF_ARGS    ?=
HANDOFF_NETLIST := SCAN_NETLIST=$(BUILD)/recovered.v EQUIVALENCE_NETLIST=$(BUILD)/recovered.v

# The closed layout's GDS is signed off as well as the recovered one's,
# which the views bring. The release 1.1 ECO runs on the recovered
# database, and its own checks and configuration follow those of 1.0.
# Releases 3.0, 4.0 and 5.0 build in lanes of their own beside releases
# 1.0 to 2.0, and their own checks follow in their lanes. The README's pictures
# are drawn into the build folder and compared there with the committed
# ones, so that the run leaves the checkout as it found it.
RELEASE_PICTURES := $(BUILD)/pictures
RELEASE_BUILDS   := gds views $(RELEASE_PICTURES)/layout.png eco-gds eco-views $(RELEASE_PICTURES)/eco_spares.png \
                    metal-gds metal-views gated-gds gated-views $(RELEASE_PICTURES)/layout_release_2_0.png
FAST_BUILDS      := fast-gds fast-views $(RELEASE_PICTURES)/layout_release_3_0.png
FAST_RESULTS     := $(BUILD)/release/release_3_0_checks.txt
COMPACT_BUILDS   := compact-gds compact-views $(RELEASE_PICTURES)/layout_release_4_0.png
COMPACT_RESULTS  := $(BUILD)/release/release_4_0_checks.txt
MENDED_BUILDS    := mended-gds mended-views $(RELEASE_PICTURES)/layout_release_5_0.png
MENDED_RESULTS   := $(BUILD)/release/release_5_0_checks.txt
PICTURE_NAMES    := layout eco_spares layout_release_2_0 layout_release_3_0 layout_release_4_0 layout_release_5_0

# Each check of a list runs, and its verdict goes to a results file that
# the sign-off loop reads.
check-list:
	@mkdir -p $(dir $(RESULTS)); : > $(RESULTS); \
	for check in $(CHECKS); do \
	    echo "== make $$check"; \
	    if $(MAKE) --no-print-directory $$check; then echo "$$check passed" >> $(RESULTS); \
	    else echo "$$check failed" >> $(RESULTS); echo "== make $$check FAILED"; fi; \
	done

# $(call lane,builds,checks,results,log): a release's builds, then its checks
lane = { $(MAKE) --no-print-directory PICTURES=$(RELEASE_PICTURES) $(1) && \
         $(MAKE) --no-print-directory check-list CHECKS="$(2)" RESULTS=$(3); } > $(BUILD)/release/$(4).log 2>&1

signoff-builds: shared-inputs
	@mkdir -p $(BUILD)/release
	@rm -f $(FAST_RESULTS) $(COMPACT_RESULTS) $(MENDED_RESULTS)
	@$(MAKE) --no-print-directory PICTURES=$(RELEASE_PICTURES) $(RELEASE_BUILDS) > $(BUILD)/release/builds.log 2>&1 & \
	first=$$!; \
	$(call lane,$(FAST_BUILDS),$(FAST_CHECKS) $(FAST_POWER_CHECKS),$(FAST_RESULTS),release_3_0) & second=$$!; \
	$(call lane,$(COMPACT_BUILDS),$(COMPACT_CHECKS) $(COMPACT_POWER_CHECKS),$(COMPACT_RESULTS),release_4_0) & \
	third=$$!; \
	$(call lane,$(MENDED_BUILDS),$(MENDED_CHECKS) $(MENDED_POWER_CHECKS),$(MENDED_RESULTS),release_5_0) & \
	fourth=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; wait $$third; third_status=$$?; \
	wait $$fourth; fourth_status=$$?; \
	for log in builds release_3_0 release_4_0 release_5_0; do echo "== lane $$log"; cat $(BUILD)/release/$$log.log; done; \
	[ $$first_status -eq 0 ] || echo "== builds of releases 1.0 to 2.0 FAILED"; \
	[ $$second_status -eq 0 ] || echo "== release 3.0 lane FAILED"; \
	[ $$third_status -eq 0 ] || echo "== release 4.0 lane FAILED"; \
	[ $$fourth_status -eq 0 ] || echo "== release 5.0 lane FAILED"; \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ] && [ $$third_status -eq 0 ] && [ $$fourth_status -eq 0 ]

# The skew window between the clock pins of every release's hand-off, from
# its own paths between the clocks in the open timer. The databases are
# taken as built (-o), so that nothing is laid out again.
.PHONY: skew-windows

# $(call skew_window,label,flow command,database)
skew_window = echo "== release $(1)"; \
    $(2) handoff-timing skew-window HANDOFF_DATABASE=$(3) -o $(BUILD)/$(3).odb || failed=1

skew-windows:
	@failed=0; \
	$(call skew_window,1.0,$(MAKE) --no-print-directory,recovered); \
	$(call skew_window,1.1,$(MAKE) --no-print-directory,eco/final); \
	$(call skew_window,1.2,$(MAKE) --no-print-directory,metal/final); \
	$(call skew_window,2.0,$(GATED_FLOW) -o $(GATED_DIR)/recovered.odb,recovered); \
	$(call skew_window,3.0,$(FAST_FLOW) -o $(FAST_DIR)/recovered.odb,recovered); \
	$(call skew_window,4.0,$(COMPACT_FLOW) -o $(COMPACT_DIR)/recovered.odb,recovered); \
	$(call skew_window,5.0,$(MENDED_FLOW) -o $(MENDED_DIR)/recovered.odb,recovered); \
	[ $$failed -eq 0 ]

# Each picture that the run drew against the committed one, pixel by pixel
.PHONY: picture-check picture-check-fault

# $(call picture_compare,drawn,committed)
picture_compare = differ=$$(compare -metric AE $(1) $(2) null: 2>&1); status=$$?; \
    if [ $$status -eq 0 ] && [ "$$differ" = 0 ]; then echo "picture check: $(notdir $(2)), no pixel differs"; \
    else echo "picture check: FAIL $(notdir $(2)), $$differ pixels differ (status $$status)"; false; fi

picture-check:
	@failed=0; for name in $(PICTURE_NAMES); do \
	    ($(call picture_compare,$(RELEASE_PICTURES)/$$name.png,doc/$$name.png)) || failed=1; \
	done; [ $$failed -eq 0 ]

picture-check-fault:
	@if ($(call picture_compare,doc/layout_release_2_0.png,doc/layout.png)); then \
	    echo "picture-check-fault: FAIL, the check passed two different pictures"; exit 1; fi; \
	echo "picture-check-fault: the check fails on two different pictures, as it must"

signoff: signoff-builds
	@failed=0; \
	for check in $(SIGNOFF_CHECKS) $(ECO_CHECKS) $(METAL_CHECKS) $(GATED_CHECKS) $(POWER_CHECKS) \
	             picture-check picture-check-fault; do \
	    echo "== make $$check"; \
	    case $$check in eco-*|metal-*|fingerprint-*|spare-*|gated-*|idle-*|picture-*) netlists= ;; \
	        *) netlists="$(HANDOFF_NETLIST)" ;; esac; \
	    if $(MAKE) --no-print-directory $$check $$netlists; then :; \
	    elif cat signoff/pending tb/pending 2>/dev/null | grep -q "^$$check "; then echo "== $$check open, as the pending list says"; \
	    else failed=$$((failed + 1)); echo "== make $$check FAILED"; fi; \
	done; \
	for entry in $(foreach check,$(FAST_CHECKS) $(FAST_POWER_CHECKS),$(check):$(FAST_RESULTS):3.0) \
	             $(foreach check,$(COMPACT_CHECKS) $(COMPACT_POWER_CHECKS),$(check):$(COMPACT_RESULTS):4.0) \
	             $(foreach check,$(MENDED_CHECKS) $(MENDED_POWER_CHECKS),$(check):$(MENDED_RESULTS):5.0); do \
	    IFS=: read check results release <<< "$$entry"; \
	    if grep -qx "$$check passed" $$results; then echo "== make $$check passed in the release $$release lane"; \
	    elif cat signoff/pending tb/pending 2>/dev/null | grep -q "^$$check "; then echo "== $$check open, as the pending list says"; \
	    else failed=$$((failed + 1)); echo "== make $$check FAILED in the release $$release lane"; fi; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    echo "== signoff run $$config"; \
	    signoff run $$config -D build=$(BUILD) --out $(SO_OUT)/$$name $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed failed"; \
	[ $$failed -eq 0 ]
