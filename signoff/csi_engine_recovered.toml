# ----------------------------------------------------------------------------
# csi_engine_recovered.toml
# Sign-off of the leakage-recovered csi_engine database
# ----------------------------------------------------------------------------

include = ["signoff/csi_engine.limits.toml", "signoff/csi_engine.setup.toml", "signoff/csi_engine.sources.toml",
           "signoff/csi_engine.grade.toml",
           "signoff/csi_engine.views.toml"]
design = "design.json"

# The flow's build folder; another one is named with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/synth.v"
def   = "$build/recovered.def"
gds   = "$build/recovered.gds"

# The recovery only swaps cells between flavours of one footprint, so the
# closed routed database holds everything but the masters.
[frozen]
start  = "$build/final.def"
keep   = ["ports", "pins", "outline", "placement", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the leakage recovery swaps masters between flavours of one footprint and moves no wire"

# Leakage at sign-off's power corner, bounded at what the recovery reached
# (1.7947 mW, against 1.8758 mW on the final database)
[[goal]]
figure = "leakage_power_mw"
max    = 1.792
