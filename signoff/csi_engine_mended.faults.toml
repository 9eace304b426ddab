# ----------------------------------------------------------------------------
# csi_engine_mended.faults.toml
# Bad inputs that the own checks must catch on release 5.0
# ----------------------------------------------------------------------------

# The layout faults of release 4.0, planted in the release 5.0 build
# folder. Each command marks the stage database as old (-o), so that make
# rebuilds nothing in the copy, and reads the compact outline's settings.
# The RTL faults are planted in the patched sources, each undoing one mend
# or taking a reset away.

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# A report output placed on the west edge by a wrong pin side
[[fault]]
name    = "mended_flow_check_pin_on_wrong_edge"
build   = "tclsh tests/faults/pin_wrong_edge.tcl $build/mended/place.def rpt_valid"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl flow-check BUILD=$build/mended -o $build/mended/place.odb"
says    = "FAIL pin rpt_valid is not on the east edge"
needs   = ["$build/mended/place.def"]

# Four islands stacked onto another one, so that cells around them lie
# farther from a spare of each kind than the reach allows
[[fault]]
name    = "mended_spare_islands_too_far"
build   = "tclsh tests/faults/spare_island_move.tcl $build/mended/place.def i05 i10 i20 i30"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl flow-check BUILD=$build/mended SPARES=1 SPARE_KINDS=1 -o $build/mended/place.odb"
says    = "farther than 25 um from a spare of kind"
needs   = ["$build/mended/place.def"]

# The RVT cells of the lanes and the quantizer on the hand-off swapped to
# SLVT, as a timing repair might do, so SLVT goes over its limit
[[fault]]
name    = "mended_vt_check_slvt_over_limit"
build   = "tclsh tests/faults/vt_swap.tcl $build/mended/recovered.def R SL u_lane u_quant"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl vt-check-recovered BUILD=$build/mended -o $build/mended/recovered.odb"
says    = "FAIL SLVT"
needs   = ["$build/mended/recovered.def"]

[[fault]]
name    = "mended_scan_check_flop_bypassed"
build   = "tclsh tests/faults/scan_skip_flop.tcl $build/mended/final.v"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl scan-check BUILD=$build/mended SCAN_NETLIST=$build/mended/final.v THREADS=4 -o $build/mended/route.odb"
says    = "scan: chain 7 cycle"
needs   = ["$build/mended/final.v"]

# A net left open by the router, as the route stage reports it
[[fault]]
name    = "mended_route_check_open_net"
build   = "sed -i 's/^unrouted_nets 0/unrouted_nets 1/' $build/mended/reports/route.txt && grep -qx 'unrouted_nets 1' $build/mended/reports/route.txt"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl route-check BUILD=$build/mended PLACED_SPARES=1 -o $build/mended/route.odb"
says    = "1 unrouted nets"
needs   = ["$build/mended/route.v"]

# Two west pins trade places, so each stays on its edge out of the order
# of the compact pin table
[[fault]]
name    = "mended_flow_check_pins_out_of_order"
build   = "tclsh tests/faults/pin_swap.tcl $build/mended/place.def est_data[11] est_data[19]"
command = "make GRADE_SETTINGS=flow/compact/settings.tcl PIN_TABLE=flow/compact/pins.tsv flow-check BUILD=$build/mended -o $build/mended/place.odb"
says    = "as the pin table puts it"
needs   = ["$build/mended/place.def"]

# ----------------------------------------------------------------------------
# Benches of the mends
# ----------------------------------------------------------------------------

# The pointer of a rewritten buffer left where it was, as in release 4.0
[[fault]]
name    = "mended_units_pointer_left_on_rewritten_buffer"
build   = "patch -s -p1 -d $build/mended/source < tests/faults/pointer_left_on_rewritten_buffer.patch"
command = "make mended-control-units BUILD=$build -o $build/mended/design.json"
says    = "third set started"
needs   = ["$build/mended/design.json"]

# irq one axi_clk edge behind the flags and enables, as in release 4.0
[[fault]]
name    = "mended_units_irq_one_edge_late"
build   = "patch -s -p1 -d $build/mended/source < tests/faults/irq_one_edge_late.patch"
command = "make mended-control-units BUILD=$build -o $build/mended/design.json"
says    = "from the edge that sets it"
needs   = ["$build/mended/design.json"]

# ----------------------------------------------------------------------------
# Reset checks
# ----------------------------------------------------------------------------

# The held write address flag loses its reset, so the AXI readies stay
# unknown after the first reset
[[fault]]
name    = "mended_xcheck_address_flag_without_reset"
build   = "patch -s -p1 -d $build/mended/source < tests/faults/axi_address_held_no_reset.patch"
command = "make mended-xcheck BUILD=$build -o $build/mended/design.json"
says    = "unknown value on an AXI ready"
needs   = ["$build/mended/design.json"]

# The collector's clock gate stays closed in a core reset, so its registers
# keep their power-up state and the reports after it are wrong
[[fault]]
name    = "mended_random_start_collector_not_cleared"
build   = "patch -s -p1 -d $build/mended/source < tests/faults/collect_gate_without_reset.patch"
command = "make mended-random-start BUILD=$build -o $build/mended/design.json"
says    = "FAIL seed"
needs   = ["$build/mended/design.json"]
