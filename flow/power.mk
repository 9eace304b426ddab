# ============================================================================
# power.mk
# Idle, ingest and report power of a routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Database and workload
# ----------------------------------------------------------------------------

# POWER_DATABASE is a prefix with .v and .spef beside it. POWER_ACTIVITY may
# name the activity folder of another run, whose nets must then match.
POWER_DATABASE    ?= $(METAL_DIR)/final
POWER_OUT         ?= $(BUILD)/power
POWER_ACTIVITY    ?= $(POWER_OUT)/activity
POWER_CASE        ?= random_l4_r2_8psk
POWER_IDLE_CYCLES ?= 2000
POWER_WINDOWS     ?= ingest report idle
POWER_TIME_LIMIT  ?= 900
POWER_PERIOD_FS   ?=

POWER_SIM      := $(POWER_OUT)/sim
POWER_SCOPE    := power_tb/dut
POWER_PLUSARGS := +case=$(POWER_CASE) +idle_cycles=$(POWER_IDLE_CYCLES) $(if $(POWER_PERIOD_FS),+period_fs=$(POWER_PERIOD_FS))
TT_LIB_FILES   := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),TT))

# The kit's clock gates have no Liberty function, so every ICG master runs
# on the zero-delay model of the scan check.
POWER_CLOCK_GATES := ICGx[0-9A-Za-z]+_ASAP7_75t_[A-Z]+
POWER_MODELS      := flow/checks/clock_gate_cell.sv $(foreach macro,$(MACROS),tb/models/$(macro).sv)

# Fixed bank figures that sign-off's workload power adds (specification,
# section 9), reported apart from the measured power
POWER_BANK_BUDGET ?= fakeram_256x64=3.0 fakeram_256x128=5.0 fakeram7_64x256=5.0

export TT_LIB_FILES

.PHONY: idle-power idle-power-activity idle-power-report idle-power-fault-activity idle-power-fault-gate

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

define power_inputs
	@for file in $(1); do \
	    [ -f $$file ] || { echo "idle-power: FAIL $$file does not exist"; exit 1; }; \
	done
endef

# Cell models come from the TT Liberty of all three flavours. The bench
# goes first, so that its time scale holds for the models and the netlist.
define power_models
	@rm -rf $(POWER_SIM) && mkdir -p $(POWER_SIM)/lib
	@for lib in $(TT_LIB_FILES); do zcat -f $$lib > $(POWER_SIM)/lib/$$(basename $$lib .gz) || exit 1; done
	@yosys -q -p "read_liberty -ignore_miss_func $(POWER_SIM)/lib/*.lib; write_verilog -noattr $(POWER_SIM)/cells.v"
	@python3 flow/power/netlist.py $(POWER_DATABASE).v --models $(POWER_SIM)/cells.v $(POWER_MODELS) \
	    --rename '$(POWER_CLOCK_GATES)=clock_gate_cell' --output $(POWER_SIM)/netlist.v \
	    --dropped $(POWER_SIM)/dropped.txt
	@printf '%s\n' flow/power/power_tb.sv $(POWER_SIM)/cells.v $(POWER_MODELS) $(POWER_SIM)/netlist.v \
	    > $(POWER_SIM)/files.f
endef

# A run passes when the bench says so before the time limit
define power_verdict
	status=$$?; grep '^power:' $(1); \
	if [ $$status -eq 124 ]; then echo "idle-power: FAIL the simulation ran past $(POWER_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^power: bench passed' $(1); then \
	    echo "idle-power: FAIL the simulation ended with status $$status ($(1))"; tail -5 $(1); exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Activity of each window
# ----------------------------------------------------------------------------

