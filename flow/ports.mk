# ============================================================================
# ports.mk
# Port timing of the flow and the models against sign-off
# ============================================================================

.PHONY: port-correlation port-correlation-fault port-models fast-port-correlation fast-port-models

# ----------------------------------------------------------------------------
# Flow against sign-off
# ----------------------------------------------------------------------------

# The port paths of a database in the stages' own session, both corners
# loaded and the constraints read as the stages read them, against a
# sign-off run of the same layout. Setup at SS and hold at FF are judged on
# each path that sign-off lists from or to a port, and the check fails
# where the session reads one more than 2 ps better than sign-off. The
# database is taken as it stands and is never rebuilt here.
PORT_DATABASE ?= $(VIEW_SOURCE)
PORT_SIGNOFF  ?= build/signoff/full
PORT_OUT      := $(BUILD)/reports/port_correlation_$(PORT_DATABASE)
PORT_FAULT_PS := 5

port_session = PORT_DATABASE=$(PORT_DATABASE) PORT_SIGNOFF=$(PORT_SIGNOFF) PORT_OUTPUT=$(1) $(2) \
                   $(LAYOUT) $(LAYOUT_LOG) $(1)/session.log flow/checks/port_correlation.tcl > /dev/null \
                   || { tail -20 $(1)/session.log; exit 1; }

port-correlation: flow/checks/port_correlation.tcl flow/checks/port_correlation.py
	@mkdir -p $(PORT_OUT)
	@$(call port_session,$(PORT_OUT))
	@python3 flow/checks/port_correlation.py $(PORT_OUT) $(PORT_SIGNOFF) $(BUILD)/$(PORT_DATABASE).def \
	    | tee $(PORT_OUT)/summary.txt; exit $${PIPESTATUS[0]}

# Every port budget loosened by a few ps must move each judged path by that
# much against the run on the true budgets, and fail the check.
port-correlation-fault: flow/checks/port_correlation.tcl flow/checks/port_correlation.py
	@mkdir -p $(PORT_OUT)_fault
	@$(call port_session,$(PORT_OUT)_fault,PORT_FAULT_PS=$(PORT_FAULT_PS))
	@python3 flow/checks/port_correlation.py $(PORT_OUT)_fault $(PORT_SIGNOFF) $(BUILD)/$(PORT_DATABASE).def \
	    > $(PORT_OUT)_fault/summary.txt; result=$$?; grep -E '^FAIL' $(PORT_OUT)_fault/summary.txt | tail -3; \
	if [ $$result -eq 0 ]; then \
	    echo "port-correlation-fault: FAIL, the check passed budgets loosened by $(PORT_FAULT_PS) ps"; exit 1; fi; \
	python3 flow/checks/port_correlation.py --shifted $(PORT_OUT)_fault $(PORT_OUT) $(PORT_FAULT_PS) \
	    || { echo "port-correlation-fault: FAIL, the check failed, but not on the loosened budgets"; exit 1; }; \
	echo "port-correlation-fault: the check fails on budgets loosened by $(PORT_FAULT_PS) ps, as it must"

# ----------------------------------------------------------------------------
# Models against sign-off
# ----------------------------------------------------------------------------

# The Liberty models in a wrapper under the port budgets, beside the
# database under the same budgets and sign-off's timing of the same paths,
# as views-ports sets them, but with each budget counted from sign-off's
# reference pin at its late arrival for -max and its early arrival for
# -min, and with the derates that a chip puts on the models' delay arcs.
PORT_MODELS := $(BUILD)/reports/port_correlation_models

port-models: flow/views.tcl flow/ports_table.py
	@mkdir -p $(PORT_MODELS)
	@for corner in $(VIEW_CORNERS); do \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    for file in $(VIEWS)/$(DESIGN_TOP)_$$corner.lib $(VIEWS)/$(DESIGN_TOP)_func.sdc $(VIEW_DATABASE).v \
	                $(PORT_SIGNOFF)/timing/func/$$upper/sta.tsv; do \
	        [ -f $$file ] || { echo "port-models: FAIL $$file is missing"; exit 1; }; \
	    done; \
	    export CORNER=$$corner VIEWS=$(PORT_MODELS) VIEW_REFERENCE=signoff VIEW_SDC=$(VIEWS)/$(DESIGN_TOP)_func.sdc \
	        SIGNOFF_FACTS=$(PORT_SIGNOFF)/timing/func/$$upper/sta.tsv; \
	    VIEW=timing $(LAYOUT) $(LAYOUT_LOG) $(PORT_MODELS)/timing_$$corner.log flow/views.tcl > /dev/null \
	        || { tail -20 $(PORT_MODELS)/timing_$$corner.log; exit 1; }; \
	    VIEW=ports MODEL_LIB=$(VIEWS)/$(DESIGN_TOP)_$$corner.lib NETLIST=$(VIEW_DATABASE).v \
	        $(LAYOUT) $(LAYOUT_LOG) $(PORT_MODELS)/ports_$$corner.log flow/views.tcl > /dev/null \
	        || { tail -20 $(PORT_MODELS)/ports_$$corner.log; exit 1; }; \
	done
	python3 flow/ports_table.py $(PORT_MODELS) --reference

# ----------------------------------------------------------------------------
# Release 3.0
# ----------------------------------------------------------------------------

# The hand-off against the whole sign-off run of the recovered configuration.
# The closed database goes against that of csi_engine_fast.
FAST_PORT_DATABASE ?= recovered
FAST_PORT_SIGNOFF  ?= build/signoff/csi_engine_fast_recovered

fast-port-correlation:
	$(FAST_FLOW) -k port-correlation port-correlation-fault PORT_DATABASE=$(FAST_PORT_DATABASE) \
	    PORT_SIGNOFF=$(FAST_PORT_SIGNOFF)

fast-port-models:
	$(FAST_FLOW) port-models PORT_SIGNOFF=$(FAST_PORT_SIGNOFF)
