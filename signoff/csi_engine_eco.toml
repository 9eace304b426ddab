# ----------------------------------------------------------------------------
# csi_engine_eco.toml
# Sign-off of the release 1.1 ECO database
# ----------------------------------------------------------------------------

include = ["signoff/csi_engine.limits.toml", "signoff/csi_engine.setup.toml", "signoff/csi_engine.sources.toml",
           "signoff/csi_engine.grade.toml"]

# 'make eco-source' writes the patched design file, whose paths lead into
# the patched copy of the sources.
design = "$build/eco/design.json"

# The flow's build folder; another one is named with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/eco/synth/synth.v"
def   = "$build/eco/final.def"
gds   = "$build/eco/final.gds"

# ----------------------------------------------------------------------------
# Against release 1.0
# ----------------------------------------------------------------------------

# The ECO starts from the recovered database of release 1.0.
[frozen]
start  = "$build/recovered.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9"]
# The placement check counts moved and removed start cells. The only ones
# are the cells of the old cones that the new cones left without a load.
except = [
    "u_pack._5724_", "u_pack._5723_", "u_pack._5720_", "u_pack._5717_", "u_pack._5716_",
    "u_pack._6589_", "u_pack._6588_", "u_pack._6587_", "u_pack._5707_",
    "u_axi._201_", "u_axi._200_", "u_axi._160_", "u_axi._199_", "u_axi._270_",
    "u_axi._269_", "u_axi._268_", "u_axi._197_",
]
reason = "the ECO removes the cells of the old cones of rpt_data[63:60] and s_axi_rdata[1:0] that the new cones left without a load; it adds the new cones, the new registers and the spare islands in free sites, and moves no cell"

# ----------------------------------------------------------------------------
# Views of release 1.1
# ----------------------------------------------------------------------------

# 'make eco-views' writes these from the ECO database, and
# 'make eco-views-commit' copies them to views/release_1_1.
[[rebuilt]]
committed = "views/release_1_1/csi_engine.lef"
built     = "$build/eco/views/csi_engine.lef"

[[rebuilt]]
committed = "views/release_1_1/csi_engine_ss.lib"
built     = "$build/eco/views/csi_engine_ss.lib"

[[rebuilt]]
committed = "views/release_1_1/csi_engine_ff.lib"
built     = "$build/eco/views/csi_engine_ff.lib"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Four islands stacked onto another one, so that cells around them lie
# farther from a spare island than the floorplan check allows
[[fault]]
name    = "spare_islands_too_far"
build   = "tclsh tests/faults/spare_island_move.tcl $build/eco/final.def i05 i10 i20 i30"
command = "make eco-flow-check BUILD=$build -o $build/eco/final.odb"
says    = "farther than 25 um from a spare island"
needs   = ["$build/eco/final.def"]

# ----------------------------------------------------------------------------
# Bounds of the change
# ----------------------------------------------------------------------------

# Each bound is the figure that the ECO reached (record R14), so that a
# later run that grows the change fails. The cells added are 59 of the new
# cones and 936 spares, and the cells resized are 24 of the database that
# the closure moved to a faster flavour.
[[goal]]
figure = "cells_added"
max    = 995

[[goal]]
figure = "cells_removed"
max    = 17

[[goal]]
figure = "cells_resized"
max    = 24

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 453

# Leakage at sign-off's power corner (1.7919 mW, against 1.791 mW of the
# recovered database of release 1.0)
[[goal]]
figure = "leakage_power_mw"
max    = 1.792
