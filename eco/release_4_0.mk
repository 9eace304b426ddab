# ============================================================================
# release_4_0.mk
# Release 4.0, the 1.59744 GHz grade on the compact outline
# ============================================================================

COMPACT_DIR      := $(BUILD)/compact
COMPACT_SETTINGS := flow/compact/settings.tcl
COMPACT_THREADS  := 4

# The compact die, fixed once, so that no later netlist can size another
COMPACT_WIDTH  := 266.76
COMPACT_HEIGHT := 133.38

# ----------------------------------------------------------------------------
# Floorplan reference
# ----------------------------------------------------------------------------

# The pins of the compact outline stand in a committed table, made once from
# release 1.0's floorplan, so that neither a later netlist nor a change to
# the release 1.0 build can move them. The reference DEF holds the die and
# those pins.
COMPACT_PINS       := flow/compact/pins.tsv
COMPACT_REFERENCE  := $(COMPACT_DIR)/reference.def
COMPACT_PINS_BUILT := $(COMPACT_DIR)/pins.tsv
COMPACT_PINS_FAULT := $(COMPACT_DIR)/faults/pins.tsv

$(COMPACT_REFERENCE): $(COMPACT_PINS) flow/compact/reference.py
	@mkdir -p $(dir $@)
	python3 flow/compact/reference.py def $< $(COMPACT_WIDTH) $(COMPACT_HEIGHT) $@

.PHONY: compact-reference compact-pins compact-pins-check compact-pins-fault compact-first compact-first-record \
        compact-first-regions

compact-reference: $(COMPACT_REFERENCE)

compact-pins: $(GATED_REFERENCE)
	python3 flow/compact/reference.py table $< $(COMPACT_WIDTH) $(COMPACT_HEIGHT) $(COMPACT_PINS)

# $(call pins_check,table): the table against one made afresh
pins_check = if [ ! -s $(1) ]; then echo "pins check: FAIL no pin table $(1)"; exit 1; fi; \
    if diff -q $(1) $(COMPACT_PINS_BUILT) > /dev/null; then \
        echo "pins check: $$(grep -vc '^\(\#\|pin\b\)' $(1)) pins of $(1) equal those made from release 1.0's floorplan"; \
    else echo "pins check: FAIL $(1) differs from the pins made from release 1.0's floorplan"; exit 1; fi

$(COMPACT_PINS_BUILT): $(GATED_REFERENCE) flow/compact/reference.py
	@mkdir -p $(dir $@)
	python3 flow/compact/reference.py table $< $(COMPACT_WIDTH) $(COMPACT_HEIGHT) $@

compact-pins-check: $(COMPACT_PINS_BUILT)
	@$(call pins_check,$(COMPACT_PINS))

compact-pins-fault: $(COMPACT_PINS_BUILT)
	@mkdir -p $(dir $(COMPACT_PINS_FAULT))
	@sed '0,/\tnorth\t/{/\tnorth\t/s/\t\([0-9.]*\)\t133.338/\t1\1\t133.338/}' $(COMPACT_PINS) > $(COMPACT_PINS_FAULT)
	@if ($(call pins_check,$(COMPACT_PINS_FAULT))); then \
	    echo "compact-pins-fault: FAIL, the check passed a moved pin"; exit 1; fi; \
	echo "compact-pins-fault: the check fails on one pin moved, as it must"

# ----------------------------------------------------------------------------
# First record: release 3.0 on the compact outline
# ----------------------------------------------------------------------------

