# ============================================================================
# handoff_timing.tcl
# Open timer on the handed-off netlist and parasitics
# ============================================================================

set build    $::env(BUILD)
set database $::env(HANDOFF_DATABASE)
set corner   $::env(CORNER)
set mode     $::env(MODE)

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# The open timer reads the layout as DEF, with the SPEF that is handed off
# and the committed constraints of the mode.
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/$database.def
read_spef $build/$database.spef
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "handoff timing: %s %s, setup %.2f ps, hold %.2f ps" [string toupper $corner] $mode $setup $hold]
report_checks -path_delay max -group_path_count 1 -format end -digits 2
report_checks -path_delay min -group_path_count 1 -format end -digits 2
# ----------------------------------------------------------------------------
# Paths between the clocks
# ----------------------------------------------------------------------------

# The worst register-to-register path each way. A skew between the two
# clock pins adds to or takes from its slack one for one, while port paths
# keep their budgets, so paths from or to a port are passed over.
if {$mode eq "func"} {
    foreach {from to} {axi_clk core_clk core_clk axi_clk} {
        foreach side {max min} check {setup hold} {
            set worst {}
            foreach path [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
                              -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
                if {[string first / $start] >= 0 && [string first / $end] >= 0} {
                    set worst [list [get_property $path slack] $start $end]
                    break
                }
            }
            if {$worst eq {}} {
                puts "FAIL handoff crossing: no $check path between registers from $from to $to"
                exit 1
            }
            puts [format "handoff crossing: %s %s %s -> %s %.2f ps, %s to %s" [string toupper $corner] $check \
                      $from $to {*}$worst]
        }
    }
}

if {$setup < 0 || $hold < 0} {
    puts "FAIL handoff timing: negative slack at [string toupper $corner] in mode $mode"
    exit 1
}
