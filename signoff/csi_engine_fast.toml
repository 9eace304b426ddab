# ----------------------------------------------------------------------------
# csi_engine_fast.toml
# Sign-off of the release 3.0 closed layout
# ----------------------------------------------------------------------------

include = ["signoff/csi_engine_fast.limits.toml", "signoff/csi_engine.setup.toml", "signoff/csi_engine.sources.toml",
           "signoff/csi_engine_fast.faults.toml"]

# 'make fast-source' writes the design file of the release 3.0 sources, whose
# clocks are the grade's.
design = "$build/fast/design.json"

# The flow's build folder; another one is named with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/fast/synth/synth.v"
def   = "$build/fast/final.def"
gds   = "$build/fast/final.gds"

# ----------------------------------------------------------------------------
# Modes of the grade
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The coefficient store is taken as a 256x128 bank, at the grade's clock.
# The locked bench runs at the grade's period by its plusarg.
[power]
macro_mw.fakeram7_64x256 = 5.417
workload = "test=workload +period_ns=0.626001"
