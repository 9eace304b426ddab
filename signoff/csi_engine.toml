# ----------------------------------------------------------------------------
# csi_engine.toml
# Sign-off configuration of the csi_engine block
# ----------------------------------------------------------------------------

include = ["signoff/csi_engine.limits.toml", "signoff/csi_engine.setup.toml", "signoff/csi_engine.sources.toml",
           "signoff/csi_engine.grade.toml",
           "signoff/csi_engine.faults.toml"]
design = "design.json"

# The flow's build folder; another one is named with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

