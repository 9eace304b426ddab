# ----------------------------------------------------------------------------
# csi_engine.faults.toml
# Bad inputs that the own checks must catch
# ----------------------------------------------------------------------------

# A layout fault damages one built file of the copy. Its command marks the
# stage database as old (-o), because the copy holds no databases and make
# would otherwise rebuild the layout from synthesis.

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# A report output placed on the west edge by a wrong pin side
[[fault]]
name    = "flow_check_pin_on_wrong_edge"
build   = "tclsh tests/faults/pin_wrong_edge.tcl $build/place.def rpt_valid"
command = "make flow-check BUILD=$build -o $build/place.odb"
says    = "FAIL pin rpt_valid is not on the east edge"
needs   = ["$build/place.def"]

# The LVT cells of the lanes and the quantizer swapped to SLVT, as a timing
# repair might do, so SLVT goes over its limit while RVT stays as it is
[[fault]]
name    = "vt_check_slvt_over_limit"
build   = "tclsh tests/faults/vt_swap.tcl $build/final.def L SL u_lane u_quant"
command = "make vt-check BUILD=$build -o $build/final.odb"
says    = "FAIL SLVT"
needs   = ["$build/final.def"]

# One flop bypassed on a scan chain. The first flop-to-flop link in netlist
# order is on the AXI chain, which then delivers its pattern a cycle early.
[[fault]]
name    = "scan_check_flop_bypassed"
build   = "tclsh tests/faults/scan_skip_flop.tcl $build/final.v"
command = "make scan-check BUILD=$build SCAN_NETLIST=$build/final.v THREADS=4 -o $build/route.odb"
says    = "scan: chain 7 cycle"
needs   = ["$build/final.v"]

# A net left open by the router, as the route stage reports it
[[fault]]
name    = "route_check_open_net"
build   = "sed -i 's/^unrouted_nets 0/unrouted_nets 1/' $build/reports/route.txt && grep -qx 'unrouted_nets 1' $build/reports/route.txt"
command = "make route-check BUILD=$build -o $build/route.odb"
says    = "1 unrouted nets"
needs   = ["$build/route.v"]

# ----------------------------------------------------------------------------
# Reset checks
# ----------------------------------------------------------------------------

# The held write address flag loses its reset, so the AXI readies stay
# unknown after the first reset
[[fault]]
name    = "xcheck_address_flag_without_reset"
patch   = "tests/faults/axi_address_held_no_reset.patch"
command = "make xcheck"
says    = "unknown value on an AXI ready"

# The collector's clock gate stays closed in a core reset, so its registers
# keep their power-up state and the reports after it are wrong
[[fault]]
name    = "random_start_collector_not_cleared"
patch   = "tests/faults/collect_gate_without_reset.patch"
command = "make random_start"
says    = "FAIL seed"