# A first run checks the whole workload and writes the window bounds. Each
# window then runs again with its activity written from its start, because
# the simulator keeps one activity file a run.
idle-power-activity:
	$(call power_inputs,$(POWER_DATABASE).v)
	$(power_models)
	@rm -rf $(POWER_OUT)/activity && mkdir -p $(POWER_OUT)/activity
	@timeout $(POWER_TIME_LIMIT) $(call GATE_SIMULATION,power_tb,$(POWER_SIM)/files.f) $(POWER_PLUSARGS) \
	    +schedule=$(POWER_OUT)/activity/schedule.txt > $(POWER_OUT)/activity/schedule.log 2>&1; \
	    $(call power_verdict,$(POWER_OUT)/activity/schedule.log)
	@for window in $(POWER_WINDOWS); do \
	    set -- $$(grep "^$$window " $(POWER_OUT)/activity/schedule.txt); \
	    [ $$# -eq 5 ] || { echo "idle-power: FAIL no $$window window in the schedule"; exit 1; }; \
	    log=$(POWER_OUT)/activity/$$window.log; \
	    timeout $(POWER_TIME_LIMIT) $(call GATE_SIMULATION,power_tb,$(POWER_SIM)/files.f) $(POWER_PLUSARGS) \
	        $(call GATE_ACTIVITY,$(POWER_OUT)/activity/$$window.saif,power_tb.dut,$$4) \
	        +window=$$window +from_fs=$$4 > $$log 2>&1; \
	    $(call power_verdict,$$log); \
	done

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

idle-power-report:
	$(call power_inputs,$(POWER_DATABASE).v $(POWER_DATABASE).spef $(POWER_ACTIVITY)/schedule.txt)
	$(power_models)
	@rm -rf $(POWER_OUT)/power && mkdir -p $(POWER_OUT)/power

	@for window in $(POWER_WINDOWS); do \
	    set -- $$(grep "^$$window " $(POWER_ACTIVITY)/schedule.txt); \
	    [ $$# -eq 5 ] || { echo "idle-power: FAIL no $$window window in the schedule"; exit 1; }; \
	    python3 flow/power/activity.py $(POWER_ACTIVITY)/$$window.saif --netlist $(POWER_DATABASE).v \
	        --dropped $(POWER_SIM)/dropped.txt --scope $(POWER_SCOPE) --length-fs $$(($$5 - $$4)) \
	        --summary $(POWER_OUT)/power/$${window}_activity.tsv || exit 1; \
	done

	@for window in $(POWER_WINDOWS); do \
	    log=$(POWER_OUT)/power/$$window.log; \
	    POWER_WINDOW=$$window POWER_NETLIST=$(POWER_DATABASE).v POWER_SPEF=$(POWER_DATABASE).spef \
	    POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY_FILE=$(POWER_ACTIVITY)/$$window.saif \
	    POWER_TABLE=$(POWER_OUT)/power/$$window.tsv POWER_TOTALS=$(POWER_OUT)/power/$${window}_totals.tsv \
	        $(LAYOUT) $(LAYOUT_LOG) $$log flow/power/power.tcl > /dev/null || { tail -20 $$log; exit 1; }; \
	    grep '^power:' $$log; \
	done

	@python3 flow/power/report.py --netlist $(POWER_DATABASE).v --spef $(POWER_DATABASE).spef \
	    --activity $(POWER_ACTIVITY) --dropped $(POWER_SIM)/dropped.txt \
	    --schedule $(POWER_ACTIVITY)/schedule.txt --tables $(POWER_OUT)/power --windows $(POWER_WINDOWS) \
	    --case $(POWER_CASE) --bank-budget $(POWER_BANK_BUDGET) \
	    --text $(POWER_OUT)/power.txt --table $(POWER_OUT)/power.tsv
	@sha256sum $(POWER_DATABASE).v $(POWER_DATABASE).spef > $(POWER_OUT)/database.sum
	@cat $(POWER_OUT)/power.txt
	@echo "idle-power: $(POWER_OUT)/power.txt, $(POWER_OUT)/power.tsv"

idle-power:
	$(call power_inputs,$(POWER_DATABASE).v $(POWER_DATABASE).spef)
	@$(MAKE) --no-print-directory idle-power-activity
	@$(MAKE) --no-print-directory idle-power-report

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

POWER_FAULT_DIR      ?= $(POWER_OUT)/faults
POWER_OTHER_DATABASE ?= $(ECO_DIR)/final
POWER_FAULT_GATE     ?= u_quant_gate\..*
POWER_FAULT_UNIT     ?= u_quant

# The activity of another netlist, here release 1.1, must be refused for
# its nets before any power is reported.
idle-power-fault-activity:
	@rm -rf $(POWER_FAULT_DIR)/activity && mkdir -p $(POWER_FAULT_DIR)/activity
	@$(MAKE) --no-print-directory idle-power-activity POWER_DATABASE=$(POWER_OTHER_DATABASE) \
	    POWER_OUT=$(POWER_FAULT_DIR)/activity/other POWER_WINDOWS=ingest
	@log=$(POWER_FAULT_DIR)/activity/report.log; \
	$(MAKE) --no-print-directory idle-power-report POWER_OUT=$(POWER_FAULT_DIR)/activity/checked \
	    POWER_ACTIVITY=$(POWER_FAULT_DIR)/activity/other/activity POWER_WINDOWS=ingest > $$log 2>&1; \
	status=$$?; grep 'FAIL' $$log; \
	if [ $$status -ne 0 ] && grep -q '^activity: FAIL nets of ingest.saif do not match the netlist' $$log; then \
	    echo "idle-power-fault-activity: PASS, the activity of $(POWER_OTHER_DATABASE).v is refused"; \
	else \
	    echo "idle-power-fault-activity: FAIL, status $$status without the net mismatch ($$log)"; exit 1; \
	fi

# One clock gate's enable is tied high in a copy of the netlist, which keeps
# the database's parasitics. Its unit's idle dynamic power must at least
# double and rise by 0.05 mW over the baseline run.
idle-power-fault-gate:
	$(call power_inputs,$(POWER_DATABASE).v $(POWER_DATABASE).spef)
	@if [ ! -f $(POWER_OUT)/power.tsv ] || ! sha256sum --status -c $(POWER_OUT)/database.sum 2>/dev/null; then \
	    $(MAKE) --no-print-directory idle-power || exit 1; \
	fi
	@rm -rf $(POWER_FAULT_DIR)/gate && mkdir -p $(POWER_FAULT_DIR)/gate
	@python3 tests/faults/clock_gate_enable_high.py $(POWER_DATABASE).v '$(POWER_FAULT_GATE)' \
	    $(POWER_FAULT_DIR)/gate/final.v
	@ln -s $(abspath $(POWER_DATABASE).spef) $(POWER_FAULT_DIR)/gate/final.spef
	@$(MAKE) --no-print-directory idle-power POWER_DATABASE=$(POWER_FAULT_DIR)/gate/final \
	    POWER_OUT=$(POWER_FAULT_DIR)/gate/run POWER_WINDOWS=idle > $(POWER_FAULT_DIR)/gate/run.log 2>&1 \
	    || { tail -20 $(POWER_FAULT_DIR)/gate/run.log; exit 1; }
	@base=$$(awk -F'\t' '$$1 == "idle" && $$2 == "unit" && $$3 == "$(POWER_FAULT_UNIT)" {print $$8}' $(POWER_OUT)/power.tsv); \
	fault=$$(awk -F'\t' '$$1 == "idle" && $$2 == "unit" && $$3 == "$(POWER_FAULT_UNIT)" {print $$8}' \
	    $(POWER_FAULT_DIR)/gate/run/power.tsv); \
	if [ -z "$$base" ] || [ -z "$$fault" ]; then \
	    echo "idle-power-fault-gate: FAIL no idle row of $(POWER_FAULT_UNIT)"; exit 1; \
	fi; \
	echo "idle-power-fault-gate: $(POWER_FAULT_UNIT) idle dynamic $$base mW, with the gate open $$fault mW"; \
	if awk -v base=$$base -v fault=$$fault 'BEGIN {exit !(fault >= 2 * base && fault - base >= 0.05)}'; then \
	    echo "idle-power-fault-gate: PASS"; \
	else \
	    echo "idle-power-fault-gate: FAIL, the open gate does not show"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Releases and the idle target
# ----------------------------------------------------------------------------

# Both hand-off databases are measured in make signoff. Release 2.0 must
# spend at least half of its idle power in leakage (specification,
# section 9). Release 1.2 is measured for comparison and has no target.
POWER_RELEASE_1_2     := $(BUILD)/power/release_1_2
POWER_RELEASE_2_0     := $(BUILD)/power/release_2_0
POWER_LEAKAGE_SHARE   := 0.5
POWER_CHECKS          := idle-power-release-1-2 idle-power-release-2-0 idle-power-fault-activity \
                         idle-power-gated-fault idle-target idle-target-fault

.PHONY: idle-power-release-1-2 idle-power-release-2-0 idle-power-gated-fault idle-target idle-target-fault

idle-power-release-1-2:
	@$(MAKE) --no-print-directory idle-power POWER_DATABASE=$(METAL_DIR)/final POWER_OUT=$(POWER_RELEASE_1_2)

idle-power-release-2-0:
	@$(MAKE) --no-print-directory idle-power POWER_DATABASE=$(GATED_DIR)/recovered POWER_OUT=$(POWER_RELEASE_2_0)

# A gate of release 2.0 held open must show in its unit's idle power.
idle-power-gated-fault:
	@$(MAKE) --no-print-directory idle-power-fault-gate POWER_DATABASE=$(GATED_DIR)/recovered \
	    POWER_OUT=$(POWER_RELEASE_2_0) POWER_FAULT_GATE='u_bcast\.u_gate\..*' POWER_FAULT_UNIT=u_bcast

# Leakage share of the idle power, from the table of a measured database
define idle_share
	awk -F'\t' -v label=$(2) -v floor=$(3) \
	    '$$1 == "idle" && $$2 == "total" && $$3 == "all" {found = 1; share = $$7 / $$9; \
	        printf "idle-target: %s idle %.3f mW, leakage %.3f mW, share %.1f%%\n", label, $$9, $$7, 100 * share} \
	    END {if (!found) {print "idle-target: FAIL no idle total in " FILENAME; exit 2} \
	        if (floor != "" && share < floor) {printf "idle-target: FAIL %s leakage share under %.0f%%\n", label, 100 * floor; exit 1}}' $(1)
endef

idle-target:
	@$(call idle_share,$(POWER_RELEASE_1_2)/power.tsv,release-1.2,)
	@$(call idle_share,$(POWER_RELEASE_2_0)/power.tsv,release-2.0,$(POWER_LEAKAGE_SHARE))

# The rule applied to release 1.2, which is not gated, must fail.
idle-target-fault:
	@if $(call idle_share,$(POWER_RELEASE_1_2)/power.tsv,release-1.2,$(POWER_LEAKAGE_SHARE)); then \
	    echo "idle-target-fault: FAIL, the target passed release 1.2"; exit 1; \
	fi; \
	echo "idle-target-fault: the target refuses release 1.2, as it must"

# ----------------------------------------------------------------------------
# Worst node of the static drop
# ----------------------------------------------------------------------------

# The worst node of each rail in a sign-off run's drop analysis, and the
# power of the cells around it. IR_RUN is the run's output folder.
IR_RUN ?= $(SO_OUT)/csi_engine_mended_recovered

.PHONY: ir-hotspot

ir-hotspot:
	@for rail in VDD VSS; do python3 flow/power/ir_hotspot.py $(IR_RUN) $$rail || exit 1; done
