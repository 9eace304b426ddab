# ============================================================================
# release_3_0.mk
# Release 3.0, the 1.59744 GHz grade of release 2.0
# ============================================================================

FAST_SDC      := constraints/fast/func.sdc
FAST_SETTINGS := flow/fast/settings.tcl
FAST_SCRIPTS   = $(subst $(FUNC_SDC),$(FAST_SDC),$(LAYOUT_SCRIPTS)) $(GATED_REFERENCE) eco/spares.tcl \
                 $(FAST_SETTINGS)

# The grade builds beside the earlier releases in the release run and in
# the test lanes, at a thread count of its own, so that every build of it
# repeats exactly.
FAST_THREADS := 6

# Clock periods of the grade in ns, as the design file gives them
FAST_CORE_PERIOD := 0.626001
FAST_AXI_PERIOD  := 1.252003

.PHONY: fast-first fast-first-record fast-first-route

# ----------------------------------------------------------------------------
# First record: release 2.0's netlist at the faster clocks
# ----------------------------------------------------------------------------

# Release 2.0's synthesized netlist is placed and given its clock trees by
# release 2.0's flow under the grade's constraints, and routed globally for
# the record of its paths by class. Its synthesis is never redone here.
FIRST_DIR  := $(BUILD)/fast_first
FIRST_FLOW  = $(MAKE) --no-print-directory -o $(GATED_DIR)/synth/synth.v THREADS=$(FAST_THREADS) BUILD=$(FIRST_DIR) \
                  SYNTH_DIR=$(GATED_DIR)/synth RTL_FILES="$(GATED_RTL_FILES)" FUNC_SDC=$(FAST_SDC) \
                  GRADE_SETTINGS=$(FAST_SETTINGS) FLOORPLAN_REFERENCE=$(GATED_REFERENCE) \
                  PLACED_SPARES=1 GATE_REPORT=1 LAYOUT_SCRIPTS="$(FAST_SCRIPTS)"

fast-first: $(GATED_INPUTS)
	$(GATED_FLOW) synth
	$(FIRST_FLOW) cts

fast-first-record: fast-first
	$(FIRST_FLOW) timing-classes CLASS_DATABASE=cts

# The same netlist routed, to see how far layout alone closes the grade
fast-first-route: fast-first
	$(FIRST_FLOW) route

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

FAST_DIR    := $(BUILD)/fast
FAST_SOURCE := $(FAST_DIR)/source
FAST_PATCH  ?=
FAST_DESIGN := $(FAST_DIR)/design.json

FAST_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(FAST_DESIGN))

$(FAST_DIR)/sums/source.sum: $(GATED_DESIGN) FORCE
	$(call content_sum,$@,$(FAST_PATCH) $(GATED_DIR)/sums/source.sum)

# The release 2.0 copy, with a fourth patch on top where FAST_PATCH names
# one. Its design file gives
# the grade's clock periods, which sign-off's bench runs take.
$(FAST_DESIGN): $(FAST_DIR)/sums/source.sum
	rm -rf $(FAST_SOURCE)
	cp -r $(GATED_SOURCE) $(FAST_SOURCE)
	$(if $(FAST_PATCH),patch -s -p1 -d $(FAST_SOURCE) < $(FAST_PATCH))
	python3 -c 'import json, os, sys; source, design = sys.argv[1], json.load(open(sys.argv[1] + "/design.json")); \
	    path = lambda names: [os.path.join(os.path.relpath(source), name) for name in names]; \
	    bench = design["bench"]; design["files"], bench["files"], bench["data"] = path(design["files"]), path(bench["files"]), path(bench["data"]); \
	    design["model"] = path([design["model"]])[0]; \
	    periods = {"core_clk": float(sys.argv[3]), "axi_clk": float(sys.argv[4])}; \
	    [clock.update(period_ns=periods[clock["port"]], target_ns=periods[clock["port"]]) for clock in design["clocks"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(FAST_SOURCE) $@ $(FAST_CORE_PERIOD) $(FAST_AXI_PERIOD)