# Release 3.0's synthesized netlist goes through release 3.0's floorplan,
# grid, scan, placement and clock trees on the compact die, with the port
# budgets read as sign-off reads them, and is routed globally for the
# record. Its synthesis is never redone here.
COMPACT_FIRST_DIR      := $(BUILD)/compact_first
COMPACT_FIRST_SETTINGS := flow/compact/first.tcl
COMPACT_FIRST_FLOW      = $(MAKE) --no-print-directory -o $(FAST_DIR)/synth/synth.v THREADS=$(COMPACT_THREADS) \
                              BUILD=$(COMPACT_FIRST_DIR) SYNTH_DIR=$(FAST_DIR)/synth RTL_FILES="$(FAST_RTL_FILES)" \
                              FUNC_SDC=$(FAST_SDC) GRADE_SETTINGS=$(COMPACT_FIRST_SETTINGS) \
                              FLOORPLAN_REFERENCE=$(COMPACT_REFERENCE) PLACED_SPARES=1 GATE_REPORT=1 \
                              LAYOUT_SCRIPTS="$(subst $(GATED_REFERENCE),$(COMPACT_REFERENCE),$(FAST_SCRIPTS)) \
                                  $(COMPACT_FIRST_SETTINGS)"

compact-first: $(FAST_DESIGN) $(COMPACT_REFERENCE)
	$(FAST_FLOW) synth
	$(COMPACT_FIRST_FLOW) cts

compact-first-record: compact-first
	$(COMPACT_FIRST_FLOW) timing-classes CLASS_DATABASE=cts

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Release 3.0's RTL, synthesized again in the compact build's own folder,
# on the compact die and pins, with the settings of the compact outline
COMPACT_SCRIPTS = $(subst $(GATED_REFERENCE),$(COMPACT_REFERENCE),$(FAST_SCRIPTS)) $(COMPACT_SETTINGS)
COMPACT_FLOW    = $(MAKE) --no-print-directory THREADS=$(COMPACT_THREADS) BUILD=$(COMPACT_DIR) \
                      RTL_FILES="$(FAST_RTL_FILES)" FUNC_SDC=$(FAST_SDC) GRADE_SETTINGS=$(COMPACT_SETTINGS) \
                      FLOORPLAN_REFERENCE=$(COMPACT_REFERENCE) PLACED_SPARES=1 GATE_REPORT=1 \
                      LAYOUT_SCRIPTS="$(COMPACT_SCRIPTS)"
COMPACT_INPUTS  = $(FAST_DESIGN) $(COMPACT_REFERENCE)

.PHONY: compact-synth compact-place compact-cts compact-route compact-final compact-recover compact-gds \
        compact-views compact-views-commit compact-classes compact-regions

compact-synth: $(FAST_DESIGN)
	$(COMPACT_FLOW) synth

compact-place: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) place

compact-cts: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) cts

compact-route: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) route

compact-final: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) finish

compact-recover: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) recover

compact-gds: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) gds recovered-gds

compact-views: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) views

compact-views-commit: compact-views
	@mkdir -p views/release_4_0
	cp $(addprefix $(COMPACT_DIR)/views/,$(VIEW_COMMITTED)) views/release_4_0/

# Paths by class of one stage's database (CLASS_DATABASE, route by default)
compact-classes: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) timing-classes

# Row density by region of the placed layout, for the floorplan records
REGION_DATABASE ?= place

compact-regions: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) $(REGION_DATABASE)
	$(COMPACT_FLOW) region-density region-density-fault REGION_DEF=$(COMPACT_DIR)/$(REGION_DATABASE).def

compact-first-regions: compact-first
	$(COMPACT_FIRST_FLOW) region-density REGION_DEF=$(COMPACT_FIRST_DIR)/place.def

# ----------------------------------------------------------------------------
# Feed points of the compact grid
# ----------------------------------------------------------------------------

# Sign-off reads the feed points of the compact outline from a file of its
# own, written from what the compact power-grid stage reports. The check
# holds the committed file to the stage's report, and its fault moves one
# feed point.
COMPACT_SOURCES       := signoff/csi_engine_compact.sources.toml
COMPACT_SOURCES_FAULT := $(COMPACT_DIR)/faults/sources.toml

# $(call sources_body,file): the feed points of a sources file alone
sources_body = sed -n '/^sources\./,$$p' $(1)

.PHONY: compact-sources compact-sources-check compact-sources-fault

