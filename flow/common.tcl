# ============================================================================
# common.tcl
# Loading and saving steps shared by the layout stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD)

# Without corners the session times at SS alone. With corners each gets its
# own cell views, and the macros' one view serves every corner.
proc read_libraries {{corners {}}} {
    if {![llength $corners]} {
        foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        set cells $::env([string toupper $corner]_LIB_FILES)
        foreach lib [concat $cells $::env(MACRO_LIB_FILES)] {
            read_liberty -corner $corner $lib
        }
    }
}

# The flow reads the functional constraints with scan shift left free, so
# that the scan paths are timed and get their hold repair. Sign-off's modes
# hold scan_en by case analysis.
proc read_constraints {} {
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports $::scan_enable]
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {name {corners {}}} {
    read_libraries $corners
    read_db $::build/$name.odb
    read_constraints
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Hooks hold commands of one layout tool alone, and live with that tool.
proc run_hook {name} {
    if {[info exists ::env(HOOKS)]} {
        set hook [file join $::env(HOOKS) $name.tcl]
        if {[file exists $hook]} {
            source $hook
        }
    }
}

proc stage_report {name} {
    return [open $::build/reports/$name.txt w]
}

# Worst and total negative slack of each corner, setup and hold
proc report_stage_timing {name} {
    set report [stage_report $name]
    foreach scene [sta::scenes] {
        foreach side {max min} check {setup hold} {
            set worst [expr {min(0.0, [sta::worst_slack_scene $scene $side] * 1e12)}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
            puts $report [format "%-4s %-5s wns %8.1f ps  tns %10.1f ps" [$scene name] $check $worst $total]
        }
    }
    close $report
}

file mkdir $build/reports
