# ============================================================================
# settings.tcl
# Layout settings of the 1.59744 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Bank power in W at full rate, scaled by 13/12 with the clock
set bank_power        {fakeram_256x64 3.25e-3 fakeram_256x128 5.417e-3 fakeram7_64x256 5.417e-3}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The layout tool's extractor reads about 10% more ground capacitance than
# OpenROAD's on the same wires, and the recovery and the timing models rest
# on the stage's own parasitics. Giving the cut resistances has every routed
# stage of the grade extracted by OpenROAD from its DEF (run record R20).
set extraction_cuts   {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
