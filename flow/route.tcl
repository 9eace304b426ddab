# ============================================================================
# route.tcl
# Global and detailed routing of csi_engine
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extraction.tcl]

set clock_tree_built 1
load_stage cts $corners

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Global routing stops with an error on overflow and leaves its congestion
# report, so that a crowded placement never reaches the detailed router.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing route_global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion.rpt

estimate_parasitics -global_routing
report_stage_timing route_repaired
check_placement -verbose

# Detailed routing starts only from a layout that nearly meets setup, since
# repair after it gains little and the router takes most of the run time.
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$worst < $route_start_slack} {
    error [format "route: setup slack %.1f ps on global routes, under %.1f ps" $worst $route_start_slack]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so check_antennas has nothing to judge.
# It runs all the same, to show that.
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 \
    -droute_time_limit $route_time_limit
set violations [drt::detailed_route_num_drvs]

run_hook route
save_stage route
write_verilog -remove_cells $netlist_skip_cells $build/route.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_routed $build/route.def $build/route.spef
read_spef $build/route.spef
report_stage_timing route_timing

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Supply pins of cells and macros without a net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}

# The constraints are checked as the functional mode reads them, with scan
# shift held off again.
set_case_analysis 0 [get_ports $scan_enable]
check_setup -verbose > $build/reports/route_setup_check.txt
set placement [catch {check_placement -verbose} message]

set report [stage_report route]
puts $report "router_violations $violations"
puts $report "unrouted_nets $unrouted"
puts $report "unconnected_supply_pins $unconnected"
puts $report "illegal_placement $placement"
puts $report "antenna_violations $antennas"
close $report
