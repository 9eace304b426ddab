# ============================================================================
# release.mk
# Release 1.1 engineering change on the recovered database
# ============================================================================

ECO_DIR    := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCH  := eco/patch/release_1_1.patch
ECO_COPIED := rtl model tb tests tools design.json

# The copy keeps design.json as the checkout has it, for its own scripts.
# Sign-off reads a second one whose paths start at the checkout.
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_RTL_FILES  = $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Functional mode, with the scan outputs left out of the comparison
ECO_HOLDS := --hold scan_en=0 --hold test_mode=0 --ignore-output 'scan_out*'

export ECO_DIR

.PHONY: eco-units eco-views-compare eco-synth-equivalence eco-source eco-synth eco-cones eco-insert eco-spares eco-route eco-close eco eco-gds \
        eco-views eco-views-commit eco-checks eco-flow-check eco-vt-check eco-scan-check \
        eco-equivalence eco-insert-equivalence eco-xcheck eco-random-start eco-bench doc/eco_spares.png

eco-source: $(ECO_DESIGN)
eco-synth:  $(ECO_DIR)/synth/synth.v
eco-cones:  $(ECO_DIR)/cones.tcl
eco-insert: $(ECO_DIR)/insert.odb
eco-spares: $(ECO_DIR)/spares.odb
eco-route:  $(ECO_DIR)/route.odb
eco-close:  $(ECO_DIR)/final.odb
eco-gds:    $(ECO_DIR)/final.gds
eco:        eco-gds

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

$(ECO_DIR)/sums/source.sum: FORCE
	$(call content_sum,$@,$(ECO_PATCH) $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f))

$(ECO_DIR)/sums/synth.sum: $(ECO_DESIGN) FORCE
	$(call content_sum,$@,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk)

$(ECO_DIR)/sums/connectivity.sum: $(BUILD)/recovered.odb FORCE
	$(call content_sum,$@,$(BUILD)/recovered.def eco/connectivity.tcl)

$(ECO_DIR)/sums/cones.sum: $(ECO_DIR)/synth/synth.v $(ECO_DIR)/connectivity.txt FORCE
	$(call content_sum,$@,$(ECO_DIR)/synth/synth.v $(ECO_DIR)/connectivity.txt eco/cones.py eco/release.mk flow/kit.mk)

$(ECO_DIR)/sums/insert.sum: $(ECO_DIR)/cones.tcl FORCE
	$(call content_sum,$@,$(BUILD)/recovered.def $(ECO_DIR)/cones.tcl eco/insert.tcl flow/settings.tcl)

$(ECO_DIR)/sums/spares.sum: $(ECO_DIR)/insert.odb FORCE
	$(call content_sum,$@,$(ECO_DIR)/insert.def eco/spares.tcl flow/settings.tcl)

$(ECO_DIR)/sums/route.sum: $(ECO_DIR)/spares.odb FORCE
	$(call content_sum,$@,$(ECO_DIR)/spares.def $(ECO_DIR)/touched_nets.txt eco/route.tcl $(LAYOUT_SCRIPTS))

$(ECO_DIR)/sums/close.sum: $(ECO_DIR)/route.odb FORCE
	$(call content_sum,$@,$(ECO_DIR)/route.def $(ECO_DIR)/route.spef $(BUILD)/reports/recover_log.txt eco/close.tcl $(ECO_SCRIPTS))

$(ECO_DIR)/sums/gds.sum: $(ECO_DIR)/final.odb FORCE
	$(call content_sum,$@,$(ECO_DIR)/final.def flow/gds.py flow/kit.mk)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The sources of release 1.0 are copied and the patch applied to the copy.
