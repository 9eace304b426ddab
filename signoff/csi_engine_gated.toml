# ----------------------------------------------------------------------------
# csi_engine_gated.toml
# Sign-off of the release 2.0 closed layout
# ----------------------------------------------------------------------------

include = ["signoff/csi_engine.limits.toml", "signoff/csi_engine.setup.toml", "signoff/csi_engine.sources.toml",
           "signoff/csi_engine.grade.toml",
           "signoff/csi_engine_gated.faults.toml"]

# 'make gated-source' writes the design file of the release 2.0 sources,
# whose paths lead into the patched copy.
design = "$build/gated/design.json"

# The flow's build folder; another one is named with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/gated/synth/synth.v"
def   = "$build/gated/final.def"
gds   = "$build/gated/final.gds"