compact-sources: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) pdn
	{ printf '%s\n' '# ----------------------------------------------------------------------------' \
	      '# csi_engine_compact.sources.toml' '# Power feed points of the 266.76 x 133.38 um outline' \
	      '# ----------------------------------------------------------------------------' '' \
	      '# Generated by make compact-sources from the feed points that the compact' \
	      '# power-grid stage writes; make compact-sources-check compares the two.' '[power]'; \
	  cat $(COMPACT_DIR)/reports/power_sources.toml; } > $(COMPACT_SOURCES)

# $(call sources_check,committed file[,build folder]), the compact build's
# by default
sources_check = stage_file=$(or $(2),$(COMPACT_DIR))/reports/power_sources.toml; \
    if [ ! -s $$stage_file ]; then \
        echo "sources check: FAIL no feed points from the power-grid stage"; exit 1; fi; \
    stage=$$($(call sources_body,$$stage_file) | grep -c '"M9"'); \
    if diff <($(call sources_body,$(1))) <($(call sources_body,$$stage_file)) \
        > /dev/null; then echo "sources check: $$stage feed points of $(1) equal the power-grid stage's"; \
    else echo "sources check: FAIL $(1) differs from the power-grid stage's feed points"; exit 1; fi

compact-sources-check: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) pdn
	@$(call sources_check,$(COMPACT_SOURCES))

compact-sources-fault: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) pdn
	@mkdir -p $(dir $(COMPACT_SOURCES_FAULT))
	@sed '0,/"M9", \([0-9.]*\), /s//"M9", 1\1, /' $(COMPACT_SOURCES) > $(COMPACT_SOURCES_FAULT)
	@if ($(call sources_check,$(COMPACT_SOURCES_FAULT))); then \
	    echo "compact-sources-fault: FAIL, the check passed a moved feed point"; exit 1; fi; \
	echo "compact-sources-fault: the check fails on one feed point moved, as it must"

# ----------------------------------------------------------------------------
# Own checks of the layout
# ----------------------------------------------------------------------------

COMPACT_CONFIG           := signoff/csi_engine_compact.toml
COMPACT_RECOVERED_CONFIG := signoff/csi_engine_compact_recovered.toml
COMPACT_CONFIGS          := $(COMPACT_CONFIG) $(COMPACT_RECOVERED_CONFIG)
COMPACT_NETLIST          ?= $(COMPACT_DIR)/route.v

COMPACT_CHECKS := compact-pins-check compact-pins-fault compact-sources-check compact-sources-fault \
                  compact-flow-check compact-route-check \
                  compact-vt-check compact-scan-check compact-equivalence compact-bank-lead compact-clock-slew \
                  compact-handoff-timing compact-port-correlation

.PHONY: compact-placed-check compact-flow-check compact-route-check compact-vt-check compact-scan-check \
        compact-equivalence compact-bank-lead compact-clock-slew compact-handoff-timing compact-bench \
        compact-function compact-early

# The floorplan check reads the compact outline's settings: its utilization
# bounds, strips and pin layers.
compact_floorplan_check = GRADE_SETTINGS=$(COMPACT_SETTINGS) PIN_TABLE=$(COMPACT_PINS) \
                              $(call gated_floorplan_check,$(1),$(2))

compact-placed-check: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) place
	@echo "== placed"; $(call compact_floorplan_check,$(COMPACT_DIR)/place.def,$(COMPACT_DIR)/reports/floorplan_check.txt)

compact-flow-check: compact-placed-check
	$(COMPACT_FLOW) recover
	@echo "== recovered"; \
	    $(call compact_floorplan_check,$(COMPACT_DIR)/recovered.def,$(COMPACT_DIR)/reports/floorplan_check_recovered.txt)

compact-route-check: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) route-check

# The requirements set the Vt mix on the database that the recovery writes,
# once timing has closed, so only the hand-off is held to it. The closed
# layout's mix is reported by compact-vt-closed for the records.
compact-vt-check: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) vt-check-recovered

.PHONY: compact-vt-closed

compact-vt-closed: $(COMPACT_INPUTS)
	-$(COMPACT_FLOW) vt-check

compact-scan-check: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) scan-check SCAN_NETLIST=$(COMPACT_NETLIST)