fast-source: $(FAST_DESIGN)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stages of release 2.0 run on the patched RTL under the grade's
# constraints and settings, on the die and pins of release 1.0.
FAST_FLOW   = $(MAKE) --no-print-directory THREADS=$(FAST_THREADS) BUILD=$(FAST_DIR) RTL_FILES="$(FAST_RTL_FILES)" \
                  FUNC_SDC=$(FAST_SDC) \
                  GRADE_SETTINGS=$(FAST_SETTINGS) FLOORPLAN_REFERENCE=$(GATED_REFERENCE) PLACED_SPARES=1 \
                  GATE_REPORT=1 LAYOUT_SCRIPTS="$(FAST_SCRIPTS)"
FAST_INPUTS = $(FAST_DESIGN) $(BUILD)/floorplan.odb

.PHONY: fast-source fast-synth fast-place fast-route fast-final fast-recover fast-gds fast-views \
        fast-views-commit fast-classes

fast-synth: $(FAST_DESIGN)
	$(FAST_FLOW) synth

fast-place: $(FAST_INPUTS)
	$(FAST_FLOW) place

fast-route: $(FAST_INPUTS)
	$(FAST_FLOW) route

fast-final: $(FAST_INPUTS)
	$(FAST_FLOW) finish

fast-recover: $(FAST_INPUTS)
	$(FAST_FLOW) recover

fast-gds: $(FAST_INPUTS)
	$(FAST_FLOW) gds recovered-gds

fast-views: $(FAST_INPUTS)
	$(FAST_FLOW) views

fast-views-commit: fast-views
	@mkdir -p views/release_3_0
	cp $(addprefix $(FAST_DIR)/views/,$(VIEW_COMMITTED)) views/release_3_0/

# Paths by class of one stage's database (CLASS_DATABASE, route by default)
fast-classes: $(FAST_INPUTS)
	$(FAST_FLOW) timing-classes

# ----------------------------------------------------------------------------
# Own checks of the layout
# ----------------------------------------------------------------------------

FAST_CONFIG           := signoff/csi_engine_fast.toml
FAST_RECOVERED_CONFIG := signoff/csi_engine_fast_recovered.toml
FAST_CONFIGS          := $(FAST_CONFIG) $(FAST_RECOVERED_CONFIG)
FAST_NETLIST          ?= $(FAST_DIR)/route.v

FAST_CHECKS := fast-bench-identity fast-flow-check fast-route-check fast-vt-check fast-scan-check \
               fast-equivalence fast-xcheck fast-random-start fast-bank-lead fast-clock-slew

.PHONY: fast-bench-identity fast-flow-check fast-route-check fast-vt-check fast-scan-check \
        fast-equivalence fast-xcheck fast-random-start fast-bank-lead fast-clock-slew fast-units fast-bench \
        fast-function fast-early fast-views-ports fast-timer-correlation fast-handoff-timing

fast-flow-check: $(FAST_INPUTS)
	$(FAST_FLOW) place recover
	@echo "== placed"; $(call gated_floorplan_check,$(FAST_DIR)/place.def,$(FAST_DIR)/reports/floorplan_check.txt)
	@echo "== recovered"; \
	    $(call gated_floorplan_check,$(FAST_DIR)/recovered.def,$(FAST_DIR)/reports/floorplan_check_recovered.txt)

fast-route-check: $(FAST_INPUTS)
	$(FAST_FLOW) route-check

fast-bank-lead: $(FAST_INPUTS)
	$(FAST_FLOW) recover
	$(FAST_FLOW) bank-lead bank-lead-fault LEAD_DATABASE=recovered

# The hand-off's DEF and SPEF in the open timer
fast-handoff-timing: $(FAST_INPUTS)
	$(FAST_FLOW) recover
	$(FAST_FLOW) handoff-timing HANDOFF_DATABASE=recovered

# Clock-pin slew of the hand-off at every corner and mode, with its fault
fast-clock-slew: $(FAST_INPUTS)
	$(FAST_FLOW) recover
	$(FAST_FLOW) clock-slew clock-slew-fault SLEW_DATABASE=recovered

fast-vt-check: $(FAST_INPUTS)
	$(FAST_FLOW) -k vt-check vt-check-recovered

fast-scan-check: $(FAST_INPUTS)
	$(FAST_FLOW) scan-check SCAN_NETLIST=$(FAST_NETLIST)

fast-equivalence: $(FAST_INPUTS)
	$(FAST_FLOW) equivalence EQUIVALENCE_NETLIST=$(FAST_NETLIST)

# The models of release 3.0 against sign-off's port timing, after a
# sign-off run of the recovered configuration
FAST_VIEW_SIGNOFF ?= build/signoff/csi_engine_fast_recovered

