# ============================================================================
# tools.mk
# Command lines of synthesis and layout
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