compact-equivalence: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) equivalence EQUIVALENCE_NETLIST=$(COMPACT_NETLIST)

compact-bank-lead: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) recover
	$(COMPACT_FLOW) bank-lead bank-lead-fault LEAD_DATABASE=recovered

compact-clock-slew: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) recover
	$(COMPACT_FLOW) clock-slew clock-slew-fault SLEW_DATABASE=recovered

# The hand-off's DEF and SPEF in the open timer under the committed
# constraints
compact-handoff-timing: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) recover
	$(COMPACT_FLOW) handoff-timing skew-window skew-window-fault HANDOFF_DATABASE=recovered

# The flow's port timing of the hand-off and its models against sign-off's
# timing of the same layout, from a run of sign-off's slack checks that the
# target makes itself
COMPACT_PORT_SIGNOFF := $(SO_OUT)/compact-port-slack

.PHONY: compact-port-slack compact-port-correlation compact-port-models

compact-port-slack: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) recover
	signoff run $(COMPACT_RECOVERED_CONFIG) -D build=$(BUILD) --only slack --out $(COMPACT_PORT_SIGNOFF) \
	    > $(COMPACT_DIR)/logs/port_slack.log 2>&1 || { tail -5 $(COMPACT_DIR)/logs/port_slack.log; exit 1; }
	@tail -1 $(COMPACT_DIR)/logs/port_slack.log

compact-port-correlation: compact-port-slack
	$(COMPACT_FLOW) port-correlation port-correlation-fault PORT_DATABASE=recovered PORT_SIGNOFF=$(COMPACT_PORT_SIGNOFF)

compact-port-models: compact-port-slack
	$(COMPACT_FLOW) views
	$(COMPACT_FLOW) port-models PORT_SIGNOFF=$(COMPACT_PORT_SIGNOFF)

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------

compact-bench: $(FAST_DESIGN)
	signoff run $(COMPACT_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(SO_OUT)/compact-bench

compact-function: $(FAST_DESIGN)
	signoff run $(COMPACT_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
	    --out $(SO_OUT)/compact-function

compact-early: $(COMPACT_INPUTS)
	$(COMPACT_FLOW) place
	signoff run $(COMPACT_CONFIG) -D build=$(BUILD) --early $(COMPACT_DIR)/place.def --out $(SO_OUT)/compact-early

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# The hand-off database at the grade's period and bank figures
POWER_RELEASE_4_0    := $(BUILD)/power/release_4_0
COMPACT_POWER_CHECKS := idle-power-release-4-0 idle-power-compact-fault idle-target-compact

.PHONY: idle-power-release-4-0 idle-power-compact-fault idle-target-compact

idle-power-release-4-0:
	@$(MAKE) --no-print-directory idle-power POWER_DATABASE=$(COMPACT_DIR)/recovered POWER_OUT=$(POWER_RELEASE_4_0) \
	    $(FAST_POWER_ARGS)

# A gate of release 4.0 held open must show in its unit's idle power.
idle-power-compact-fault:
	@$(MAKE) --no-print-directory idle-power-fault-gate POWER_DATABASE=$(COMPACT_DIR)/recovered \
	    POWER_OUT=$(POWER_RELEASE_4_0) POWER_FAULT_GATE='u_bcast\.u_gate\..*' POWER_FAULT_UNIT=u_bcast \
	    $(FAST_POWER_ARGS)

idle-target-compact:
	@$(call idle_share,$(POWER_RELEASE_4_0)/power.tsv,release-4.0,$(POWER_LEAKAGE_SHARE))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The README's picture of release 4.0, from its closed database
$(PICTURES)/layout_release_4_0.png: $(COMPACT_DIR)/final.odb flow/picture.tcl
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen DEF=$(COMPACT_DIR)/final.def IMAGE=$(COMPACT_DIR)/final.png ROUTED=1 \
	    RESOLUTION=0.3 $(VIEWER) flow/picture.tcl
	convert $(COMPACT_DIR)/final.png -colors 48 $@
