# ============================================================================
# release_2_0.mk
# Release 2.0, the gated RTL laid out anew
# ============================================================================

GATED_DIR    := $(BUILD)/gated
GATED_SOURCE := $(GATED_DIR)/source
GATED_PATCH  ?= eco/patch/release_2_0.patch
GATED_DESIGN := $(GATED_DIR)/design.json

GATED_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      $(GATED_DESIGN))

# Netlist of the scan simulation and of the proof
GATED_NETLIST ?= $(GATED_DIR)/route.v

GATED_CONFIG           := signoff/csi_engine_gated.toml
GATED_RECOVERED_CONFIG := signoff/csi_engine_gated_recovered.toml
GATED_CONFIGS          := $(GATED_CONFIG) $(GATED_RECOVERED_CONFIG)

GATED_CHECKS := gated-bench-identity gated-bench-identity-fault gated-flow-check gated-route-check \
                gated-vt-check gated-scan-check gated-equivalence gated-xcheck gated-random-start \
                gated-bank-lead

.PHONY: gated-source gated-synth gated-route gated-final gated-recover gated-gds gated-views \
        gated-views-commit gated-flow-check gated-route-check gated-vt-check gated-scan-check \
        gated-equivalence gated-xcheck gated-random-start gated-units gated-bench gated-function \
        gated-early gated-bench-identity gated-bench-identity-fault gated-bank-lead \
        gated-views-ports

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(GATED_DIR)/sums/source.sum: $(METAL_DESIGN) FORCE
	$(call content_sum,$@,$(GATED_PATCH) $(METAL_DIR)/sums/source.sum)

# The release 1.2 copy with the third patch on top. The design file of the
# copy gives the RTL, since the patch may add a module.
$(GATED_DESIGN): $(GATED_DIR)/sums/source.sum
	rm -rf $(GATED_SOURCE)
	cp -r $(METAL_SOURCE) $(GATED_SOURCE)
	patch -s -p1 -d $(GATED_SOURCE) < $(GATED_PATCH)
	python3 -c 'import json, os, sys; source, design = sys.argv[1], json.load(open(sys.argv[1] + "/design.json")); \
	    path = lambda names: [os.path.join(os.path.relpath(source), name) for name in names]; \
	    bench = design["bench"]; design["files"], bench["files"], bench["data"] = path(design["files"]), path(bench["files"]), path(bench["data"]); \
	    design["model"] = path([design["model"]])[0]; json.dump(design, open(sys.argv[2], "w"), indent=2)' $(GATED_SOURCE) $@

gated-source: $(GATED_DESIGN)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stages of release 1.0 run on the patched RTL in a folder of their own.
# The die and the pins are those of the release 1.0 floorplan, and the
# spare islands of release 1.1 go in after placement.
GATED_REFERENCE := $(BUILD)/floorplan.def
GATED_FLOW       = $(MAKE) --no-print-directory BUILD=$(GATED_DIR) RTL_FILES="$(GATED_RTL_FILES)" \
                       FLOORPLAN_REFERENCE=$(GATED_REFERENCE) PLACED_SPARES=1 GATE_REPORT=1 \
                       LAYOUT_SCRIPTS="$(LAYOUT_SCRIPTS) $(GATED_REFERENCE) eco/spares.tcl"
GATED_INPUTS     = $(GATED_DESIGN) $(BUILD)/floorplan.odb

gated-synth: $(GATED_DESIGN)
	$(GATED_FLOW) synth

gated-route: $(GATED_INPUTS)
	$(GATED_FLOW) route

gated-final: $(GATED_INPUTS)
	$(GATED_FLOW) finish

gated-recover: $(GATED_INPUTS)
	$(GATED_FLOW) recover

# The closed layout is signed off as well as the recovered one.
gated-gds: $(GATED_INPUTS)
	$(GATED_FLOW) gds recovered-gds

gated-views: $(GATED_INPUTS)
	$(GATED_FLOW) views

gated-views-commit: gated-views
	@mkdir -p views/release_2_0
	cp $(addprefix $(GATED_DIR)/views/,$(VIEW_COMMITTED)) views/release_2_0/

# ----------------------------------------------------------------------------
# Own checks of the layout
# ----------------------------------------------------------------------------

# $(call gated_floorplan_check,DEF,report)
gated_floorplan_check = SPARES=1 SPARE_KINDS=1 DEF=$(1) $(VIEWER) flow/checks/floorplan_check.tcl > $(2) 2>&1; \
    status=$$?; grep -E '^(FAIL|chain|utilization|floorplan check|spares|reach)' $(2); [ $$status -eq 0 ]

# The spares are placed before the clock tree and may move in the repairs
# after it, so the reach of each kind is measured on the hand-off too.
gated-flow-check: $(GATED_INPUTS)
	$(GATED_FLOW) place recover
	@echo "== placed"; $(call gated_floorplan_check,$(GATED_DIR)/place.def,$(GATED_DIR)/reports/floorplan_check.txt)
	@echo "== recovered"; \
	    $(call gated_floorplan_check,$(GATED_DIR)/recovered.def,$(GATED_DIR)/reports/floorplan_check_recovered.txt)

gated-route-check: $(GATED_INPUTS)
	$(GATED_FLOW) route-check

# The lead of each bank against its launching registers (specification,
# section 8.4) on the hand-off database
gated-bank-lead: $(GATED_INPUTS)
	$(GATED_FLOW) recover
	$(GATED_FLOW) bank-lead bank-lead-fault LEAD_DATABASE=recovered

