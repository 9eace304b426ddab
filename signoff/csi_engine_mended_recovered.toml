# ----------------------------------------------------------------------------
# csi_engine_mended_recovered.toml
# Sign-off of the leakage-recovered release 5.0 database
# ----------------------------------------------------------------------------

include = ["signoff/csi_engine_compact.limits.toml", "signoff/csi_engine.setup.toml",
           "signoff/csi_engine_compact.sources.toml"]

# Release 5.0 builds the mended RTL.
design = "$build/mended/design.json"

# The flow's build folder; another one is named with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/mended/synth/synth.v"
def   = "$build/mended/recovered.def"
gds   = "$build/mended/recovered.gds"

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

# The recovery only swaps cells between flavours of one footprint, so the
# closed routed database holds everything but the masters.
[frozen]
start  = "$build/mended/final.def"
keep   = ["ports", "pins", "outline", "placement", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the leakage recovery swaps masters between flavours of one footprint and moves no wire"

# ----------------------------------------------------------------------------
# Views of release 5.0
# ----------------------------------------------------------------------------

# 'make mended-views' writes these from the recovered database, and
# 'make mended-views-commit' copies them to views/release_5_0.
[[rebuilt]]
committed = "views/release_5_0/csi_engine.lef"
built     = "$build/mended/views/csi_engine.lef"

[[rebuilt]]
committed = "views/release_5_0/csi_engine_ss.lib"
built     = "$build/mended/views/csi_engine_ss.lib"

[[rebuilt]]
committed = "views/release_5_0/csi_engine_ff.lib"
built     = "$build/mended/views/csi_engine_ff.lib"

# Workload power at TT no higher than release 1.2's 95.86 mW scaled by 13/12
[[goal]]
figure = "power_mw"
max    = 103.85
