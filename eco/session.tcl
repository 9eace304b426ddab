# ============================================================================
# session.tcl
# Timing session of the ECO stages, by mode and corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set build $::env(BUILD)

# Names of the libraries read from these files, with the banks' single view
proc corner_libraries {files} {
    set tails [lmap file [concat $files $::env(MACRO_LIB_FILES)] { file tail $file }]
    set names {}
    foreach library [get_libs *] {
        if {[file tail [get_property $library filename]] in $tails} {
            lappend names [get_name $library]
        }
    }
    return $names
}

# Scenes are named MODE_CORNER. Each mode is made before its scenes and read
# after them, so that the port budgets find the tree's arrivals at every
# corner. The constraints are read as sign-off's modes read them, scan_en
# and test_mode held by case analysis.
proc load_session {database parasitics corners} {
    set files {}
    foreach corner $corners {
        lappend files {*}$::env([string toupper $corner]_LIB_FILES)
    }
    foreach lib [concat $files $::env(MACRO_LIB_FILES)] {
        read_liberty $lib
    }
    read_db $database

    set_mode func
    set_mode shift
    read_spef -name routed $parasitics
    foreach mode {func shift} {
        foreach corner $corners {
            set libraries [corner_libraries $::env([string toupper $corner]_LIB_FILES)]
            define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef routed
        }
    }

    set ::clock_tree_built 1
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
}

# Setup at SS and hold at FF, by mode
set setup_scenes {func_ss shift_ss}
set hold_scenes  {func_ff shift_ff}

# Worst slack of each scene in ps: {scene {setup hold}}
proc scene_slacks {} {
    set slacks {}
    foreach scene [lmap scene [get_scenes *] { get_name $scene }] {
        dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $slacks
}

# Endpoint slacks of the four sign-off checks, for the comparison with
# sign-off's tables
proc write_endpoints {folder} {
    file mkdir $folder
    foreach scene $::setup_scenes {
        report_checks -scenes $scene -path_delay max -format end -group_path_count 3000 \
            -endpoint_path_count 1 -digits 3 > $folder/ends_${scene}_max.txt
    }
    foreach scene $::hold_scenes {
        report_checks -scenes $scene -path_delay min -format end -group_path_count 3000 \
            -endpoint_path_count 1 -digits 3 > $folder/ends_${scene}_min.txt
    }
}

# Flavour of a standard cell: {base flavour}, or nothing for taps, fill,
# decap, banks and cells outside the three flavours
proc cell_flavour {master} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        return {}
    }
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
        return [list $base $flavour]
    }
    return {}
}

# Clock gates, the tree's buffers and every other cell that a clock passes.
# The tree builder marks the nets that it drives as clock nets.
proc is_clock_cell {cell inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_clock_gate]} {
        return 1
    }
    if {[get_property $master is_sequential]} {
        return 0
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}
