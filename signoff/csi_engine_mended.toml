# ----------------------------------------------------------------------------
# csi_engine_mended.toml
# Sign-off of the release 5.0 closed layout
# ----------------------------------------------------------------------------

include = ["signoff/csi_engine_compact.limits.toml", "signoff/csi_engine.setup.toml",
           "signoff/csi_engine_compact.sources.toml", "signoff/csi_engine_mended.faults.toml"]

# Release 5.0 builds the mended RTL, whose design file gives the grade's
# clocks.
design = "$build/mended/design.json"

# The flow's build folder; another one is named with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/mended/synth/synth.v"
def   = "$build/mended/final.def"
gds   = "$build/mended/final.gds"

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
