# ============================================================================
# report.tcl
# Leakage, Vt mix and slack of one database
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] liberty.tcl]

set name $::env(DATABASE)
load_session $build/$name.odb $build/$name.spef {ss tt ff}
set block [ord::get_db_block]
set figures [open $build/reports/recovery_$name.txt w]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

dict for {scene slacks} [scene_slacks] {
    puts $figures [format "slack %s %.3f %.3f" $scene {*}$slacks]
}

# Worst paths first, whatever their group
report_checks -scenes func_ss -path_delay max -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $build/reports/recovery_${name}_setup_paths.txt
report_checks -scenes func_ff -path_delay min -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $build/reports/recovery_${name}_hold_paths.txt

# ----------------------------------------------------------------------------
# Leakage by corner and flavour
# ----------------------------------------------------------------------------

# Totals in W from the timer's power report. The banks are taken apart.
set power_scenes {func_ss func_tt func_ff}
set banks {}
set counts {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        lappend banks $cell
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr counts $master
    }
}
foreach scene $power_scenes {
    set total [lindex [sta::design_power [get_scenes $scene]] 2]
    set bank_total 0.0
    foreach bank $banks {
        set bank_total [expr {$bank_total + [lindex [sta::instance_power $bank [get_scenes $scene]] 2]}]
    }
    puts $figures [format "leakage %s %.6e %.6e" $scene $total $bank_total]
}

# Counts by flavour, with the mean state leakage of each master from the
# Liberty of each corner (pW), for the shares
foreach corner {ss tt ff} {
    set leakages [cell_figures $::env([string toupper $corner]_LIB_FILES)]
    set sums {}
    set numbers {}
    dict for {master count} $counts {
        set flavour [lindex [cell_flavour $master] 1]
        if {$flavour eq ""} {
            continue
        }
        dict incr numbers $flavour $count
        set leakage [expr {[dict exists $leakages $master] ? [lindex [dict get $leakages $master] 0] : 0.0}]
        dict set sums $flavour [expr {([dict exists $sums $flavour] ? [dict get $sums $flavour] : 0.0) + $count * $leakage}]
    }
    foreach flavour {SL L R} {
        puts $figures [format "flavour %s %s %d %.6e" $corner $flavour [dict get $numbers $flavour] [dict get $sums $flavour]]
    }
}
close $figures