$(ECO_DESIGN): $(ECO_DIR)/sums/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
	    prefix = os.path.relpath(sys.argv[2]); \
	    design["files"] = [os.path.join(prefix, name) for name in design["files"]]; \
	    design["bench"]["files"] = [os.path.join(prefix, name) for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [os.path.join(prefix, name) for name in design["bench"]["data"]]; \
	    design["model"] = os.path.join(prefix, design["model"]); \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@

# ----------------------------------------------------------------------------
# Synthesis and cone transfer
# ----------------------------------------------------------------------------

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/sums/synth.sum
	@mkdir -p $(ECO_DIR)/synth
	SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH) > $(ECO_DIR)/synth/synth.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)

$(ECO_DIR)/connectivity.txt: $(ECO_DIR)/sums/connectivity.sum
	@mkdir -p $(ECO_DIR)/logs
	ECO_INPUT=$(BUILD)/recovered.odb CONNECTIVITY=$@ \
	    $(LAYOUT) $(LAYOUT_LOG) $(ECO_DIR)/logs/connectivity.log eco/connectivity.tcl > /dev/null \
	    || (tail -20 $(ECO_DIR)/logs/connectivity.log; exit 1)

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/sums/cones.sum
	@mkdir -p $(ECO_DIR)/reports
	python3 eco/cones.py --liberty $(SS_LIB_FILES) --macro-liberty $(MACRO_LIB_FILES) \
	    --base $(ECO_DIR)/connectivity.txt --new $(ECO_DIR)/synth/synth.v $(ECO_HOLDS) \
	    --tcl $@ --report $(ECO_DIR)/reports/cones.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(ECO_DIR)/insert.odb $(ECO_DIR)/spares.odb $(ECO_DIR)/route.odb $(ECO_DIR)/final.odb: override THREADS := 4

$(ECO_DIR)/insert.odb: $(ECO_DIR)/sums/insert.sum
	@mkdir -p $(ECO_DIR)/logs
	ECO_INPUT=$(BUILD)/recovered.odb $(LAYOUT) $(LAYOUT_LOG) $(ECO_DIR)/logs/insert.log eco/insert.tcl > /dev/null \
	    || (tail -30 $(ECO_DIR)/logs/insert.log; exit 1)
	@grep '^insert:' $(ECO_DIR)/logs/insert.log

$(ECO_DIR)/spares.odb: $(ECO_DIR)/sums/spares.sum
	ECO_INPUT=$(ECO_DIR)/insert.odb ECO_OUTPUT=$(ECO_DIR)/spares BUILD=$(ECO_DIR) \
	    $(LAYOUT) $(LAYOUT_LOG) $(ECO_DIR)/logs/spares.log eco/spares.tcl > /dev/null \
	    || (tail -30 $(ECO_DIR)/logs/spares.log; exit 1)
	@grep -E '^spares:' $(ECO_DIR)/logs/spares.log

$(ECO_DIR)/route.odb: $(ECO_DIR)/sums/route.sum
	ECO_INPUT=$(ECO_DIR)/spares.odb $(LAYOUT) $(LAYOUT_LOG) $(ECO_DIR)/logs/route.log eco/route.tcl > /dev/null \
	    || (tail -30 $(ECO_DIR)/logs/route.log; exit 1)
	@grep '^route:' $(ECO_DIR)/logs/route.log

$(ECO_DIR)/final.odb: $(ECO_DIR)/sums/close.sum
	ECO_INPUT=$(ECO_DIR)/route.odb $(LAYOUT) $(LAYOUT_LOG) $(ECO_DIR)/logs/close.log eco/close.tcl > /dev/null \
	    || (tail -30 $(ECO_DIR)/logs/close.log; exit 1)
	@grep '^close:' $(ECO_DIR)/logs/close.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/sums/gds.sum
	$(GDS_WRITER) -rd def_file=$(ECO_DIR)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd cells="$(CELL_GDS)" > $(ECO_DIR)/logs/gds.log 2>&1 || (tail -20 $(ECO_DIR)/logs/gds.log; exit 1)
	@grep '^gds:' $(ECO_DIR)/logs/gds.log

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The views of release 1.1 come from the ECO database, by the script of
# release 1.0's views.
ECO_VIEWS      := $(ECO_DIR)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/$(DESIGN_TOP),.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef _func.sdc _shift.sdc)
ECO_VIEW_ENV   := VIEWS=$(ECO_VIEWS) VIEW_SOURCE=eco/final VIEW_TARGET=eco-views

