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
    if {[signoff_port_timing] && ![info exists ::port_parasitics]} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports $::scan_enable]
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[signoff_port_timing]} {
        align_port_budgets
    }
}

proc load_stage {name {corners {}}} {
    read_libraries $corners
    read_db $::build/$name.odb
    if {[signoff_port_timing] && [file exists $::build/$name.spef]} {
        set ::port_parasitics $::build/$name.spef
        read_spef $::port_parasitics
    }
    read_constraints
    if {[info exists ::port_parasitics]} {
        read_spef $::port_parasitics
    }
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# ----------------------------------------------------------------------------
# Port timing as sign-off reads it
# ----------------------------------------------------------------------------

# Settings that give port_timing the value signoff (release 4.0) have the
# port budgets read as sign-off reads them once the tree is built. The
# constraints then come after the parasitics, the database's own SPEF where
# it has one. Read before any parasitics, the reference pin of release 3.0
# arrived 5.1 ps late at SS and 4.2 ps late at FF (run record R24).
proc signoff_port_timing {} {
    return [expr {[info exists ::port_timing] && $::port_timing eq "signoff"
                  && [info exists ::clock_tree_built] && $::clock_tree_built}]
}

# Sign-off takes as reference the register nearest the mean arrival, one
# corner at a time, and registers at the mean differ by up to 4 ps in late
# arrival. So each budget counts from the register within this many ps of
# the mean that reads it worst: the latest at SS for input setup and the
# earliest at FF for input hold, and the reverse for outputs.
set reference_window 0.25

proc align_port_budgets {} {
    set slow [lindex $::corners 0]
    set fast [lindex $::corners end]

    # Register clock pins as the mean arrival counts them, without macros
    # and cells that drive a clock, and their early and late arrivals
    set references {}
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set arrivals {}
        foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]
                || 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
                continue
            }
            foreach corner [list $slow $fast] {
                with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
                if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    dict set arrivals $corner [get_full_name $pin] [list $early $late]
                }
            }
        }
        if {![dict exists $arrivals $slow] || ![dict exists $arrivals $fast]} {
            continue
        }
        foreach corner [list $slow $fast] index {1 0} {
            set pins [dict get $arrivals $corner]
            set mean [expr {[tcl::mathop::+ {*}[lmap times [dict values $pins] {
                expr {([lindex $times 0] + [lindex $times 1]) / 2}
            }]] / [dict size $pins]}]
            set ranked {}
            dict for {pin times} $pins {
                if {abs(([lindex $times 0] + [lindex $times 1]) / 2 - $mean) <= $::reference_window} {
                    lappend ranked [list [lindex $times $index] $pin]
                }
            }
            set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
            dict set references $name $corner [list [lindex $ranked 0 1] [lindex $ranked end 1]]
        }
    }

    # Each delay that counts from a reference pin moves to the pin that
    # reads it worst, before the output budgets are measured on them.
    set channel [file tempfile written]
    close $channel
    write_sdc $written
    set channel [open $written r]
    set lines [split [read $channel] \n]
    close $channel
    file delete $written

    set delays {}
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(max|min) .*-reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$} \
                  $line -> direction value clock side port]} {
            continue
        }
        if {![dict exists $references $clock]} {
            continue
        }
        lassign [dict get $references $clock [expr {$side eq "max" ? $slow : $fast}]] first last
        set pin [expr {($direction eq "input") == ($side eq "max") ? $last : $first}]
        set_${direction}_delay $value -clock $clock -$side -reference_pin [get_pins $pin] [get_ports $port]
        lappend delays [list $direction $value $clock $side $pin $port]
    }
    align_output_budgets $delays
}

# The layout tool times an output's reference pin as a capturing clock,
# early for setup and late for hold, with common-path credit. Sign-off takes
# that pin's late arrival for setup and its early arrival for hold, with
# none. Each output budget is moved by the difference on its worst path,
# setup at the slow corner and hold at the fast one. Every gap is measured
# before any budget moves, so that the timing is updated once.
proc align_output_budgets {delays} {
    set slow [lindex $::corners 0]
    set fast [lindex $::corners end]
    set moves {}
    foreach delay $delays {
        lassign $delay direction value clock side pin port
        if {$direction ne "output"} {
            continue
        }
        set corner [expr {$side eq "max" ? $slow : $fast}]
        set report [list report_checks -to [get_ports $port] -path_delay $side -scenes $corner \
                        -format full_clock -digits 6]
        with_output_to_variable text $report
        if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
            continue
        }
        with_output_to_variable arrivals [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
            error "align_output_budgets: no rising $clock arrival at $pin at $corner"
        }
        set gap [expr {$late - $early - abs($credit)}]
        lappend moves [list [expr {$side eq "max" ? $value - $gap : $value + $gap}] $clock $side $pin $port]
    }
    foreach move $moves {
        lassign $move value clock side pin port
        set_output_delay $value -clock $clock -$side -reference_pin [get_pins $pin] [get_ports $port]
    }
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
