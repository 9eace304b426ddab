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