eco-views: $(ECO_VIEW_FILES)

$(ECO_DIR)/sums/views.sum: $(ECO_DIR)/final.odb $(BUILD)/view_func.sdc FORCE
	$(call content_sum,$@,$(ECO_DIR)/final.def $(ECO_DIR)/final.spef $(BUILD)/view_func.sdc \
	    $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl flow/kit.mk)

$(ECO_VIEWS)/$(DESIGN_TOP).gds: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN_TOP).v: $(ECO_DIR)/sums/views.sum
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_DIR)/final.v $@

$(ECO_VIEWS)/$(DESIGN_TOP)_%.spef: $(ECO_DIR)/sums/views.sum
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_DIR)/final.spef $@

$(ECO_VIEWS)/$(DESIGN_TOP).lef: $(ECO_DIR)/sums/views.sum
	@mkdir -p $(ECO_VIEWS)
	VIEW=lef $(ECO_VIEW_ENV) $(LAYOUT) $(LAYOUT_LOG) $(ECO_DIR)/logs/views_lef.log flow/views.tcl > /dev/null \
	    || (tail -20 $(ECO_DIR)/logs/views_lef.log; exit 1)

$(ECO_VIEWS)/$(DESIGN_TOP)_%.lib: $(ECO_DIR)/sums/views.sum
	@mkdir -p $(ECO_VIEWS)
	VIEW=liberty CORNER=$* VIEW_SDC=$(BUILD)/view_func.sdc $(ECO_VIEW_ENV) \
	    $(LAYOUT) $(LAYOUT_LOG) $(ECO_DIR)/logs/views_$*.log flow/views.tcl > /dev/null \
	    || (tail -20 $(ECO_DIR)/logs/views_$*.log; exit 1)

$(ECO_VIEWS)/$(DESIGN_TOP)_%.sdc: $(ECO_DIR)/sums/views.sum
	@mkdir -p $(ECO_VIEWS)
	VIEW=sdc MODE=$* $(ECO_VIEW_ENV) $(LAYOUT) $(LAYOUT_LOG) $(ECO_DIR)/logs/views_$*.log flow/views.tcl > /dev/null \
	    || (tail -20 $(ECO_DIR)/logs/views_$*.log; exit 1)

eco-views-commit: $(addprefix $(ECO_VIEWS)/,$(VIEW_COMMITTED))
	@mkdir -p views/release_1_1
	cp $^ views/release_1_1/

# ----------------------------------------------------------------------------
# Own checks of the ECO database
# ----------------------------------------------------------------------------

ECO_CHECKS := eco-insert-equivalence eco-flow-check eco-vt-check eco-scan-check eco-equivalence \
              eco-xcheck eco-random-start

eco-checks:
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	    echo "== make $$check"; \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== make $$check FAILED"; }; \
	done; \
	echo "eco-checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# The ECO netlists are proved against the synthesis of the patched RTL,
# and that synthesis against the patched RTL, which together give the
# ECO netlist against the RTL. The netlist right after the cone transfer
# is proved too, because the transfer matches nets by simulation only.
ECO_PROOF := RTL_FILES="$(ECO_RTL_FILES)" EQUIVALENCE_GOLDEN=$(ECO_DIR)/synth/synth.v $(EQUIVALENCE)

eco-synth-equivalence: $(ECO_DIR)/synth/synth.v
	RTL_FILES="$(ECO_RTL_FILES)" $(EQUIVALENCE) $< $(ECO_DIR)/synth/stages $(ECO_DIR)/equivalence_synth

