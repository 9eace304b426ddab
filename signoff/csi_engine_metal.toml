# ----------------------------------------------------------------------------
# csi_engine_metal.toml
# Sign-off of the release 1.2 spare-cell database
# ----------------------------------------------------------------------------

include = ["signoff/csi_engine.limits.toml", "signoff/csi_engine.setup.toml", "signoff/csi_engine.sources.toml",
           "signoff/csi_engine.grade.toml"]

# 'make metal-source' writes the design file of the release 1.2 sources.
design = "$build/metal/design.json"

# The flow's build folder; another one is named with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/metal/synth/synth.v"
def   = "$build/metal/final.def"
gds   = "$build/metal/final.gds"

# ----------------------------------------------------------------------------
# Against release 1.1
# ----------------------------------------------------------------------------

# The change starts from the release 1.1 database, which the metal stage
# first holds to its committed fingerprint. It changes wires and vias on
# M2 to M7 alone.
[frozen]
start  = "$build/eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "M9"]

# ----------------------------------------------------------------------------
# Views of release 1.2
# ----------------------------------------------------------------------------

# 'make metal-views' writes these from the database, and
# 'make metal-views-commit' copies them to views/release_1_2.
[[rebuilt]]
committed = "views/release_1_2/csi_engine.lef"
built     = "$build/metal/views/csi_engine.lef"

[[rebuilt]]
committed = "views/release_1_2/csi_engine_ss.lib"
built     = "$build/metal/views/csi_engine_ss.lib"

[[rebuilt]]
committed = "views/release_1_2/csi_engine_ff.lib"
built     = "$build/metal/views/csi_engine_ff.lib"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# One cell of the release 1.1 database moved by one site, against the
# committed fingerprint
[[fault]]
name    = "base_cell_moved"
build   = "python3 tests/faults/fingerprint_move.py $build/eco/final.def $build/eco/final.def u_pack._4380_"
command = "python3 eco/fingerprint.py check $build/eco/final.def eco/fingerprint/release_1_1.txt.gz"
says    = "changed  u_pack._4380_ (place)"
needs   = ["$build/eco/final.def", "eco/fingerprint/release_1_1.txt.gz"]

# ----------------------------------------------------------------------------
# Bounds of the change
# ----------------------------------------------------------------------------

# Each bound is the figure that the change reached (record R15).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 48

[[goal]]
figure = "leakage_power_mw"
max    = 1.793
