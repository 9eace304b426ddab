# ============================================================================
# cts.tcl
# Clock trees, bank clock lead and timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage place $corners

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank gates off the register tree
# ----------------------------------------------------------------------------

# The banks' gates are taken off core_clk while the register tree is built,
# and get a branch of their own afterwards, timed to clock the banks before
# the registers. The tree builder would balance them with the registers, and
# the macro inputs need their hold at every corner. The gates are sized up,
# as the smallest one gives the macro clock pin a slew of over 400 ps.
proc clock_pin_cell {pin} {
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

set bank_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[[[clock_pin_cell $pin] getMaster] isBlock]} {
        lappend bank_pins $pin
    }
}

set bank_net [odb::dbNet_create $block bank_clock]
$bank_net setSigType CLOCK
foreach pin $bank_pins {
    set gate [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [get_full_name $pin] is not clocked through a clock gate"
    }
    set clock_input [$gate findITerm CLK]
    set clock_root [$clock_input getNet]
    if {[$clock_root getBTerms] eq "" || [[lindex [$clock_root getBTerms] 0] getName] ne "core_clk"} {
        error "cts: [$gate getName] is clocked by [$clock_root getName], and the bank branch would take it off that gate"
    }
    $gate swapMaster [[ord::get_db] findMaster $bank_gate_cell]
    $clock_input disconnect
    $clock_input connect $bank_net
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -max_slew $clock_max_slew -buf_list $clock_buffers

# ----------------------------------------------------------------------------
# Bank branch
# ----------------------------------------------------------------------------

set core_root [[$block findBTerm core_clk] getNet]
set bank_root [odb::dbInst_create $block [[ord::get_db] findMaster $bank_root_cell] bank_clock_root]
[$bank_root findITerm A] connect $core_root
[$bank_root findITerm Y] connect $bank_net
set location [[lindex [$core_root getBTerms] 0] getBBox]
$bank_root setLocation [$location xMin] [$location yMin]
$bank_root setPlacementStatus PLACED
global_connect
detailed_placement

clock_tree_synthesis -max_slew $clock_max_slew -buf_list $clock_buffers -clk_nets bank_clock

set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch delays
# ----------------------------------------------------------------------------

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![[[clock_pin_cell $pin] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Buffers go in at the root of a branch until its pins arrive at the target.
# The last one stays only if it brings them closer.
proc delay_branch {net pins target name} {
    set stages 0
    set gap [expr {$target - [mean_arrival $pins]}]
    while {$gap > 0 && $stages < $::branch_delay_limit} {
        set buffer [insert_buffer -net [$net getName] -buffer_cell $::branch_delay_cell \
            -buffer_name ${name}_delay -net_name ${name}_delay]
        estimate_parasitics -placement
        set next [expr {$target - [mean_arrival $pins]}]
        if {abs($next) > abs($gap)} {
            remove_buffers $buffer
            estimate_parasitics -placement
            break
        }
        set gap $next
        incr stages
    }
    puts [format "cts: %s %d delay buffers, %.1f ps from its target" $name $stages $gap]
    return $stages
}

set core_pins [register_clock_pins core_clk]
set core_mean [mean_arrival $core_pins]
set bank_target [expr {$core_mean - $bank_clock_lead}]
set bank_stages [delay_branch $bank_net $bank_pins $bank_target bank_clock]

# axi_clk is balanced to the core_clk registers that exchange data with it.
set axi_pins [register_clock_pins axi_clk]
set crossing {}
foreach pin [get_fanout -from [all_registers -clock axi_clk -output_pins] -endpoints_only] {
    lappend crossing [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [all_registers -clock axi_clk -data_pins] -startpoints_only] {
    lappend crossing [get_full_name [get_cells -of_objects $pin]]
}
set crossing [lsort -unique $crossing]
set crossing_pins {}
foreach pin $core_pins {
    if {[get_full_name [get_cells -of_objects $pin]] in $crossing} {
        lappend crossing_pins $pin
    }
}
set axi_root [[$block findBTerm axi_clk] getNet]
set axi_stages [delay_branch $axi_root $axi_pins [mean_arrival $crossing_pins] axi_clk]
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc count_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

repair_timing -setup
set buffers_before [count_buffers]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[count_buffers] - $buffers_before}]
detailed_placement
check_placement -verbose

run_hook cts
save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing cts_timing
set report [open $build/reports/cts_timing.txt a]
puts $report "hold buffers $hold_buffers"
puts $report ""
set core_mean [mean_arrival [register_clock_pins core_clk]]
puts $report [format "core_clk mean register arrival %.1f ps, target lead %.1f ps" $core_mean $bank_clock_lead]
puts $report [format "%-26s %9s %7s" bank arrival lead]
foreach pin $bank_pins {
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%-26s %9.1f %7.1f" [get_full_name $pin] $arrival [expr {$core_mean - $arrival}]]
}
puts $report [format "axi_clk mean register arrival %.1f ps, %d delay buffers" \
    [mean_arrival [register_clock_pins axi_clk]] $axi_stages]
close $report

report_clock_latency > $build/reports/cts_latency.txt

# GATE_REPORT=1 lists every clock gate with the clock pins that its tree
# reaches, their mean place and the buffer levels below the gate.
proc gate_tree {net level} {
    set sinks {}
    set levels $level
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend sinks $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [gate_tree [$output getNet] [expr {$level + 1}]] below deeper
                lappend sinks {*}$below
                set levels [expr {max($levels, $deeper)}]
            }
        }
    }
    return [list $sinks $levels]
}

if {[info exists ::env(GATE_REPORT)] && $::env(GATE_REPORT)} {
    set dbu [$block getDefUnits]
    set report [open $build/reports/cts_gates.txt w]
    puts $report [format "%-34s %-20s %8s %8s %6s %8s %8s %8s %6s  %s" gate master x y sinks \
        "mean x" "mean y" distance levels "clock from"]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [gate_tree [[$inst findITerm GCLK] getNet] 0] sinks levels
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            set box [$sink getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        lassign [$inst getLocation] x y
        set count [expr {max(1, [llength $sinks])}]
        set mean_x [expr {$sum_x / $count / $dbu}]
        set mean_y [expr {$sum_y / $count / $dbu}]
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        set source [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
        puts $report [format "%-34s %-20s %8.2f %8.2f %6d %8.2f %8.2f %8.2f %6d  %s" [$inst getName] \
            [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $sinks] \
            $mean_x $mean_y [expr {hypot(double($x) / $dbu - $mean_x, double($y) / $dbu - $mean_y)}] $levels $source]
    }
    close $report
}

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build/reports/cts_hold_paths.txt
report_checks -path_delay max -path_group core_clk -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $build/reports/cts_setup_paths.txt
