# ----------------------------------------------------------------------------
# csi_engine.views.toml
# Committed hand-off views against the ones just built
# ----------------------------------------------------------------------------

# 'make views' writes these from the recovered database, and
# 'make views-commit' copies them to views/.
[[rebuilt]]
committed = "views/csi_engine.lef"
built     = "$build/views/csi_engine.lef"

[[rebuilt]]
committed = "views/csi_engine_ss.lib"
built     = "$build/views/csi_engine_ss.lib"

[[rebuilt]]
committed = "views/csi_engine_ff.lib"
built     = "$build/views/csi_engine_ff.lib"
