# ============================================================================
# Makefile
# Synthesis and layout stages of csi_engine
# ============================================================================

include flow/kit.mk
include tools/tools.mk

BUILD       ?= build/flow
DESIGN_TOP  := csi_engine
FUNC_SDC    := constraints/func.sdc
SHIFT_SDC   := constraints/shift.sdc
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VIEWER      ?= openroad -no_init -exit

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
HOOKS         := $(LAYOUT_HOOKS)

export BUILD DESIGN_TOP FUNC_SDC SHIFT_SDC RTL_FILES SYNTH_DIR SYNTH_NETLIST HOOKS THREADS

LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl flow/kit.mk tools/tools.mk $(FUNC_SDC) \
                  $(wildcard $(LAYOUT_HOOKS)/*.tcl)

.PHONY: synth floorplan pdn scan place picture flow-check FORCE

synth:     $(SYNTH_NETLIST)
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
place:     $(BUILD)/place.odb
picture:   $(BUILD)/place.png

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

# Each stage reruns only when the content of its inputs changes. A sum file
# is rewritten only when the new sum differs, and the stage depends on it.
define content_sum
	@mkdir -p $(dir $(1))
	@sha256sum $(sort $(2)) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(BUILD)/sums/synth.sum: FORCE
	$(call content_sum,$@,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk)

$(BUILD)/sums/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call content_sum,$@,$(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_SCRIPTS))

$(BUILD)/sums/pdn.sum: $(BUILD)/floorplan.odb FORCE
	$(call content_sum,$@,$(BUILD)/floorplan.def flow/pdn.tcl $(LAYOUT_SCRIPTS))

$(BUILD)/sums/scan.sum: $(BUILD)/pdn.odb FORCE
	$(call content_sum,$@,$(BUILD)/pdn.def flow/scan.tcl $(LAYOUT_SCRIPTS))

$(BUILD)/sums/place.sum: $(BUILD)/scan.odb FORCE
	$(call content_sum,$@,$(BUILD)/scan.def flow/place.tcl $(LAYOUT_SCRIPTS))

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(SYNTH_NETLIST): $(BUILD)/sums/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@cat $(SYNTH_DIR)/cells_by_unit.txt

$(BUILD)/%.odb: $(BUILD)/sums/%.sum
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/$*.log flow/$*.tcl > /dev/null \
	    || (tail -30 $(BUILD)/logs/$*.log; exit 1)

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place.def IMAGE=$@ $(VIEWER) flow/picture.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

flow-check: $(BUILD)/place.odb
	@DEF=$(BUILD)/place.def $(VIEWER) flow/checks/floorplan_check.tcl > $(BUILD)/reports/floorplan_check.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|chain|utilization|floorplan check)' $(BUILD)/reports/floorplan_check.txt; \
	    exit $$status
