# ============================================================================
# release_1_2.mk
# Release 1.2 metal-only change on the release 1.1 database
# ============================================================================

METAL_DIR    := $(BUILD)/metal
METAL_SOURCE := $(METAL_DIR)/source
METAL_PATCH  := eco/patch/release_1_2.patch
METAL_MAP    := eco/patch/release_1_2.map

METAL_DESIGN    := $(METAL_DIR)/design.json
METAL_RTL_FILES  = $(addprefix $(METAL_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Register addresses and handshake states of the map, so that the
# simulation of the mapping takes reads of every register
METAL_BUS := --bus s_axi_araddr:12:0x000,0x004,0x008,0x00C,0x010,0x014,0x018 \
             --state 'u_axi.read_ready$$_DFF_P_=0.9' --state 'u_axi_sync.reset$$_DFF_P_=0.1' \
             --state 'u_axi_sync.reset_early$$_DFF_P_=0.1' --state 'u_core_sync.reset$$_DFF_P_=0.2'

METAL_SCRIPTS := eco/spare_edit.tcl eco/session.tcl flow/settings.tcl flow/kit.mk tools/tools.mk \
                 $(FUNC_SDC) $(SHIFT_SDC)

export METAL_DIR

.PHONY: metal-source metal-synth metal-map metal-trial metal-route metal metal-gds metal-views \
        metal-views-compare metal-views-commit metal-checks metal-fingerprint metal-flow-check metal-vt-check \
        metal-scan-check metal-spare-check metal-equivalence metal-synth-equivalence metal-xcheck \
        metal-random-start metal-units metal-bench doc/metal_spares.png

metal-source: $(METAL_DESIGN)
metal-synth:  $(METAL_DIR)/synth/synth.v
metal-map:    $(METAL_DIR)/edits.tcl
metal-trial:  $(METAL_DIR)/trial/verdict.txt
metal-route:  $(METAL_DIR)/final.odb
metal-gds:    $(METAL_DIR)/final.gds
metal:        metal-gds

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

$(METAL_DIR)/sums/source.sum: $(ECO_DESIGN) FORCE
	$(call content_sum,$@,$(METAL_PATCH) $(ECO_DIR)/sums/source.sum)

$(METAL_DIR)/sums/synth.sum: $(METAL_DESIGN) FORCE
	$(call content_sum,$@,$(METAL_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk)

$(METAL_DIR)/sums/connectivity.sum: $(ECO_DIR)/final.odb FORCE
	$(call content_sum,$@,$(ECO_DIR)/final.def eco/connectivity.tcl)

$(METAL_DIR)/sums/map.sum: $(METAL_DIR)/synth/synth.v $(METAL_DIR)/connectivity.txt FORCE
	$(call content_sum,$@,$(METAL_DIR)/synth/synth.v $(METAL_DIR)/connectivity.txt $(METAL_MAP) \
	    eco/spare_map.py eco/cones.py eco/release_1_2.mk flow/kit.mk)

$(METAL_DIR)/sums/trial.sum: $(METAL_DIR)/edits.tcl FORCE
	$(call content_sum,$@,$(ECO_DIR)/final.def $(ECO_DIR)/final.spef $(METAL_DIR)/edits.tcl \
	    eco/trial.tcl eco/trial.py eco/metal.tcl eco/metal_timing.tcl $(METAL_SCRIPTS) $(LAYOUT_SCRIPTS))

$(METAL_DIR)/sums/route.sum: $(METAL_DIR)/trial/verdict.txt FORCE
	$(call content_sum,$@,$(ECO_DIR)/final.def $(METAL_DIR)/edits.tcl $(METAL_DIR)/nets.txt \
	    eco/metal.tcl eco/metal_timing.tcl $(FINGERPRINT) $(METAL_SCRIPTS) $(LAYOUT_SCRIPTS))

$(METAL_DIR)/sums/gds.sum: $(METAL_DIR)/final.odb FORCE
	$(call content_sum,$@,$(METAL_DIR)/final.def flow/gds.py flow/kit.mk)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The release 1.1 copy with the second patch on top
$(METAL_DESIGN): $(METAL_DIR)/sums/source.sum
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(METAL_SOURCE)/
	patch -s -p1 -d $(METAL_SOURCE) < $(METAL_PATCH)
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
	    prefix = os.path.relpath(sys.argv[2]); \
	    design["files"] = [os.path.join(prefix, name) for name in design["files"]]; \
	    design["bench"]["files"] = [os.path.join(prefix, name) for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [os.path.join(prefix, name) for name in design["bench"]["data"]]; \
	    design["model"] = os.path.join(prefix, design["model"]); \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(METAL_SOURCE)/design.json $(METAL_SOURCE) $@

# ----------------------------------------------------------------------------
# Synthesis and spare mapping
# ----------------------------------------------------------------------------

$(METAL_DIR)/synth/synth.v: $(METAL_DIR)/sums/synth.sum
	@mkdir -p $(METAL_DIR)/synth
	SYNTH_DIR=$(METAL_DIR)/synth RTL_FILES="$(METAL_RTL_FILES)" $(SYNTH) > $(METAL_DIR)/synth/synth.log 2>&1 \
	    || (tail -20 $(METAL_DIR)/synth/synth.log; exit 1)

$(METAL_DIR)/connectivity.txt: $(METAL_DIR)/sums/connectivity.sum
	@mkdir -p $(METAL_DIR)/logs
	ECO_INPUT=$(ECO_DIR)/final.odb CONNECTIVITY=$@ \
	    $(LAYOUT) $(LAYOUT_LOG) $(METAL_DIR)/logs/connectivity.log eco/connectivity.tcl > /dev/null \
	    || (tail -20 $(METAL_DIR)/logs/connectivity.log; exit 1)

$(METAL_DIR)/edits.tcl: $(METAL_DIR)/sums/map.sum
	@mkdir -p $(METAL_DIR)/reports
	python3 eco/spare_map.py --liberty $(SS_LIB_FILES) --macro-liberty $(MACRO_LIB_FILES) \
	    --base $(METAL_DIR)/connectivity.txt --new $(METAL_DIR)/synth/synth.v --mapping $(METAL_MAP) \
	    $(ECO_HOLDS) $(METAL_BUS) --tcl $@ --nets $(METAL_DIR)/nets.txt --report $(METAL_DIR)/reports/map.txt

# ----------------------------------------------------------------------------
# Trial
# ----------------------------------------------------------------------------

# The mapping is timed with placement estimates, corrected by the release
# 1.1 extraction, and then routed and extracted in metal alone on a scratch
# copy, before the database changes. The routed result decides whether any
# flavour swap may stand.
$(METAL_DIR)/trial/verdict.txt: override THREADS := 4
$(METAL_DIR)/trial/verdict.txt: $(METAL_DIR)/sums/trial.sum
	@mkdir -p $(METAL_DIR)/trial
	rm -f $@
	TRIAL_PART=routed TRIAL_INPUT=$(ECO_DIR)/final TRIAL_DIR=$(METAL_DIR)/trial SPARE_EDITS=$(METAL_DIR)/edits.tcl \
	    $(LAYOUT) $(LAYOUT_LOG) $(METAL_DIR)/logs/trial_routed.log eco/trial.tcl > /dev/null \
	    || (tail -20 $(METAL_DIR)/logs/trial_routed.log; exit 1)
	TRIAL_PART=estimate TRIAL_INPUT=$(ECO_DIR)/final TRIAL_DIR=$(METAL_DIR)/trial SPARE_EDITS=$(METAL_DIR)/edits.tcl \
	    $(LAYOUT) $(LAYOUT_LOG) $(METAL_DIR)/logs/trial_estimate.log eco/trial.tcl > /dev/null \
	    || (tail -20 $(METAL_DIR)/logs/trial_estimate.log; exit 1)
	rm -rf $(METAL_DIR)/trial/metal
	mkdir -p $(METAL_DIR)/trial/metal/reports
	grep -v '^    {swap ' $(METAL_DIR)/edits.tcl > $(METAL_DIR)/trial/metal/edits.tcl
	ECO_INPUT=$(ECO_DIR)/final.odb SPARE_EDITS=$(METAL_DIR)/trial/metal/edits.tcl TOUCHED_NETS=$(METAL_DIR)/nets.txt \
	    METAL_DIR=$(METAL_DIR)/trial/metal $(LAYOUT) $(LAYOUT_LOG) $(METAL_DIR)/logs/trial_metal.log eco/metal.tcl > /dev/null \
	    || (tail -30 $(METAL_DIR)/logs/trial_metal.log; exit 1)
	SPARE_EDITS=$(METAL_DIR)/trial/metal/edits.tcl METAL_DIR=$(METAL_DIR)/trial/metal \
	    $(LAYOUT) $(LAYOUT_LOG) $(METAL_DIR)/logs/trial_metal_timing.log eco/metal_timing.tcl > /dev/null; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo 0; \
	    elif grep -q 'checks under a guard' $(METAL_DIR)/logs/trial_metal_timing.log; then echo 1; \
	    else echo "timing ended with status $$status"; fi > $(METAL_DIR)/trial/metal/status.txt
	rm -f $(METAL_DIR)/trial/metal/final.odb $(METAL_DIR)/trial/metal/final.def $(METAL_DIR)/trial/metal/final.spef
	python3 eco/trial.py $(METAL_DIR)/trial > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------------

# The release 1.1 database must match its fingerprint before its metal
# changes.
$(METAL_DIR)/final.odb: override THREADS := 4
$(METAL_DIR)/final.odb: $(METAL_DIR)/sums/route.sum
	python3 eco/fingerprint.py check $(ECO_DIR)/final.def $(FINGERPRINT)
	ECO_INPUT=$(ECO_DIR)/final.odb SPARE_EDITS=$(METAL_DIR)/edits.tcl TOUCHED_NETS=$(METAL_DIR)/nets.txt \
	    $(LAYOUT) $(LAYOUT_LOG) $(METAL_DIR)/logs/metal.log eco/metal.tcl > /dev/null \
	    || (tail -30 $(METAL_DIR)/logs/metal.log; exit 1)
	@grep '^metal:' $(METAL_DIR)/logs/metal.log
	SPARE_EDITS=$(METAL_DIR)/edits.tcl $(LAYOUT) $(LAYOUT_LOG) $(METAL_DIR)/logs/metal_timing.log eco/metal_timing.tcl > /dev/null \
	    || (tail -30 $(METAL_DIR)/logs/metal_timing.log; rm -f $@; exit 1)
	@grep '^metal timing:' $(METAL_DIR)/logs/metal_timing.log

$(METAL_DIR)/final.gds: $(METAL_DIR)/sums/gds.sum
	$(GDS_WRITER) -rd def_file=$(METAL_DIR)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd cells="$(CELL_GDS)" > $(METAL_DIR)/logs/gds.log 2>&1 || (tail -20 $(METAL_DIR)/logs/gds.log; exit 1)
	@grep '^gds:' $(METAL_DIR)/logs/gds.log

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

METAL_VIEWS      := $(METAL_DIR)/views
METAL_VIEW_FILES := $(addprefix $(METAL_VIEWS)/$(DESIGN_TOP),.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef _func.sdc _shift.sdc)
METAL_VIEW_ENV   := VIEWS=$(METAL_VIEWS) VIEW_SOURCE=metal/final VIEW_TARGET=metal-views

metal-views: $(METAL_VIEW_FILES)

$(METAL_DIR)/sums/views.sum: $(METAL_DIR)/final.odb $(BUILD)/view_func.sdc FORCE
	$(call content_sum,$@,$(METAL_DIR)/final.def $(METAL_DIR)/final.spef $(BUILD)/view_func.sdc \
	    $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl flow/kit.mk)

$(METAL_VIEWS)/$(DESIGN_TOP).gds: $(METAL_DIR)/final.gds
	@mkdir -p $(METAL_VIEWS)
	cp $< $@

$(METAL_VIEWS)/$(DESIGN_TOP).v: $(METAL_DIR)/sums/views.sum
	@mkdir -p $(METAL_VIEWS)
	cp $(METAL_DIR)/final.v $@

$(METAL_VIEWS)/$(DESIGN_TOP)_%.spef: $(METAL_DIR)/sums/views.sum
	@mkdir -p $(METAL_VIEWS)
	cp $(METAL_DIR)/final.spef $@

$(METAL_VIEWS)/$(DESIGN_TOP).lef: $(METAL_DIR)/sums/views.sum
	@mkdir -p $(METAL_VIEWS)
	VIEW=lef $(METAL_VIEW_ENV) $(LAYOUT) $(LAYOUT_LOG) $(METAL_DIR)/logs/views_lef.log flow/views.tcl > /dev/null \
	    || (tail -20 $(METAL_DIR)/logs/views_lef.log; exit 1)

# One session a corner, so that neither view takes the other's delays
$(METAL_VIEWS)/$(DESIGN_TOP)_%.lib: $(METAL_DIR)/sums/views.sum
	@mkdir -p $(METAL_VIEWS)
	VIEW=liberty CORNER=$* VIEW_SDC=$(BUILD)/view_func.sdc $(METAL_VIEW_ENV) \
	    $(LAYOUT) $(LAYOUT_LOG) $(METAL_DIR)/logs/views_$*.log flow/views.tcl > /dev/null \
	    || (tail -20 $(METAL_DIR)/logs/views_$*.log; exit 1)

$(METAL_VIEWS)/$(DESIGN_TOP)_%.sdc: $(METAL_DIR)/sums/views.sum
	@mkdir -p $(METAL_VIEWS)
	VIEW=sdc MODE=$* $(METAL_VIEW_ENV) $(LAYOUT) $(LAYOUT_LOG) $(METAL_DIR)/logs/views_$*.log flow/views.tcl > /dev/null \
	    || (tail -20 $(METAL_DIR)/logs/views_$*.log; exit 1)

# How far each timing arc moved from release 1.1 to release 1.2, at both
# corners (integration notes, release 1.2)
metal-views-compare:
	python3 eco/compare_liberty.py views/release_1_1/$(DESIGN_TOP)_ss.lib views/release_1_2/$(DESIGN_TOP)_ss.lib
	python3 eco/compare_liberty.py views/release_1_1/$(DESIGN_TOP)_ff.lib views/release_1_2/$(DESIGN_TOP)_ff.lib

metal-views-commit: $(addprefix $(METAL_VIEWS)/,$(VIEW_COMMITTED))
	@mkdir -p views/release_1_2
	cp $^ views/release_1_2/

# ----------------------------------------------------------------------------
# Own checks of the metal-only database
# ----------------------------------------------------------------------------

METAL_CHECKS := metal-fingerprint fingerprint-fault metal-spare-check spare-check-fault metal-map-fault \
                metal-flow-check metal-vt-check metal-scan-check metal-equivalence metal-xcheck \
                metal-random-start

metal-checks:
	@failed=0; \
	for check in $(METAL_CHECKS); do \
	    echo "== make $$check"; \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== make $$check FAILED"; }; \
	done; \
	echo "metal-checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# The rebuilt release 1.1 database against its committed fingerprint
metal-fingerprint: $(ECO_DIR)/final.odb
	python3 eco/fingerprint.py check $(ECO_DIR)/final.def $(FINGERPRINT)

# A mapping whose STATUS[7] reads bit 2 of the count, which the simulation
# of the mapping must reject
metal-map-fault: $(METAL_DIR)/edits.tcl
	@mkdir -p $(METAL_DIR)/faults
	sed 's/B=seq3 /B=seq2 /' $(METAL_MAP) > $(METAL_DIR)/faults/wrong.map
	@if python3 eco/spare_map.py --liberty $(SS_LIB_FILES) --macro-liberty $(MACRO_LIB_FILES) \
	        --base $(METAL_DIR)/connectivity.txt --new $(METAL_DIR)/synth/synth.v --mapping $(METAL_DIR)/faults/wrong.map \
	        $(ECO_HOLDS) $(METAL_BUS) --tcl $(METAL_DIR)/faults/wrong.tcl --nets $(METAL_DIR)/faults/wrong_nets.txt \
	        --report $(METAL_DIR)/faults/wrong.txt > $(METAL_DIR)/faults/wrong.log 2>&1; then \
	    echo "metal-map-fault: FAIL, the mapping check passed a wrong mapping"; exit 1; \
	fi; \
	grep -E '^(targets differing|  differs|cones: FAIL)' $(METAL_DIR)/faults/wrong.log; \
	grep -q 'u_axi.s_axi_rdata\[7\]' $(METAL_DIR)/faults/wrong.log \
	    || { echo "metal-map-fault: FAIL, the check failed, but not on STATUS[7]"; exit 1; }

metal-spare-check: $(METAL_DIR)/final.odb
	$(MAKE) --no-print-directory spare-check SPARE_INPUT=$(METAL_DIR)/final.odb \
	    SPARE_REPORT=$(METAL_DIR)/reports/spare_check.txt

METAL_PROOF := RTL_FILES="$(METAL_RTL_FILES)" EQUIVALENCE_GOLDEN=$(METAL_DIR)/synth/synth.v $(EQUIVALENCE)

metal-synth-equivalence: $(METAL_DIR)/synth/synth.v
	RTL_FILES="$(METAL_RTL_FILES)" $(EQUIVALENCE) $< $(METAL_DIR)/synth/stages $(METAL_DIR)/equivalence_synth

metal-equivalence: $(METAL_DIR)/final.odb metal-synth-equivalence
	$(METAL_PROOF) $(METAL_DIR)/final.v $(METAL_DIR)/synth/stages $(METAL_DIR)/equivalence

metal-flow-check: $(METAL_DIR)/final.odb
	@SPARES=1 DEF=$(METAL_DIR)/final.def $(VIEWER) flow/checks/floorplan_check.tcl > $(METAL_DIR)/reports/floorplan_check.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|chain|utilization|floorplan check|spares)' $(METAL_DIR)/reports/floorplan_check.txt; \
	    exit $$status

metal-vt-check: $(METAL_DIR)/final.odb
	@DEF=$(METAL_DIR)/final.def $(VIEWER) flow/checks/vt_mix.tcl > $(METAL_DIR)/reports/vt_mix.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|SLVT|LVT|RVT|spares|vt mix)' $(METAL_DIR)/reports/vt_mix.txt; exit $$status

# The chains are those of release 1.1, with its measured lengths.
metal-scan-check: $(METAL_DIR)/final.odb
	$(MAKE) --no-print-directory scan-check -o $(BUILD)/route.odb SCAN_NETLIST=$(METAL_DIR)/final.v \
	    SCAN_SIM=$(METAL_DIR)/scan_shift SCAN_CHAINS=$(ECO_DIR)/reports/scan_chains.txt

metal-xcheck: $(METAL_DESIGN)
	OUT=$(abspath $(METAL_DIR))/tb/xcheck $(METAL_SOURCE)/tb/scripts/xcheck.sh

metal-random-start: $(METAL_DESIGN)
	OUT=$(abspath $(METAL_DIR))/tb/random_start $(METAL_SOURCE)/tb/scripts/random_start.sh

# The model tests and the unit benches of the release 1.2 sources
metal-units: $(METAL_DESIGN)
	cd $(METAL_SOURCE) && python3 -m unittest discover -s tests/model
	cd $(METAL_SOURCE) && tests/unit/control/run.sh
	cd $(METAL_SOURCE) && SIMULATOR='$(SIMULATOR_LANES)' tests/unit/engine/run_tests.sh
	cd $(METAL_SOURCE) && tests/unit/engine/run_tests.sh
	cd $(METAL_SOURCE) && tests/unit/quant/run.sh

# ----------------------------------------------------------------------------
# Sign-off groups of the metal-only configuration
# ----------------------------------------------------------------------------

METAL_CONFIG := signoff/csi_engine_metal.toml

metal-bench: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(SO_OUT)/metal-bench
