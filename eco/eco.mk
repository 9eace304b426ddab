# ============================================================================
# eco.mk
# Leakage recovery ECO on the final database
# ============================================================================

# Typical cell views, for leakage at the corner at which the block idles
TT_LIB_FILES := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),TT))

ECO_SCRIPTS := eco/recover.tcl eco/session.tcl eco/liberty.tcl flow/settings.tcl flow/extraction.tcl \
               flow/kit.mk tools/tools.mk $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_SETTINGS)

export TT_LIB_FILES

.PHONY: recover recovered-gds recovery-report vt-check-recovered eco-correlation

recover:            $(BUILD)/recovered.odb
recovered-gds:      $(BUILD)/recovered.gds
recovery-report:    $(BUILD)/reports/recovery.txt

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

$(BUILD)/sums/recover.sum: $(BUILD)/final.odb FORCE
	$(call content_sum,$@,$(BUILD)/final.def $(BUILD)/final.spef $(ECO_SCRIPTS))

$(BUILD)/sums/recovered_gds.sum: $(BUILD)/recovered.odb FORCE
	$(call content_sum,$@,$(BUILD)/recovered.def flow/gds.py flow/kit.mk)

$(BUILD)/sums/recovery_report.sum: $(BUILD)/recovered.odb FORCE
	$(call content_sum,$@,$(BUILD)/final.def $(BUILD)/final.spef $(BUILD)/recovered.def \
	    $(BUILD)/recovered.spef eco/report.tcl eco/recovery.py $(ECO_SCRIPTS))

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------

# The stage writes the recovered database, DEF, netlist and parasitics. It
# runs at one thread count, so that a rerun repeats it exactly.
$(BUILD)/recovered.odb $(BUILD)/reports/recovery.txt: override THREADS := 4

$(BUILD)/recovered.odb: $(BUILD)/sums/recover.sum
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/recover.log eco/recover.tcl > /dev/null \
	    || (tail -30 $(BUILD)/logs/recover.log; exit 1)
	@grep -E '^recover: (round|mend|after|FAIL|[0-9]+ swaps)' $(BUILD)/logs/recover.log

$(BUILD)/recovered.gds: $(BUILD)/sums/recovered_gds.sum
	$(GDS_WRITER) -rd def_file=$(BUILD)/recovered.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd cells="$(CELL_GDS)" > $(BUILD)/logs/recovered_gds.log 2>&1 \
	    || (tail -20 $(BUILD)/logs/recovered_gds.log; exit 1)
	@grep '^gds:' $(BUILD)/logs/recovered_gds.log

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Both databases are measured by one script with the same libraries, and
# the table sets them side by side.
$(BUILD)/reports/recovery.txt: $(BUILD)/sums/recovery_report.sum
	DATABASE=final $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/report_final.log eco/report.tcl > /dev/null \
	    || (tail -30 $(BUILD)/logs/report_final.log; exit 1)
	DATABASE=recovered $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/logs/report_recovered.log eco/report.tcl > /dev/null \
	    || (tail -30 $(BUILD)/logs/report_recovered.log; exit 1)
	python3 eco/recovery.py $(BUILD) > $@
	@cat $@

vt-check-recovered: $(BUILD)/recovered.odb
	@DEF=$(BUILD)/recovered.def $(VIEWER) flow/checks/vt_mix.tcl > $(BUILD)/reports/vt_mix_recovered.txt 2>&1; \
	    status=$$?; grep -E '^(FAIL|SLVT|LVT|RVT|vt mix)' $(BUILD)/reports/vt_mix_recovered.txt; exit $$status

# Endpoint slacks of the stage against a sign-off run on the final database
ECO_SIGNOFF_RUN ?= build/signoff/eco-base-slack

eco-correlation:
	python3 eco/correlate.py $(BUILD)/reports/recover_endpoints $(ECO_SIGNOFF_RUN)
