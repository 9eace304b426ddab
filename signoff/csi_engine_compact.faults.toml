# ----------------------------------------------------------------------------
# csi_engine_compact.faults.toml
# Bad inputs that the own checks must catch on release 4.0
# ----------------------------------------------------------------------------

# The layout faults of release 3.0, planted in the compact build folder.
# Each command marks the stage database as old (-o), so that make rebuilds
# nothing in the copy, and reads the compact outline's settings. The RTL
# and its reset faults are those of release 3.0.

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# A report output placed on the west edge by a wrong pin side
[[fault]]
name    = "compact_flow_check_pin_on_wrong_edge"
build   = "tclsh tests/faults/pin_wrong_edge.tcl $build/compact/place.def rpt_valid"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl flow-check BUILD=$build/compact -o $build/compact/place.odb"
says    = "FAIL pin rpt_valid is not on the east edge"
needs   = ["$build/compact/place.def"]

# Four islands stacked onto another one, so that cells around them lie
# farther from a spare of each kind than the reach allows
[[fault]]
name    = "compact_spare_islands_too_far"
build   = "tclsh tests/faults/spare_island_move.tcl $build/compact/place.def i05 i10 i20 i30"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl flow-check BUILD=$build/compact SPARES=1 SPARE_KINDS=1 -o $build/compact/place.odb"
says    = "farther than 25 um from a spare of kind"
needs   = ["$build/compact/place.def"]

# The RVT cells of the lanes and the quantizer on the hand-off swapped to
# SLVT, as a timing repair might do, so SLVT goes over its limit
[[fault]]
name    = "compact_vt_check_slvt_over_limit"
build   = "tclsh tests/faults/vt_swap.tcl $build/compact/recovered.def R SL u_lane u_quant"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl vt-check-recovered BUILD=$build/compact -o $build/compact/recovered.odb"
says    = "FAIL SLVT"
needs   = ["$build/compact/recovered.def"]

[[fault]]
name    = "compact_scan_check_flop_bypassed"
build   = "tclsh tests/faults/scan_skip_flop.tcl $build/compact/final.v"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl scan-check BUILD=$build/compact SCAN_NETLIST=$build/compact/final.v THREADS=4 -o $build/compact/route.odb"
says    = "scan: chain 7 cycle"
needs   = ["$build/compact/final.v"]

# A net left open by the router, as the route stage reports it
[[fault]]
name    = "compact_route_check_open_net"
build   = "sed -i 's/^unrouted_nets 0/unrouted_nets 1/' $build/compact/reports/route.txt && grep -qx 'unrouted_nets 1' $build/compact/reports/route.txt"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl route-check BUILD=$build/compact PLACED_SPARES=1 -o $build/compact/route.odb"
says    = "1 unrouted nets"
needs   = ["$build/compact/route.v"]

# Two west pins trade places, so each stays on its edge out of the order
# of the compact pin table
[[fault]]
name    = "compact_flow_check_pins_out_of_order"
build   = "tclsh tests/faults/pin_swap.tcl $build/compact/place.def est_data[11] est_data[19]"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl PIN_TABLE=flow/compact/pins.tsv flow-check BUILD=$build/compact -o $build/compact/place.odb"
says    = "as the pin table puts it"
needs   = ["$build/compact/place.def"]