eco-insert-equivalence: $(ECO_DIR)/insert.odb
	$(ECO_PROOF) $(ECO_DIR)/insert.v $(ECO_DIR)/synth/stages $(ECO_DIR)/equivalence_insert

eco-equivalence: $(ECO_DIR)/final.odb eco-synth-equivalence
	$(ECO_PROOF) $(ECO_DIR)/final.v $(ECO_DIR)/synth/stages $(ECO_DIR)/equivalence

eco-flow-check: $(ECO_DIR)/final.odb
	@SPARES=1 DEF=$(ECO_DIR)/final.def $(VIEWER) flow/checks/floorplan_check.tcl > $(ECO_DIR)/reports/floorplan_check.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|chain|utilization|floorplan check|spares)' $(ECO_DIR)/reports/floorplan_check.txt; \
	    exit $$status

eco-vt-check: $(ECO_DIR)/final.odb
	@DEF=$(ECO_DIR)/final.def $(VIEWER) flow/checks/vt_mix.tcl > $(ECO_DIR)/reports/vt_mix.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|SLVT|LVT|RVT|spares|vt mix)' $(ECO_DIR)/reports/vt_mix.txt; exit $$status

# The shift check of release 1.0 runs on the ECO netlist with the chain
# lengths that the insertion stage measured.
eco-scan-check: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory scan-check -o $(BUILD)/route.odb SCAN_NETLIST=$(ECO_DIR)/final.v \
	    SCAN_SIM=$(ECO_DIR)/scan_shift SCAN_CHAINS=$(ECO_DIR)/reports/scan_chains.txt

eco-xcheck: $(ECO_DESIGN)
	OUT=$(abspath $(ECO_DIR))/tb/xcheck $(ECO_SOURCE)/tb/scripts/xcheck.sh

eco-random-start: $(ECO_DESIGN)
	OUT=$(abspath $(ECO_DIR))/tb/random_start $(ECO_SOURCE)/tb/scripts/random_start.sh

# The model tests and the unit benches of the patched sources, in the
# patched copy, with their outputs under it
eco-units: $(ECO_DESIGN)
	cd $(ECO_SOURCE) && python3 -m unittest discover -s tests/model
	cd $(ECO_SOURCE) && tests/unit/control/run.sh
	cd $(ECO_SOURCE) && SIMULATOR='$(SIMULATOR_LANES)' tests/unit/engine/run_tests.sh
	cd $(ECO_SOURCE) && tests/unit/engine/run_tests.sh
	cd $(ECO_SOURCE) && tests/unit/quant/run.sh

# How far each timing arc of the committed models moved from release 1.0
# to release 1.1, at both corners (integration notes, release 1.1)
eco-views-compare:
	python3 eco/compare_liberty.py views/$(DESIGN_TOP)_ss.lib views/release_1_1/$(DESIGN_TOP)_ss.lib
	python3 eco/compare_liberty.py views/$(DESIGN_TOP)_ff.lib views/release_1_1/$(DESIGN_TOP)_ff.lib

# ----------------------------------------------------------------------------
# Sign-off groups of the ECO configuration
# ----------------------------------------------------------------------------

ECO_CONFIG := signoff/csi_engine_eco.toml

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(SO_OUT)/eco-bench

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(PICTURES)/eco_spares.png: $(ECO_DIR)/final.odb eco/picture_spares.tcl
	@mkdir -p $(PICTURES)
	DEF=$(ECO_DIR)/final.def DRAWING=$(ECO_DIR)/eco_spares.mvg $(VIEWER) eco/picture_spares.tcl \
	    > $(ECO_DIR)/logs/picture_spares.log 2>&1 || (tail -20 $(ECO_DIR)/logs/picture_spares.log; exit 1)
	convert +antialias mvg:$(ECO_DIR)/eco_spares.mvg -colors 32 \
	    -set comment "Generated by make doc/eco_spares.png from the ECO database" $@