# The timing models of release 2.0 against sign-off's port timing, after a
# sign-off run of the recovered configuration (make signoff writes its
# folder), summarized by group of ports
GATED_VIEW_SIGNOFF ?= build/signoff/csi_engine_gated_recovered

gated-views-ports: $(GATED_INPUTS)
	$(GATED_FLOW) views-ports VIEW_SIGNOFF=$(GATED_VIEW_SIGNOFF) VIEW_ARRIVALS=$(GATED_VIEW_SIGNOFF)
	python3 flow/ports_table.py $(GATED_DIR)/views

gated-vt-check: $(GATED_INPUTS)
	$(GATED_FLOW) -k vt-check vt-check-recovered

gated-scan-check: $(GATED_INPUTS)
	$(GATED_FLOW) scan-check SCAN_NETLIST=$(GATED_NETLIST)

# The routed netlist against the patched RTL, with the stages of its own
# synthesis as hints
gated-equivalence: $(GATED_INPUTS)
	$(GATED_FLOW) equivalence EQUIVALENCE_NETLIST=$(GATED_NETLIST)

# ----------------------------------------------------------------------------
# Benches of the patched sources
# ----------------------------------------------------------------------------

gated-xcheck: $(GATED_DESIGN)
	OUT=$(abspath $(GATED_DIR))/tb/xcheck $(GATED_SOURCE)/tb/scripts/xcheck.sh

gated-random-start: $(GATED_DESIGN)
	OUT=$(abspath $(GATED_DIR))/tb/random_start $(GATED_SOURCE)/tb/scripts/random_start.sh

# Model tests and unit benches, run in the copy
gated-units: $(GATED_DESIGN)
	cd $(GATED_SOURCE) && python3 -m unittest discover -s tests/model && tests/unit/control/run.sh \
	    && SIMULATOR='$(SIMULATOR_LANES)' tests/unit/engine/run_tests.sh && tests/unit/engine/run_tests.sh \
	    && tests/unit/quant/run.sh

# ----------------------------------------------------------------------------
# Bench identity
# ----------------------------------------------------------------------------

# Release 2.0 changes no bench file, so its tb/ and tests/cases/ must equal
# those of release 1.2 byte for byte, with no file missing or added.
# $(call bench_identity,copy,release 1.2 copy)
bench_identity = status=0; \
    for part in tb tests/cases; do \
        files=$$(find $(2)/$$part -type f 2>/dev/null | wc -l); \
        if [ $$files -eq 0 ]; then echo "bench identity: FAIL, no files in $(2)/$$part"; status=1; \
        elif diff -rq $(2)/$$part $(1)/$$part; then echo "bench identity: $$part, $$files files equal"; \
        else echo "bench identity: FAIL, $$part differs"; status=1; fi; \
    done; \
    exit $$status

gated-bench-identity: $(GATED_DESIGN)
	@$(call bench_identity,$(GATED_SOURCE),$(METAL_SOURCE))

# One byte of a copied bench file is changed, and the check must fail on
# that file.
GATED_BENCH_FAULT      := $(GATED_DIR)/faults/bench
GATED_BENCH_FAULT_FILE := tb/csi_engine_tb.sv

gated-bench-identity-fault: $(GATED_DESIGN)
	rm -rf $(GATED_BENCH_FAULT)
	mkdir -p $(GATED_BENCH_FAULT)/tests
	cp -r $(GATED_SOURCE)/tb $(GATED_BENCH_FAULT)/
	cp -r $(GATED_SOURCE)/tests/cases $(GATED_BENCH_FAULT)/tests/
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); middle = len(data) // 2; \
	    data[middle] = ord("x") if data[middle] != ord("x") else ord("y"); open(sys.argv[1], "wb").write(data)' \
	    $(GATED_BENCH_FAULT)/$(GATED_BENCH_FAULT_FILE)
	@if ($(call bench_identity,$(GATED_BENCH_FAULT),$(METAL_SOURCE))) > $(GATED_BENCH_FAULT).txt; then \
	    cat $(GATED_BENCH_FAULT).txt; echo "gated-bench-identity-fault: FAIL, the check passed a changed bench file"; exit 1; \
	fi; \
	cat $(GATED_BENCH_FAULT).txt; \
	grep -qF '$(notdir $(GATED_BENCH_FAULT_FILE))' $(GATED_BENCH_FAULT).txt \
	    || { echo "gated-bench-identity-fault: FAIL, the check failed, but not on $(GATED_BENCH_FAULT_FILE)"; exit 1; }; \
	echo "gated-bench-identity-fault: the check fails on one byte changed in $(GATED_BENCH_FAULT_FILE), as it must"

# The README's picture of release 2.0, drawn from its closed database as
# doc/layout.png is for release 1.0
$(PICTURES)/layout_release_2_0.png: $(GATED_DIR)/final.odb flow/picture.tcl
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen DEF=$(GATED_DIR)/final.def IMAGE=$(GATED_DIR)/final.png ROUTED=1 \
	    RESOLUTION=0.3 $(VIEWER) flow/picture.tcl
	convert $(GATED_DIR)/final.png -colors 48 $@

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------

gated-bench: $(GATED_DESIGN)
	signoff run $(GATED_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(SO_OUT)/gated-bench

gated-function: $(GATED_DESIGN)
	signoff run $(GATED_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
	    --out $(SO_OUT)/gated-function

gated-early: $(GATED_INPUTS)
	$(GATED_FLOW) place
	signoff run $(GATED_CONFIG) -D build=$(BUILD) --early $(GATED_DIR)/place.def --out $(SO_OUT)/gated-early
