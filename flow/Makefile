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
GDS_WRITER  ?= klayout -zz -r flow/gds.py

VIEWS         := $(BUILD)/views
VIEW_FILES    := $(addprefix $(VIEWS)/$(DESIGN_TOP),.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef _func.sdc _shift.sdc)

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
HOOKS         := $(LAYOUT_HOOKS)

export BUILD VIEWS DESIGN_TOP FUNC_SDC SHIFT_SDC RTL_FILES SYNTH_DIR SYNTH_NETLIST HOOKS THREADS

LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl flow/extraction.tcl flow/kit.mk tools/tools.mk $(FUNC_SDC) \
                  $(wildcard $(LAYOUT_HOOKS)/*.tcl)

.PHONY: synth floorplan pdn scan place cts route finish gds views picture flow-check \
        route-check vt-check equivalence scan-check cell-origins bank-lead bank-lead-fault \
        timing-classes timer-correlation clock-slew clock-slew-fault handoff-timing region-density region-density-fault FORCE

synth:     $(SYNTH_NETLIST)
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb
finish:    $(BUILD)/final.odb
gds:       $(BUILD)/final.gds
views:     $(VIEW_FILES)
picture:   $(BUILD)/place.png

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

# Each stage reruns only when the content of its inputs changes. A sum file
# is rewritten only when the new sum differs, and the stage depends on it.
# The new sum takes the shell's process number, because test lanes that
# run side by side recompute the sums of the inputs that they share.
define content_sum
	@mkdir -p $(dir $(1))
	@sha256sum $(sort $(2)) > $(1).new.$$$$ || exit 1; \
	    if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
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

$(BUILD)/sums/cts.sum: $(BUILD)/place.odb FORCE
	$(call content_sum,$@,$(BUILD)/place.def flow/cts.tcl $(LAYOUT_SCRIPTS))

$(BUILD)/sums/route.sum: $(BUILD)/cts.odb FORCE
	$(call content_sum,$@,$(BUILD)/cts.def flow/route.tcl $(LAYOUT_SCRIPTS))

$(BUILD)/sums/finish.sum: $(BUILD)/route.odb FORCE
	$(call content_sum,$@,$(BUILD)/route.def flow/finish.tcl $(LAYOUT_SCRIPTS))

$(BUILD)/sums/gds.sum: $(BUILD)/final.odb FORCE
	$(call content_sum,$@,$(BUILD)/final.def flow/gds.py flow/kit.mk)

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

# The finish stage saves the final database, its netlist and parasitics.
$(BUILD)/final.odb: $(BUILD)/sums/finish.sum
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/finish.log flow/finish.tcl > /dev/null \
	    || (tail -30 $(BUILD)/logs/finish.log; exit 1)

$(BUILD)/final.gds: $(BUILD)/sums/gds.sum
	$(GDS_WRITER) -rd def_file=$(BUILD)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd cells="$(CELL_GDS)" > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)
	@grep '^gds:' $(BUILD)/logs/gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views come from the database that the leakage recovery writes.
# VIEW_SOURCE=final takes the closed database before recovery.
VIEW_SOURCE    ?= recovered
VIEW_DATABASE  := $(BUILD)/$(VIEW_SOURCE)
VIEW_CORNERS   := ss ff
VIEW_COMMITTED := $(DESIGN_TOP).lef $(DESIGN_TOP)_ss.lib $(DESIGN_TOP)_ff.lib
export VIEW_SOURCE

.PHONY: views-commit views-ports

$(BUILD)/sums/views_lef.sum: $(VIEW_DATABASE).odb FORCE
	$(call content_sum,$@,$(VIEW_DATABASE).def flow/views.tcl flow/kit.mk)

$(BUILD)/sums/views_lib.sum: $(VIEW_DATABASE).odb $(BUILD)/view_func.sdc FORCE
	$(call content_sum,$@,$(VIEW_DATABASE).def $(VIEW_DATABASE).spef $(BUILD)/view_func.sdc \
	    flow/views.tcl flow/kit.mk)

$(BUILD)/sums/views_sdc.sum: $(VIEW_DATABASE).odb FORCE
	$(call content_sum,$@,$(VIEW_DATABASE).def $(VIEW_DATABASE).spef $(FUNC_SDC) $(SHIFT_SDC) \
	    flow/views.tcl flow/kit.mk)

# ----------------------------------------------------------------------------
# Copies of the database's own files
# ----------------------------------------------------------------------------

$(VIEWS)/$(DESIGN_TOP).gds: $(VIEW_DATABASE).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_TOP).v: $(VIEW_DATABASE).odb
	@mkdir -p $(VIEWS)
	cp $(VIEW_DATABASE).v $@

# The kit's extraction rules hold one RC corner, so the SPEF of every corner
# is the one extraction of the database.
$(VIEWS)/$(DESIGN_TOP)_%.spef: $(VIEW_DATABASE).odb
	@mkdir -p $(VIEWS)
	cp $(VIEW_DATABASE).spef $@

# ----------------------------------------------------------------------------
# Abstract, timing models and mode constraints
# ----------------------------------------------------------------------------

$(VIEWS)/$(DESIGN_TOP).lef: $(BUILD)/sums/views_lef.sum
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW=lef $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/views_lef.log flow/views.tcl > /dev/null \
	    || (tail -20 $(BUILD)/logs/views_lef.log; exit 1)

# Timing models come from the functional constraints without the driving
# cell of the inputs.
$(BUILD)/view_func.sdc: $(FUNC_SDC)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN_TOP)_%.lib: $(BUILD)/sums/views_lib.sum
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW=liberty CORNER=$* VIEW_SDC=$(BUILD)/view_func.sdc \
	    $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/views_$*.log flow/views.tcl > /dev/null \
	    || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)

$(VIEWS)/$(DESIGN_TOP)_%.sdc: $(BUILD)/sums/views_sdc.sum
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW=sdc MODE=$* $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/views_$*.log flow/views.tcl > /dev/null \
	    || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)

# The abstract and both timing models are kept in views/, where sign-off
# compares them with the ones just built.
views-commit: $(addprefix $(VIEWS)/,$(VIEW_COMMITTED))
	@mkdir -p views
	cp $^ views/

# ----------------------------------------------------------------------------
# Model timing of the ports
# ----------------------------------------------------------------------------

# Each Liberty model is timed in a wrapper under the port budgets, beside
# the database under the same constraints and beside sign-off's timing of
# the same ports at that corner, from a run of the slack checks on the same
# database (VIEW_SIGNOFF). The mean clock arrivals come from a whole run
# (VIEW_ARRIVALS), because a run of the slack checks alone does not measure
# them. The database session also times the paths between the clocks.
VIEW_SIGNOFF  ?= build/signoff/views-slack
VIEW_ARRIVALS ?= build/signoff/full
VIEW_FIGURE    = $$(python3 -c 'import json, sys; print(1000 * json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
                     $(VIEW_ARRIVALS)/report.json $(1))

views-ports: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib) $(VIEWS)/$(DESIGN_TOP)_func.sdc
	@python3 -c 'import json, sys; a, b = (json.load(open(f + "/report.json"))["inputs"] for f in sys.argv[1:]); \
	    layouts = [k for k in a if k.endswith(".def")]; \
	    sys.exit(0 if layouts and all(a[k] == b.get(k) for k in layouts) else "views: the sign-off runs timed other layouts")' \
	    $(VIEW_SIGNOFF) $(VIEW_ARRIVALS)
	@for corner in $(VIEW_CORNERS); do \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    export CORNER=$$corner VIEW_SDC=$(VIEWS)/$(DESIGN_TOP)_func.sdc \
	        CORE_ARRIVAL=$(call VIEW_FIGURE,clock_arrival_core_clk_func_$${upper}_ns) \
	        AXI_ARRIVAL=$(call VIEW_FIGURE,clock_arrival_axi_clk_func_$${upper}_ns); \
	    VIEW=timing $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/views_timing_$$corner.log flow/views.tcl > /dev/null \
	        || { tail -20 $(BUILD)/logs/views_timing_$$corner.log; exit 1; }; \
	    VIEW=ports MODEL_LIB=$(VIEWS)/$(DESIGN_TOP)_$$corner.lib NETLIST=$(VIEW_DATABASE).v \
	        SIGNOFF_FACTS=$(VIEW_SIGNOFF)/timing/func/$$upper/sta.tsv \
	        $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/views_ports_$$corner.log flow/views.tcl > /dev/null \
	        || { tail -20 $(BUILD)/logs/views_ports_$$corner.log; exit 1; }; \
	    echo "== $$upper"; cat $(VIEWS)/ports_$$corner/crossings.txt; \
	    echo "views: $(VIEWS)/ports_$$corner/compare.tsv"; \
	done

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place.def IMAGE=$@ $(VIEWER) flow/picture.tcl

# The picture of the README, cut to a few colours to stay small. The
# release run draws the pictures into PICTURES under the build folder and
# compares them there with the committed ones.
PICTURES ?= doc

$(PICTURES)/layout.png: $(BUILD)/final.odb flow/picture.tcl
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final.def IMAGE=$(BUILD)/final.png ROUTED=1 \
	    RESOLUTION=0.3 $(VIEWER) flow/picture.tcl
	convert $(BUILD)/final.png -colors 48 $@

# The placement by unit for the integration notes, from the hand-off database
doc/placement_units.png: $(VIEW_DATABASE).odb flow/picture_units.tcl
	@mkdir -p $(BUILD)/logs
	DEF=$(VIEW_DATABASE).def DRAWING=$(BUILD)/placement_units.mvg $(VIEWER) flow/picture_units.tcl \
	    > $(BUILD)/logs/picture_units.log 2>&1 || (tail -20 $(BUILD)/logs/picture_units.log; exit 1)
	@grep '^picture:' $(BUILD)/logs/picture_units.log
	convert +antialias mvg:$(BUILD)/placement_units.mvg -colors 32 \
	    -set comment "Generated by make doc/placement_units.png from the $(VIEW_SOURCE) database" $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

route-check: $(BUILD)/route.odb
	python3 flow/checks/route_check.py $(BUILD)

vt-check: $(BUILD)/final.odb
	@DEF=$(BUILD)/final.def $(VIEWER) flow/checks/vt_mix.tcl > $(BUILD)/reports/vt_mix.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|SLVT|LVT|RVT|vt mix)' $(BUILD)/reports/vt_mix.txt; exit $$status

# Placed cells by origin, for the run records
cell-origins: $(BUILD)/final.odb flow/cell_origins.tcl flow/cell_origins.py
	@DEF=$(BUILD)/final.def OUT=$(BUILD)/reports/cell_origins.tsv $(VIEWER) flow/cell_origins.tcl \
	    > $(BUILD)/logs/cell_origins.log 2>&1 || (tail -5 $(BUILD)/logs/cell_origins.log; exit 1)
	python3 flow/cell_origins.py $(SYNTH_NETLIST) $(BUILD)/reports/cell_origins.tsv \
	    > $(BUILD)/reports/cell_origins.txt
	@cat $(BUILD)/reports/cell_origins.txt

# Row density by floorplan region of a placed DEF, for the records
region-density: flow/checks/region_density.tcl
	@mkdir -p $(BUILD)/reports
	@DEF=$(REGION_DEF) $(VIEWER) flow/checks/region_density.tcl > $(BUILD)/reports/region_density.log 2>&1 \
	    || { tail -5 $(BUILD)/reports/region_density.log; exit 1; }
	@sed -n '/^region /,$$p' $(BUILD)/reports/region_density.log | tee $(BUILD)/reports/region_density.txt
	@grep -q '^all ' $(BUILD)/reports/region_density.txt || { echo "region-density: FAIL no table"; exit 1; }

# One region's cells left out, and the totals check must fail
region-density-fault: flow/checks/region_density.tcl
	@REGION_DROP=lane_array DEF=$(REGION_DEF) $(VIEWER) flow/checks/region_density.tcl \
	    > $(BUILD)/reports/region_density_fault.log 2>&1; result=$$?; \
	grep '^FAIL' $(BUILD)/reports/region_density_fault.log; \
	if [ $$result -eq 0 ]; then echo "region-density-fault: FAIL, the totals check passed a dropped region"; exit 1; fi; \
	grep -q '^FAIL region density: regions hold' $(BUILD)/reports/region_density_fault.log \
	    || { echo "region-density-fault: FAIL, the check failed, but not on the totals"; exit 1; }; \
	echo "region-density-fault: the check fails on a region left out, as it must"

flow-check: $(BUILD)/place.odb
	@DEF=$(BUILD)/place.def $(VIEWER) flow/checks/floorplan_check.tcl > $(BUILD)/reports/floorplan_check.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|chain|utilization|floorplan check)' $(BUILD)/reports/floorplan_check.txt; \
	    exit $$status

# Clock lead of each bank against the registers that launch its inputs, at
# SS and FF, one corner a session, on a routed database with its parasitics.
# bank-lead-fault hangs one bank's gate below the register tree, and the
# check must fail on it.
LEAD_DATABASE ?= $(VIEW_SOURCE)
LEAD_CORNERS  := ss ff
BANK_COUNT    := 13
LEAD_REPORTS  := $(BUILD)/reports/bank_lead

bank-lead: $(BUILD)/$(LEAD_DATABASE).odb flow/checks/bank_lead.tcl
	@mkdir -p $(LEAD_REPORTS) $(BUILD)/logs
	@status=0; for corner in $(LEAD_CORNERS); do \
	    report=$(LEAD_REPORTS)/$(LEAD_DATABASE)_$$corner.txt; \
	    LEAD_DATABASE=$(LEAD_DATABASE) CORNER=$$corner BANK_COUNT=$(BANK_COUNT) \
	        $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/bank_lead_$$corner.log flow/checks/bank_lead.tcl > /dev/null; \
	    result=$$?; grep -E '^(FAIL|bank|u_)' $(BUILD)/logs/bank_lead_$$corner.log > $$report; cat $$report; \
	    grep -q '^bank lead: .* banks lead' $$report || result=1; \
	    [ $$result -eq 0 ] || status=1; \
	done; exit $$status

bank-lead-fault: $(BUILD)/$(LEAD_DATABASE).odb flow/checks/bank_lead.tcl
	@mkdir -p $(LEAD_REPORTS) $(BUILD)/logs
	@report=$(LEAD_REPORTS)/$(LEAD_DATABASE)_fault.txt; \
	LEAD_DATABASE=$(LEAD_DATABASE) CORNER=ss BANK_COUNT=$(BANK_COUNT) FAULT=lag \
	    $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/bank_lead_fault.log flow/checks/bank_lead.tcl > /dev/null; \
	result=$$?; grep -E '^(FAIL|fault|bank)' $(BUILD)/logs/bank_lead_fault.log > $$report; cat $$report; \
	if [ $$result -eq 0 ]; then echo "bank-lead-fault: FAIL, the check passed a bank clocked below the register tree"; exit 1; fi; \
	grep -q '^FAIL bank lead: .* is clocked .* after' $$report \
	    || { echo "bank-lead-fault: FAIL, the check failed, but not on the lag"; exit 1; }; \
	echo "bank-lead-fault: the check fails on a bank gate hung below the register tree, as it must"

# Worst paths by class and the clock arrivals of one database, for the run
# records. A database without a SPEF is routed globally first.
CLASS_DATABASE ?= route

timing-classes: $(BUILD)/$(CLASS_DATABASE).odb flow/checks/timing_classes.tcl flow/checks/timing_classes.py
	@mkdir -p $(BUILD)/logs
	CLASS_DATABASE=$(CLASS_DATABASE) $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/classes_$(CLASS_DATABASE).log \
	    flow/checks/timing_classes.tcl > /dev/null || (tail -20 $(BUILD)/logs/classes_$(CLASS_DATABASE).log; exit 1)
	python3 flow/checks/timing_classes.py $(BUILD)/reports/classes_$(CLASS_DATABASE) \
	    | tee $(BUILD)/reports/classes_$(CLASS_DATABASE).txt; exit $${PIPESTATUS[0]}

# The layout session's endpoint slacks against those of a sign-off run of
# the same database, setup at SS and hold at FF, one corner a session
CORRELATION_DATABASE ?= $(VIEW_SOURCE)
CORRELATION_SIGNOFF  ?= build/signoff/full
CORRELATION_OUT      := $(BUILD)/reports/correlation_$(CORRELATION_DATABASE)

timer-correlation: $(BUILD)/$(CORRELATION_DATABASE).odb flow/checks/timer_correlation.tcl flow/checks/timer_correlation.py
	@mkdir -p $(BUILD)/logs
	@for corner in ss ff; do \
	    CORRELATION_CORNER=$$corner CORRELATION_DATABASE=$(BUILD)/$(CORRELATION_DATABASE).odb \
	    CORRELATION_SPEF=$(BUILD)/$(CORRELATION_DATABASE).spef CORRELATION_OUTPUT=$(CORRELATION_OUT) \
	        $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/correlation_$$corner.log flow/checks/timer_correlation.tcl \
	        > /dev/null || { tail -20 $(BUILD)/logs/correlation_$$corner.log; exit 1; }; \
	done
	python3 flow/checks/timer_correlation.py $(CORRELATION_OUT) $(CORRELATION_SIGNOFF) \
	    | tee $(CORRELATION_OUT).txt; exit $${PIPESTATUS[0]}

# Slew at every register and bank clock pin of a routed database, at SS,
# TT and FF in both modes, one session each. Register clock pins are held
# to sign-off's limit for clock slew, which it applies to them alone, and
# bank clock pins to the banks' Liberty limit. clock-slew-fault sets a
# limit that the trees cannot meet, and the check must fail on it.
SLEW_DATABASE         ?= $(VIEW_SOURCE)
CLOCK_SLEW_LIMIT      ?= 60
BANK_CLOCK_SLEW_LIMIT ?= 227

clock-slew: $(BUILD)/$(SLEW_DATABASE).odb flow/checks/clock_slew.tcl
	@mkdir -p $(BUILD)/logs
	@status=0; for corner in ss tt ff; do for mode in func shift; do \
	    log=$(BUILD)/logs/clock_slew_$${corner}_$$mode.log; \
	    SLEW_DATABASE=$(SLEW_DATABASE) CORNER=$$corner MODE=$$mode CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	        BANK_CLOCK_SLEW_LIMIT=$(BANK_CLOCK_SLEW_LIMIT) \
	        $(LAYOUT) $(LAYOUT_LOG) $$log flow/checks/clock_slew.tcl > /dev/null || status=1; \
	    grep -q '^clock slew: ' $$log || { echo "clock-slew: FAIL no figure in $$log"; status=1; }; \
	    grep -E '^(FAIL|clock slew)' $$log; \
	done; done; exit $$status

clock-slew-fault: $(BUILD)/$(SLEW_DATABASE).odb flow/checks/clock_slew.tcl
	@mkdir -p $(BUILD)/logs
	@log=$(BUILD)/logs/clock_slew_fault.log; \
	SLEW_DATABASE=$(SLEW_DATABASE) CORNER=ss MODE=func CLOCK_SLEW_LIMIT=10 BANK_CLOCK_SLEW_LIMIT=$(BANK_CLOCK_SLEW_LIMIT) \
	    $(LAYOUT) $(LAYOUT_LOG) $$log flow/checks/clock_slew.tcl > /dev/null; \
	result=$$?; grep -E '^(FAIL|clock slew)' $$log; \
	if [ $$result -eq 0 ]; then echo "clock-slew-fault: FAIL, the check passed a 10 ps limit"; exit 1; fi; \
	grep -q '^FAIL clock slew: .* over 10.0 ps' $$log \
	    || { echo "clock-slew-fault: FAIL, the check failed, but not on the limit"; exit 1; }; \
	echo "clock-slew-fault: the check fails on a limit of 10 ps, as it must"

# The hand-off's DEF and SPEF timed by the open timer under the committed
# constraints, at SS and FF in both modes, one session each
HANDOFF_DATABASE ?= $(VIEW_SOURCE)

handoff-timing: $(BUILD)/$(HANDOFF_DATABASE).odb flow/checks/handoff_timing.tcl
	@mkdir -p $(BUILD)/logs
	@status=0; for corner in ss ff; do for mode in func shift; do \
	    log=$(BUILD)/logs/handoff_timing_$(subst /,_,$(HANDOFF_DATABASE))_$${corner}_$$mode.log; \
	    HANDOFF_DATABASE=$(HANDOFF_DATABASE) CORNER=$$corner MODE=$$mode \
	        $(VIEWER) -threads 4 flow/checks/handoff_timing.tcl > $$log 2>&1 || status=1; \
	    grep -q '^handoff timing: ' $$log || { echo "handoff-timing: FAIL no figure in $$log"; status=1; }; \
	    grep -E '^(FAIL|handoff timing|handoff crossing)' $$log; \
	done; done; exit $$status

# The skew that the clock pins may have, from the hand-off's worst paths
# between the clocks (setup at SS, hold at FF), after make handoff-timing
HANDOFF_LOGS = $(foreach corner,ss ff,$(BUILD)/logs/handoff_timing_$(subst /,_,$(HANDOFF_DATABASE))_$(corner)_func.log)
SKEW_FAULT   = $(BUILD)/faults/skew_window

.PHONY: skew-window skew-window-fault

skew-window:
	python3 flow/checks/skew_window.py $(HANDOFF_LOGS)

# The fast corner's log without its hold path from core_clk to axi_clk
skew-window-fault:
	@mkdir -p $(SKEW_FAULT)
	@cp $(word 1,$(HANDOFF_LOGS)) $(SKEW_FAULT)/ss.log
	@grep -v '^handoff crossing: FF hold core_clk -> axi_clk ' $(word 2,$(HANDOFF_LOGS)) > $(SKEW_FAULT)/ff.log
	@if python3 flow/checks/skew_window.py $(SKEW_FAULT)/ss.log $(SKEW_FAULT)/ff.log > $(SKEW_FAULT)/out.txt 2>&1; then \
	    echo "skew-window-fault: FAIL, the window was given without a hold path"; exit 1; fi; \
	grep -q 'no FF hold path from core_clk to axi_clk' $(SKEW_FAULT)/out.txt \
	    || { cat $(SKEW_FAULT)/out.txt; echo "skew-window-fault: FAIL, another reason"; exit 1; }; \
	echo "skew-window-fault: the window fails without a hold path, as it must"

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The last netlist of the flow is proved against the RTL with scan held off.
EQUIVALENCE_NETLIST       ?= $(BUILD)/route.v
EQUIVALENCE_CLOCKS        := core_clk axi_clk
EQUIVALENCE_RESETS        := core_rst_n: 0, axi_rst_n: 0
EQUIVALENCE_RESET_CYCLES  := 8
EQUIVALENCE_REMOVED_PORTS := scan_out
EQUIVALENCE_BUDGET_S      := 1800
export EQUIVALENCE_CLOCKS EQUIVALENCE_RESETS EQUIVALENCE_RESET_CYCLES \
       EQUIVALENCE_REMOVED_PORTS EQUIVALENCE_BUDGET_S

equivalence: $(BUILD)/route.odb
	$(EQUIVALENCE) $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/stages $(BUILD)/equivalence

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# Cell models are made from the kit's Liberty, which gives each flop a
# clocked process, so the zero-delay clock tree cannot race the data.
SCAN_SIM     := $(BUILD)/scan_shift
SCAN_NETLIST ?= $(BUILD)/route.v
SCAN_CHAINS  ?= $(BUILD)/reports/scan_chains.txt
SCAN_MODELS  := flow/checks/clock_gate_cell.sv \
                $(foreach macro,$(MACROS),tb/models/$(macro).sv)

$(SCAN_SIM)/cells.v: flow/kit.mk
	@mkdir -p $(SCAN_SIM)/lib
	for lib in $(SS_LIB_FILES); do zcat -f $$lib > $(SCAN_SIM)/lib/$$(basename $$lib .gz); done
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_SIM)/lib/*.lib; write_verilog -noattr $@"

scan-check: $(SCAN_SIM)/cells.v $(BUILD)/route.odb
	sed -E 's/\bICGx[0-9A-Za-z]+_ASAP7_75t_[A-Z]+\b/clock_gate_cell/' $(SCAN_NETLIST) > $(SCAN_SIM)/netlist.v
	printf '%s\n' $(SCAN_SIM)/cells.v $(SCAN_MODELS) $(SCAN_SIM)/netlist.v \
	    flow/checks/scan_shift_tb.sv > $(SCAN_SIM)/files.f
	$(call GATE_SIMULATION,scan_shift_tb,$(SCAN_SIM)/files.f) \
	    $$(awk 'NR > 1 {printf "+length%d=%d ", $$1, $$3}' $(SCAN_CHAINS)) \
	    > $(SCAN_SIM)/sim.log 2>&1; status=$$?; grep '^scan:' $(SCAN_SIM)/sim.log; \
	    [ $$status -eq 0 ] && grep -q 'every chain delivered' $(SCAN_SIM)/sim.log
