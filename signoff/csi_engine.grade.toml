# ----------------------------------------------------------------------------
# csi_engine.grade.toml
# Modes and bank figure of the 1.47456 GHz grade
# ----------------------------------------------------------------------------

# The 1.59744 GHz grade gives its own modes in its configurations, since an
# included mode cannot be replaced.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The specification gives no figure for the coefficient store, so it is
# taken as a 256x128 bank.
[power]
macro_mw.fakeram7_64x256 = 5.0
