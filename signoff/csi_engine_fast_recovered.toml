# ----------------------------------------------------------------------------
# csi_engine_fast_recovered.toml
# Sign-off of the leakage-recovered release 3.0 database
# ----------------------------------------------------------------------------

include = ["signoff/csi_engine_fast.limits.toml", "signoff/csi_engine.setup.toml", "signoff/csi_engine.sources.toml"]

# 'make fast-source' writes the design file of the release 3.0 sources.
design = "$build/fast/design.json"

# The flow's build folder; another one is named with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/fast/synth/synth.v"
def   = "$build/fast/recovered.def"
gds   = "$build/fast/recovered.gds"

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
start  = "$build/fast/final.def"
keep   = ["ports", "pins", "outline", "placement", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the leakage recovery swaps masters between flavours of one footprint and moves no wire"

# ----------------------------------------------------------------------------
# Views of release 3.0
# ----------------------------------------------------------------------------

# 'make fast-views' writes these from the recovered database, and
# 'make fast-views-commit' copies them to views/release_3_0.
[[rebuilt]]
committed = "views/release_3_0/csi_engine.lef"
built     = "$build/fast/views/csi_engine.lef"

[[rebuilt]]
committed = "views/release_3_0/csi_engine_ss.lib"
built     = "$build/fast/views/csi_engine_ss.lib"

[[rebuilt]]
committed = "views/release_3_0/csi_engine_ff.lib"
built     = "$build/fast/views/csi_engine_ff.lib"

# Workload power at TT no higher than release 1.2's 95.86 mW scaled by 13/12
[[goal]]
figure = "power_mw"
max    = 103.85
