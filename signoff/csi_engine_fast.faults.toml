# ----------------------------------------------------------------------------
# csi_engine_fast.faults.toml
# Bad inputs that the own checks must catch on release 3.0
# ----------------------------------------------------------------------------

# The faults of release 1.0, planted in the release 3.0 build folder and its
# patched sources. Each command marks the stage database or the design file
# as old (-o), so that make rebuilds nothing in the copy.

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# A report output placed on the west edge by a wrong pin side
[[fault]]
name    = "fast_flow_check_pin_on_wrong_edge"
build   = "tclsh tests/faults/pin_wrong_edge.tcl $build/fast/place.def rpt_valid"
command = "make flow-check BUILD=$build/fast -o $build/fast/place.odb"
says    = "FAIL pin rpt_valid is not on the east edge"
needs   = ["$build/fast/place.def"]

# Four islands stacked onto another one, so that cells around them lie
# farther from a spare of each kind than the reach allows
[[fault]]
name    = "fast_spare_islands_too_far"
build   = "tclsh tests/faults/spare_island_move.tcl $build/fast/place.def i05 i10 i20 i30"
command = "make flow-check BUILD=$build/fast SPARES=1 SPARE_KINDS=1 -o $build/fast/place.odb"
says    = "farther than 25 um from a spare of kind"
needs   = ["$build/fast/place.def"]

# The LVT cells of the lanes and the quantizer swapped to SLVT, as a timing
# repair might do, so SLVT goes over its limit
[[fault]]
name    = "fast_vt_check_slvt_over_limit"
build   = "tclsh tests/faults/vt_swap.tcl $build/fast/final.def L SL u_lane u_quant"
command = "make vt-check BUILD=$build/fast -o $build/fast/final.odb"
says    = "FAIL SLVT"
needs   = ["$build/fast/final.def"]

# One flop bypassed on a scan chain, the first flop-to-flop link in netlist
# order
[[fault]]
name    = "fast_scan_check_flop_bypassed"
build   = "tclsh tests/faults/scan_skip_flop.tcl $build/fast/final.v"
command = "make scan-check BUILD=$build/fast SCAN_NETLIST=$build/fast/final.v THREADS=4 -o $build/fast/route.odb"
says    = "scan: chain 7 cycle"
needs   = ["$build/fast/final.v"]

# A net left open by the router, as the route stage reports it
[[fault]]
name    = "fast_route_check_open_net"
build   = "sed -i 's/^unrouted_nets 0/unrouted_nets 1/' $build/fast/reports/route.txt && grep -qx 'unrouted_nets 1' $build/fast/reports/route.txt"
command = "make route-check BUILD=$build/fast PLACED_SPARES=1 -o $build/fast/route.odb"
says    = "1 unrouted nets"
needs   = ["$build/fast/route.v"]

# ----------------------------------------------------------------------------
# Reset checks
# ----------------------------------------------------------------------------

# The held write address flag loses its reset, so the AXI readies stay
# unknown after the first reset
[[fault]]
name    = "fast_xcheck_address_flag_without_reset"
build   = "patch -s -p1 -d $build/fast/source < tests/faults/axi_address_held_no_reset.patch"
command = "make fast-xcheck BUILD=$build -o $build/fast/design.json"
says    = "unknown value on an AXI ready"
needs   = ["$build/fast/design.json"]

# The collector's clock gate stays closed in a core reset, so its registers
# keep their power-up state and the reports after it are wrong
[[fault]]
name    = "fast_random_start_collector_not_cleared"
build   = "patch -s -p1 -d $build/fast/source < tests/faults/collect_gate_without_reset.patch"
command = "make fast-random-start BUILD=$build -o $build/fast/design.json"
says    = "FAIL seed"
needs   = ["$build/fast/design.json"]
