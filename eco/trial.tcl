# ============================================================================
# trial.tcl
# Timing of the spare mapping before the netlist changes
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] spare_edit.tcl]

set eco   $::env(ECO_DIR)
set trial $::env(TRIAL_DIR)
set part  $::env(TRIAL_PART)
source $::env(SPARE_EDITS)

set setup_guard 10.0
set hold_guard  9.0

# Registers whose fan-in the mapping changes or loads: those fed, through at
# most six gates, by a net that the mapping joins or leaves. Tie nets lead
# nowhere.
proc changed_endpoints {} {
    set nets {}
    foreach edit $::spare_edits {
        lassign $edit kind instance pin old new
        if {$kind eq "swap"} {
            continue
        }
        foreach name [list $old $new] {
            if {$name ne "-" && ![string match spare_*_low_* $name]} {
                dict set nets $name 1
            }
        }
    }
    set cells {}
    foreach name [dict keys $nets] {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend cells [get_cells -of_objects $load]
        }
    }
    set names {}
    set seen {}
    for {set depth 0} {[llength $cells] && $depth < 6} {incr depth} {
        set next {}
        foreach cell $cells {
            set name [get_name $cell]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
                lappend names $name
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                    lappend next [get_cells -of_objects $load]
                }
            }
        }
        set cells $next
    }
    return [lsort -unique $names]
}

# Worst slack of each mode, corner and endpoint register, in ps
proc endpoint_slacks {label} {
    if {![info exists ::endpoints]} {
        set ::endpoints [changed_endpoints]
    }
    set rows {}
    foreach scene [concat $::setup_scenes $::hold_scenes] {
        set side [expr {$scene in $::setup_scenes ? "max" : "min"}]
        dict set rows $scene worst [format %.2f [worst_slack -$side -scene $scene]]
        foreach instance $::endpoints {
            set worst 1e9
            foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
                foreach path [find_timing_paths -scenes $scene -path_delay $side -to $pin -group_path_count 1] {
                    set worst [expr {min($worst, [get_property $path slack])}]
                }
            }
            dict set rows $scene $instance [format %.2f $worst]
        }
    }
    return $rows
}

proc write_slacks {file rows} {
    set handle [open $file w]
    dict for {scene items} $rows {
        dict for {name slack} $items {
            puts $handle "$scene\t$name\t$slack"
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Extracted database
# ----------------------------------------------------------------------------

# The routed database with its extracted parasitics gives the slack that the
# estimates are corrected to.
if {$part eq "routed"} {
    load_session $::env(TRIAL_INPUT).odb $::env(TRIAL_INPUT).spef {ss ff}
    write_slacks $trial/routed.tsv [endpoint_slacks routed]
    exit
}

# ----------------------------------------------------------------------------
# Estimates before and after the mapping
# ----------------------------------------------------------------------------

# As load_session, with parasitics estimated from the placement
foreach lib [concat $::env(SS_LIB_FILES) $::env(FF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(TRIAL_INPUT).odb
set_mode func
set_mode shift
foreach mode {func shift} {
    foreach corner {ss ff} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $::env([string toupper $corner]_LIB_FILES)]
    }
}
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_slacks $trial/estimate_before.tsv [endpoint_slacks before]

# Metal alone first, then with the flavour swaps that the mapping asks for
set rewiring [lsearch -all -inline -not -index 0 $spare_edits swap]
set swaps    [lsearch -all -inline -index 0 $spare_edits swap]
apply_spare_edits $rewiring
estimate_parasitics -placement
write_slacks $trial/estimate_metal.tsv [endpoint_slacks metal]
apply_spare_edits $swaps
estimate_parasitics -placement
write_slacks $trial/estimate_after.tsv [endpoint_slacks after]
set file [open $trial/swaps.txt w]
puts $file [llength $swaps]
close $file

# Worst setup path to each endpoint, estimated
set report [open $trial/endpoint_paths.txt w]
foreach instance $endpoints {
    puts $report "== $instance"
    sta::redirect_string_begin
    report_checks -scenes func_ss -path_delay max -to [get_pins -of_objects [get_cells $instance] -filter "direction == input"] \
        -digits 1 -fields {capacitance slew}
    puts $report [sta::redirect_string_end]
}
close $report

# Paths through the spares, estimated
set report [open $trial/paths.txt w]
foreach gate $spare_gates {
    lassign $gate name instance master
    foreach scene [concat $setup_scenes $hold_scenes] {
        set side [expr {$scene in $setup_scenes ? "max" : "min"}]
        puts $report "== $name ($instance) $scene [expr {$side eq "max" ? "setup" : "hold"}]"
        sta::redirect_string_begin
        report_checks -scenes $scene -path_delay $side -through [get_pins $instance/Y] -digits 1 \
            -fields {capacitance slew}
        puts $report [sta::redirect_string_end]
    }
}
close $report