fast-views-ports: $(FAST_INPUTS)
	$(FAST_FLOW) views-ports VIEW_SIGNOFF=$(FAST_VIEW_SIGNOFF) VIEW_ARRIVALS=$(FAST_VIEW_SIGNOFF)
	python3 flow/ports_table.py $(FAST_DIR)/views

# The flow's timing of the hand-off against sign-off's, after a sign-off run
# of the recovered configuration
FAST_CORRELATION_DATABASE ?= recovered

fast-timer-correlation: $(FAST_INPUTS)
	$(FAST_FLOW) timer-correlation CORRELATION_DATABASE=$(FAST_CORRELATION_DATABASE) \
	    CORRELATION_SIGNOFF=$(FAST_VIEW_SIGNOFF)

# ----------------------------------------------------------------------------
# Benches of the patched sources
# ----------------------------------------------------------------------------

# The reset and random-start benches run at the grade's period. The scripts
# pass their arguments ahead of their own period, and the bench takes the
# first plusarg of a name.
fast-xcheck: $(FAST_DESIGN)
	OUT=$(abspath $(FAST_DIR))/tb/xcheck $(FAST_SOURCE)/tb/scripts/xcheck.sh +period_ns=$(FAST_CORE_PERIOD)

fast-random-start: $(FAST_DESIGN)
	OUT=$(abspath $(FAST_DIR))/tb/random_start $(FAST_SOURCE)/tb/scripts/random_start.sh \
	    +period_ns=$(FAST_CORE_PERIOD)

fast-units: $(FAST_DESIGN)
	cd $(FAST_SOURCE) && python3 -m unittest discover -s tests/model && tests/unit/control/run.sh \
	    && SIMULATOR='$(SIMULATOR_LANES)' tests/unit/engine/run_tests.sh && tests/unit/engine/run_tests.sh \
	    && tests/unit/quant/run.sh

# The bench of release 1.2 runs unchanged on release 3.0.
fast-bench-identity: $(FAST_DESIGN)
	@$(call bench_identity,$(FAST_SOURCE),$(METAL_SOURCE))

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------

fast-bench: $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(SO_OUT)/fast-bench

fast-function: $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
	    --out $(SO_OUT)/fast-function

fast-early: $(FAST_INPUTS)
	$(FAST_FLOW) place
	signoff run $(FAST_CONFIG) -D build=$(BUILD) --early $(FAST_DIR)/place.def --out $(SO_OUT)/fast-early

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# The hand-off database at the grade's period, with the bank figures that
# sign-off's workload power adds scaled by 13/12
POWER_RELEASE_3_0 := $(BUILD)/power/release_3_0
FAST_POWER_ARGS   := POWER_PERIOD_FS=626001 \
                     POWER_BANK_BUDGET="fakeram_256x64=3.25 fakeram_256x128=5.417 fakeram7_64x256=5.417"
FAST_POWER_CHECKS := idle-power-release-3-0 idle-power-fast-fault idle-target-fast

.PHONY: idle-power-release-3-0 idle-power-fast-fault idle-target-fast

idle-power-release-3-0:
	@$(MAKE) --no-print-directory idle-power POWER_DATABASE=$(FAST_DIR)/recovered POWER_OUT=$(POWER_RELEASE_3_0) \
	    $(FAST_POWER_ARGS)

# A gate of release 3.0 held open must show in its unit's idle power.
idle-power-fast-fault:
	@$(MAKE) --no-print-directory idle-power-fault-gate POWER_DATABASE=$(FAST_DIR)/recovered \
	    POWER_OUT=$(POWER_RELEASE_3_0) POWER_FAULT_GATE='u_bcast\.u_gate\..*' POWER_FAULT_UNIT=u_bcast \
	    $(FAST_POWER_ARGS)

idle-target-fast:
	@$(call idle_share,$(POWER_RELEASE_3_0)/power.tsv,release-3.0,$(POWER_LEAKAGE_SHARE))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The README's picture of release 3.0, from its closed database
$(PICTURES)/layout_release_3_0.png: $(FAST_DIR)/final.odb flow/picture.tcl
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen DEF=$(FAST_DIR)/final.def IMAGE=$(FAST_DIR)/final.png ROUTED=1 \
	    RESOLUTION=0.3 $(VIEWER) flow/picture.tcl
	convert $(FAST_DIR)/final.png -colors 48 $@
