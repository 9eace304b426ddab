# ============================================================================
# first.tcl
# Settings of the first placement on the compact outline
# ============================================================================

# Release 3.0's settings as they stand, with the port budgets read as
# sign-off reads them
source [file join [file dirname [info script]] .. fast settings.tcl]

set port_timing       signoff
