# ============================================================================
# tools.mk
# Command lines of the synthesis, layout, proof and simulation tools
# ============================================================================

THREADS ?= 8

# Synthesis
SYNTH         = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Layout
LAYOUT         = laypnr -threads $(THREADS) -no_init -no_splash -exit
LAYOUT_LOG     = -log
LAYOUT_VERSION = laypnr -version
LAYOUT_HOOKS   = tools/hooks

# Four-state simulation, as a template for the unit test scripts
SIMULATOR       = poppy sim -f {files} --top {top} --seed {seed} {args}
SIMULATOR_LANES = poppy sim -f {files} --top {top} -G LANES={lanes} --seed {seed} {args}

# Equivalence of a layout netlist with the RTL
EQUIVALENCE         = tools/equivalence.sh
EQUIVALENCE_VERSION = eqcheck --version

# Gate-level simulation of a netlist: $(call GATE_SIMULATION,top,file list)
GATE_SIMULATION = poppy sim -nospecify --threads $(THREADS) --top $(1) -f $(2)
SIMULATOR_RANDOM_START = poppy sim -f {files} --top {top} --seed {seed} --two-state=random:{seed} --two-state-module csi_engine {args}

# SAIF activity of a gate-level run from a time in femtoseconds to its end:
# $(call GATE_ACTIVITY,file,scope,start)
GATE_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)

# Commands that the flow and the benches need
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
