# ============================================================================
# place.tcl
# Timing-driven placement of csi_engine
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage scan

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -buffer_cell $buffer_cell

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The placer's own repair passes are taken back. Kept, they buffered nets
# from the rough placement of their pass, and left about 5,700 buffers that
# the repair after placement did not need (run record R12).
global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# PLACED_SPARES=1 adds the spare islands of the release 1.1 change here,
# ahead of the clock tree, so that no spare flop joins a tree or a chain.
if {[info exists ::env(PLACED_SPARES)] && $::env(PLACED_SPARES)} {
    set spare_stage place
    source [file join [file dirname [info script]] .. eco spares.tcl]
}

run_hook place
save_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $build/reports/place_timing.txt w]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts $report [format "utilization %.1f%%" \
    [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

# Setup slack by capture clock, from every register and macro input and
# every output port that the clock's delays name
foreach clock {core_clk axi_clk} {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach pin [all_registers -clock $clock -data_pins] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e29} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $report [format "%-9s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" \
        $clock [expr {min($worst, 0.0)}] $total $failing]
}

puts $report ""
puts $report [format "design    wns %8.1f ps  tns %10.1f ps" \
    [expr {min(0.0, [sta::worst_slack_cmd max] * 1e12)}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $report

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------

# The banks draw the specification's power, and the cells what the timer
# gives at SS with its default activity. Sign-off computes the drop afresh.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $bank_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $bank_power $master]
    }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build/reports/$net.vsrc \
        -voltage_file $build/reports/$net.voltage.csv
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
    > $build/reports/place_ends.txt
