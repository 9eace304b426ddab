# ============================================================================
# release_5_0.mk
# Release 5.0, the mended RTL on the compact outline
# ============================================================================

MENDED_DIR    := $(BUILD)/mended
MENDED_SOURCE := $(MENDED_DIR)/source
MENDED_PATCH  := eco/patch/release_5_0.patch
MENDED_DESIGN := $(MENDED_DIR)/design.json

MENDED_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                       $(MENDED_DESIGN))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(MENDED_DIR)/sums/source.sum: $(FAST_DESIGN) FORCE
	$(call content_sum,$@,$(MENDED_PATCH) $(FAST_DIR)/sums/source.sum)

# The release 3.0 copy with the fifth patch on top. The design file is
# that of the copy, with the grade's clock periods.
$(MENDED_DESIGN): $(MENDED_DIR)/sums/source.sum
	rm -rf $(MENDED_SOURCE)
	cp -r $(FAST_SOURCE) $(MENDED_SOURCE)
	patch -s -p1 -d $(MENDED_SOURCE) < $(MENDED_PATCH)
	python3 -c 'import json, os, sys; source, design = sys.argv[1], json.load(open(sys.argv[1] + "/design.json")); \
	    path = lambda names: [os.path.join(os.path.relpath(source), name) for name in names]; \
	    bench = design["bench"]; design["files"], bench["files"], bench["data"] = path(design["files"]), path(bench["files"]), path(bench["data"]); \
	    design["model"] = path([design["model"]])[0]; \
	    periods = {"core_clk": float(sys.argv[3]), "axi_clk": float(sys.argv[4])}; \
	    [clock.update(period_ns=periods[clock["port"]], target_ns=periods[clock["port"]]) for clock in design["clocks"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(MENDED_SOURCE) $@ $(FAST_CORE_PERIOD) $(FAST_AXI_PERIOD)

.PHONY: mended-source

mended-source: $(MENDED_DESIGN)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stages, settings, die and pins of release 4.0 on the mended RTL, in
# a folder of their own
MENDED_FLOW   = $(MAKE) --no-print-directory THREADS=$(COMPACT_THREADS) BUILD=$(MENDED_DIR) \
                    RTL_FILES="$(MENDED_RTL_FILES)" FUNC_SDC=$(FAST_SDC) GRADE_SETTINGS=$(COMPACT_SETTINGS) \
                    FLOORPLAN_REFERENCE=$(COMPACT_REFERENCE) PLACED_SPARES=1 GATE_REPORT=1 \
                    LAYOUT_SCRIPTS="$(COMPACT_SCRIPTS)"
MENDED_INPUTS = $(MENDED_DESIGN) $(COMPACT_REFERENCE)

.PHONY: mended-synth mended-place mended-cts mended-route mended-final mended-recover mended-gds mended-views \
        mended-views-commit mended-classes

mended-synth: $(MENDED_DESIGN)
	$(MENDED_FLOW) synth

mended-place: $(MENDED_INPUTS)
	$(MENDED_FLOW) place

mended-cts: $(MENDED_INPUTS)
	$(MENDED_FLOW) cts

mended-route: $(MENDED_INPUTS)
	$(MENDED_FLOW) route

mended-final: $(MENDED_INPUTS)
	$(MENDED_FLOW) finish

mended-recover: $(MENDED_INPUTS)
	$(MENDED_FLOW) recover

mended-gds: $(MENDED_INPUTS)
	$(MENDED_FLOW) gds recovered-gds

mended-views: $(MENDED_INPUTS)
	$(MENDED_FLOW) views

mended-views-commit: mended-views
	@mkdir -p views/release_5_0
	cp $(addprefix $(MENDED_DIR)/views/,$(VIEW_COMMITTED)) views/release_5_0/

# Paths by class of one stage's database (CLASS_DATABASE, route by default)
mended-classes: $(MENDED_INPUTS)
	$(MENDED_FLOW) timing-classes

# ----------------------------------------------------------------------------
# Own checks of the layout
# ----------------------------------------------------------------------------

