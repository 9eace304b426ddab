# ============================================================================
# settings.tcl
# Layout settings of the compact outline
# ============================================================================

source [file join [file dirname [info script]] .. fast settings.tcl]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die comes from the compact reference. This is the starting
# utilization that sized it.
set utilization       0.70

# The placer keeps other cells out of the port strips, so each strip spans
# only its pins and 8 um on either side. On the larger outline the full
# height strips reserved 8% of the compact core's free rows for 139 um2 of
# cells. The west pins lie at y = 88.6 to 131.3 um and the east pins at
# 108.4 to 126.9 um.
set west_strip_span   {80.0 132.3}
set east_strip        5.0
set east_strip_span   {100.0 132.3}

# The coefficient store stands against the east keep-out, below the east
# strip, which gives its 6.5 um of width to the quantizer west of it.
set coef_east_gap     1.5

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

# Port budgets read as sign-off reads them once the tree is built: each
# reference pin chosen on the wired tree, and each output counted from the
# reference's late arrival for setup and its early arrival for hold, with no
# common-path credit (run record R24)
set port_timing       signoff

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Pads of each rail centred on the die, so that each rail is fed as near
# one edge as the opposite one
set bump_centred      1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The die is fixed, so the floor of the placed utilization is set apart
# from the netlist: a netlist of 8 lanes places about 68%. The hand-off
# fills about 76% of the core by the project's measure, and the ceiling
# leaves 4 points above it for repairs.
set placed_util_min   0.60
set placed_util_max   0.80
