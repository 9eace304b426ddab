# ----------------------------------------------------------------------------
# csi_engine_gated_recovered.toml
# Sign-off of the leakage-recovered release 2.0 database
# ----------------------------------------------------------------------------

include = ["signoff/csi_engine.limits.toml", "signoff/csi_engine.setup.toml", "signoff/csi_engine.sources.toml",
           "signoff/csi_engine.grade.toml"]

# 'make gated-source' writes the design file of the release 2.0 sources.
design = "$build/gated/design.json"

# The flow's build folder; another one is named with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/gated/synth/synth.v"
def   = "$build/gated/recovered.def"
gds   = "$build/gated/recovered.gds"

# The recovery only swaps cells between flavours of one footprint, so the
# closed routed database holds everything but the masters.
[frozen]
start  = "$build/gated/final.def"
keep   = ["ports", "pins", "outline", "placement", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the leakage recovery swaps masters between flavours of one footprint and moves no wire"

# ----------------------------------------------------------------------------
# Views of release 2.0
# ----------------------------------------------------------------------------

# 'make gated-views' writes these from the recovered database, and
# 'make gated-views-commit' copies them to views/release_2_0.
[[rebuilt]]
committed = "views/release_2_0/csi_engine.lef"
built     = "$build/gated/views/csi_engine.lef"

[[rebuilt]]
committed = "views/release_2_0/csi_engine_ss.lib"
built     = "$build/gated/views/csi_engine_ss.lib"

[[rebuilt]]
committed = "views/release_2_0/csi_engine_ff.lib"
built     = "$build/gated/views/csi_engine_ff.lib"

# Leakage at sign-off's power corner, bounded at what the recovery reached
# (1.7990 mW; release 1.2 has 1.792 mW)
[[goal]]
figure = "leakage_power_mw"
max    = 1.800

# Workload power at TT no higher than that of release 1.2 (95.86 mW)
[[goal]]
figure = "power_mw"
max    = 95.86