MENDED_CONFIG           := signoff/csi_engine_mended.toml
MENDED_RECOVERED_CONFIG := signoff/csi_engine_mended_recovered.toml
MENDED_CONFIGS          := $(MENDED_CONFIG) $(MENDED_RECOVERED_CONFIG)
MENDED_NETLIST          ?= $(MENDED_DIR)/route.v

MENDED_CHECKS := mended-bench-identity mended-units mended-xcheck mended-random-start mended-sources-check \
                 mended-flow-check mended-route-check mended-vt-check mended-scan-check mended-equivalence \
                 mended-bank-lead mended-clock-slew mended-handoff-timing mended-port-correlation

.PHONY: mended-sources-check mended-placed-check mended-flow-check mended-route-check mended-vt-check \
        mended-vt-closed mended-scan-check mended-equivalence mended-bank-lead mended-clock-slew \
        mended-handoff-timing

# The mended layout has the grid of release 4.0, so its stage must give
# the feed points that sign-off reads for the compact outline.
mended-sources-check: $(MENDED_INPUTS)
	$(MENDED_FLOW) pdn
	@$(call sources_check,$(COMPACT_SOURCES),$(MENDED_DIR))

mended-placed-check: $(MENDED_INPUTS)
	$(MENDED_FLOW) place
	@echo "== placed"; $(call compact_floorplan_check,$(MENDED_DIR)/place.def,$(MENDED_DIR)/reports/floorplan_check.txt)

mended-flow-check: mended-placed-check
	$(MENDED_FLOW) recover
	@echo "== recovered"; \
	    $(call compact_floorplan_check,$(MENDED_DIR)/recovered.def,$(MENDED_DIR)/reports/floorplan_check_recovered.txt)

mended-route-check: $(MENDED_INPUTS)
	$(MENDED_FLOW) route-check

# Only the hand-off is held to the Vt mix, as for release 4.0.
mended-vt-check: $(MENDED_INPUTS)
	$(MENDED_FLOW) vt-check-recovered

mended-vt-closed: $(MENDED_INPUTS)
	-$(MENDED_FLOW) vt-check

mended-scan-check: $(MENDED_INPUTS)
	$(MENDED_FLOW) scan-check SCAN_NETLIST=$(MENDED_NETLIST)

mended-equivalence: $(MENDED_INPUTS)
	$(MENDED_FLOW) equivalence EQUIVALENCE_NETLIST=$(MENDED_NETLIST)

mended-bank-lead: $(MENDED_INPUTS)
	$(MENDED_FLOW) recover
	$(MENDED_FLOW) bank-lead bank-lead-fault LEAD_DATABASE=recovered

mended-clock-slew: $(MENDED_INPUTS)
	$(MENDED_FLOW) recover
	$(MENDED_FLOW) clock-slew clock-slew-fault SLEW_DATABASE=recovered

mended-handoff-timing: $(MENDED_INPUTS)
	$(MENDED_FLOW) recover
	$(MENDED_FLOW) handoff-timing skew-window skew-window-fault HANDOFF_DATABASE=recovered

# The flow's port timing and the models against sign-off's slack checks of
# the hand-off
MENDED_PORT_SIGNOFF := $(SO_OUT)/mended-port-slack

.PHONY: mended-port-slack mended-port-correlation mended-port-models

mended-port-slack: $(MENDED_INPUTS)
	$(MENDED_FLOW) recover
	signoff run $(MENDED_RECOVERED_CONFIG) -D build=$(BUILD) --only slack --out $(MENDED_PORT_SIGNOFF) \
	    > $(MENDED_DIR)/logs/port_slack.log 2>&1 || { tail -5 $(MENDED_DIR)/logs/port_slack.log; exit 1; }
	@tail -1 $(MENDED_DIR)/logs/port_slack.log

mended-port-correlation: mended-port-slack
	$(MENDED_FLOW) port-correlation port-correlation-fault PORT_DATABASE=recovered PORT_SIGNOFF=$(MENDED_PORT_SIGNOFF)

mended-port-models: mended-port-slack
	$(MENDED_FLOW) views
	$(MENDED_FLOW) port-models PORT_SIGNOFF=$(MENDED_PORT_SIGNOFF)

