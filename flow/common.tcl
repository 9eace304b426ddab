# ============================================================================
# common.tcl
# Loading and saving steps shared by the layout stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD)

proc read_libraries {} {
    foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty $lib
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

proc load_stage {name} {
    read_libraries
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

file mkdir $build/reports