# ----------------------------------------------------------------------------
# Benches of the patched sources
# ----------------------------------------------------------------------------

.PHONY: mended-bench-identity mended-units mended-control-units mended-xcheck mended-random-start

# The bench and cases of release 1.2 run unchanged on release 5.0.
mended-bench-identity: $(MENDED_DESIGN)
	@$(call bench_identity,$(MENDED_SOURCE),$(METAL_SOURCE))

# The control and ingest benches hold the tests of both mends, and a
# failing run shows the first failed checks of its logs.
MENDED_CONTROL_OUT := $(abspath $(MENDED_DIR))/tb/control

mended-control-units: $(MENDED_DESIGN)
	@rm -rf $(MENDED_CONTROL_OUT)
	cd $(MENDED_SOURCE) && OUT=$(MENDED_CONTROL_OUT) tests/unit/control/run.sh \
	    || { grep -h '^FAIL' $(MENDED_CONTROL_OUT)/*.main.*.log | head -8; exit 1; }

mended-units: mended-control-units
	cd $(MENDED_SOURCE) && python3 -m unittest discover -s tests/model \
	    && SIMULATOR='$(SIMULATOR_LANES)' tests/unit/engine/run_tests.sh && tests/unit/engine/run_tests.sh \
	    && tests/unit/quant/run.sh

mended-xcheck: $(MENDED_DESIGN)
	OUT=$(abspath $(MENDED_DIR))/tb/xcheck $(MENDED_SOURCE)/tb/scripts/xcheck.sh +period_ns=$(FAST_CORE_PERIOD)

mended-random-start: $(MENDED_DESIGN)
	OUT=$(abspath $(MENDED_DIR))/tb/random_start $(MENDED_SOURCE)/tb/scripts/random_start.sh \
	    +period_ns=$(FAST_CORE_PERIOD)

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------

.PHONY: mended-bench mended-function mended-early

mended-bench: $(MENDED_DESIGN)
	signoff run $(MENDED_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(SO_OUT)/mended-bench

mended-function: $(MENDED_DESIGN)
	signoff run $(MENDED_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
	    --out $(SO_OUT)/mended-function

mended-early: $(MENDED_INPUTS)
	$(MENDED_FLOW) place
	signoff run $(MENDED_CONFIG) -D build=$(BUILD) --early $(MENDED_DIR)/place.def --out $(SO_OUT)/mended-early

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

POWER_RELEASE_5_0   := $(BUILD)/power/release_5_0
MENDED_POWER_CHECKS := idle-power-release-5-0 idle-power-mended-fault idle-target-mended

.PHONY: idle-power-release-5-0 idle-power-mended-fault idle-target-mended

idle-power-release-5-0:
	@$(MAKE) --no-print-directory idle-power POWER_DATABASE=$(MENDED_DIR)/recovered POWER_OUT=$(POWER_RELEASE_5_0) \
	    $(FAST_POWER_ARGS)

# A gate of release 5.0 held open must show in its unit's idle power.
idle-power-mended-fault:
	@$(MAKE) --no-print-directory idle-power-fault-gate POWER_DATABASE=$(MENDED_DIR)/recovered \
	    POWER_OUT=$(POWER_RELEASE_5_0) POWER_FAULT_GATE='u_bcast\.u_gate\..*' POWER_FAULT_UNIT=u_bcast \
	    $(FAST_POWER_ARGS)

idle-target-mended:
	@$(call idle_share,$(POWER_RELEASE_5_0)/power.tsv,release-5.0,$(POWER_LEAKAGE_SHARE))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The README's picture of release 5.0, from its closed database
$(PICTURES)/layout_release_5_0.png: $(MENDED_DIR)/final.odb flow/picture.tcl
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen DEF=$(MENDED_DIR)/final.def IMAGE=$(MENDED_DIR)/final.png ROUTED=1 \
	    RESOLUTION=0.3 $(VIEWER) flow/picture.tcl
	convert $(MENDED_DIR)/final.png -colors 48 $@
