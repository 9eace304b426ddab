# ============================================================================
# views.tcl
# Abstract, timing models and mode constraints for hand-off
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set view     $::env(VIEW)
set views    $::env(VIEWS)
set database $::env(VIEW_SOURCE)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]

# The layout tool puts its own name and version on the first line of what it
# writes. That line is swapped for a banner that names the make target, so
# that the committed copies say how they are made.
proc stamp {file open close purpose {copied 1}} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    regsub {^(#|/\*)[^\n]*generated-by[^\n]*\n} $text {} text
    set rule [string repeat = 76]
    set lines [list "$open $rule" "$open [file tail $file]" "$open $purpose, from the $::database database"]
    set target [expr {[info exists ::env(VIEW_TARGET)] ? $::env(VIEW_TARGET) : "views"}]
    lappend lines "$open Written by 'make $target'[expr {$copied ? ", copied to views/ by 'make $target-commit'" : ""}]"
    lappend lines "$open $rule"
    set channel [open $file w]
    puts -nonewline $channel "[join $lines "$close\n"]$close\n$text"
    close $channel
}

# ----------------------------------------------------------------------------
# Port timing against sign-off
# ----------------------------------------------------------------------------

# The functional SDC view, with each port delay that counts from a register's
# clock arrival moved to the clock port by the mean arrival that sign-off
# measured, and the model timed without derates. The comparisons of releases
# 1.0 to 3.0 were made so. Sign-off counts the delays from its reference
# pin's late or early arrival, and a model's delay arcs carry no derates,
# so VIEW_REFERENCE=signoff times them as sign-off does (run record R24).
proc shifted_constraints {file derates} {
    set arrival [dict create core_clk $::env(CORE_ARRIVAL) axi_clk $::env(AXI_ARRIVAL)]
    set channel [open $::env(VIEW_SDC) r]
    set constraints {}
    foreach line [split [regsub -all {\\\n\s*} [read $channel] { }] \n] {
        if {!$derates && [regexp {^set_timing_derate} $line]} {
            continue
        }
        if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
                $line -> direction value clock middle rest]} {
            set shift [dict get $arrival $clock]
            set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
            set line "set_${direction}_delay $value -clock \[get_clocks {$clock}\]$middle$rest"
        }
        lappend constraints $line
    }
    close $channel
    set channel [open $file w]
    puts $channel [join $constraints \n]
    close $channel
    read_sdc $file
}

set reference [expr {[info exists ::env(VIEW_REFERENCE)] && $::env(VIEW_REFERENCE) eq "signoff"}]

# The functional SDC view, a line for each command
proc view_lines {} {
    set channel [open $::env(VIEW_SDC) r]
    set lines [split [regsub -all {\\\n\s*} [read $channel] { }] \n]
    close $channel
    return $lines
}

# A port delay that counts from a reference pin, moved to the clock port by
# that pin's arrival in sign-off's session at this corner: late for -max and
# early for -min, for inputs and outputs alike. Other lines come back as
# they are.
proc moved_delay {line arrivals} {
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
              $line -> direction value clock middle rest]} {
        return $line
    }
    if {![regexp -- {-(max|min)} $middle -> side]} {
        error "views: $line gives neither -max nor -min"
    }
    set shift [dict get $arrivals $clock $side]
    set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
    return "set_${direction}_delay $value -clock \[get_clocks {$clock}\]$middle$rest"
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

# Sign-off's reference pin of each clock at this corner
proc signoff_references {} {
    set facts [open $::env(SIGNOFF_FACTS) r]
    set pins {}
    while {[gets $facts line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "reference"} {
            dict set pins [lindex $fields 1] [lindex $fields 2]
        }
    }
    close $facts
    foreach clock {core_clk axi_clk} {
        if {![dict exists $pins $clock]} {
            error "views: no reference pin of $clock in $::env(SIGNOFF_FACTS)"
        }
    }
    return $pins
}

# Sign-off's slack of each path that it lists, in ps: {startpoint endpoint side}
proc signoff_paths {} {
    set facts [open $::env(SIGNOFF_FACTS) r]
    set paths {}
    while {[gets $facts line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack"} {
            lassign $fields - side check on_port slack endpoint startpoint
            dict set paths [list $startpoint $endpoint $side] [expr {$slack * 1000}]
        }
    }
    close $facts
    if {![dict size $paths]} {
        error "views: no slack in $::env(SIGNOFF_FACTS)"
    }
    return $paths
}

# Worst setup and hold slack of each port in ps, with the far end of that
# path: the endpoint of an input, the startpoint of an output
proc port_paths {file} {
    set channel [open $file w]
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port in {core_clk axi_clk} || [get_property [get_ports $port] direction] ni {input output}} {
            continue
        }
        set input [expr {[get_property [get_ports $port] direction] eq "input"}]
        set row [list $port]
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side [expr {$input ? "-from" : "-to"}] [get_ports $port] \
                           -group_path_count 1]
            if {![llength $paths]} {
                lappend row - -
                continue
            }
            set path [lindex $paths 0]
            set end [get_property $path [expr {$input ? "endpoint" : "startpoint"}]]
            lappend row [format %.1f [get_property $path slack]] [get_full_name $end]
        }
        puts $channel [join $row \t]
    }
    close $channel
}

# Worst setup and hold slack of each port in ps, inputs as startpoints and
# outputs as endpoints, or "-" where no path is constrained
proc port_slacks {file} {
    set channel [open $file w]
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port in {core_clk axi_clk} || [get_property [get_ports $port] direction] ni {input output}} {
            continue
        }
        set ends [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
        set row [list $port]
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side $ends [get_ports $port] -group_path_count 1]
            lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        puts $channel [join $row \t]
    }
    close $channel
}

proc read_table {file} {
    set channel [open $file r]
    set table [dict create]
    while {[gets $channel line] >= 0} {
        dict set table [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
    }
    close $channel
    return $table
}

# The written Liberty is timed alone, inside a wrapper with the block's ports,
# and set beside the database timed under the same shifted constraints and
# beside sign-off.
if {$view eq "ports"} {
    foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MODEL_LIB)] {
        read_liberty $lib
    }

    set netlist [open $::env(NETLIST) r]
    set declarations {}
    set ports {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction width port]} {
            lappend declarations $line
            lappend ports $port
        } elseif {[llength $ports]} {
            break
        }
    }
    close $netlist

    set folder $views/ports_$corner
    set wrapper $folder/wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${design_top}_wrapper ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "$design_top block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
    puts $channel endmodule
    close $channel
    read_verilog $wrapper
    link_design ${design_top}_wrapper

    if {$reference} {
        # The chip puts its derates on the model's delay arcs, which the
        # layout tool writes without them. Its checks carry them already.
        set arrivals {}
        dict for {clock values} [read_table $folder/references.tsv] {
            lassign $values pin early late
            dict set arrivals $clock max $late
            dict set arrivals $clock min $early
        }
        set lines {}
        foreach line [view_lines] {
            if {![regexp {^set_timing_derate .*get_lib_cells} $line]} {
                lappend lines [moved_delay $line $arrivals]
            }
        }
        write_lines $folder/model.sdc $lines
        read_sdc $folder/model.sdc
    } else {
        shifted_constraints $folder/model.sdc 0
    }
    port_slacks $folder/model.tsv
    set model    [read_table $folder/model.tsv]
    set flat     [read_table $folder/database.tsv]

    # Sign-off's slacks in ns, one line for each endpoint with its worst
    # startpoint
    set facts [open $::env(SIGNOFF_FACTS) r]
    set signoff [dict create]
    while {[gets $facts line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} {
            continue
        }
        lassign $fields - side check on_port slack endpoint startpoint
        set key [list [expr {$on_port ? $endpoint : $startpoint}] $side]
        set slack [expr {$slack * 1000}]
        if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
            dict set signoff $key $slack
        }
    }
    close $facts
    if {![dict size $signoff]} {
        error "views: no slack in $::env(SIGNOFF_FACTS)"
    }

    # With VIEW_REFERENCE=signoff, sign-off's slack is taken on the same path
    # as the database's worst path of the port, where sign-off lists it, since
    # sign-off lists one path for each endpoint, from its worst startpoint.
    if {$reference} {
        set listed [signoff_paths]
    }
    set channel [open $folder/compare.tsv w]
    puts $channel [join {port direction setup_model setup_database setup_signoff hold_model hold_database hold_signoff} \t]
    dict for {port slacks} $model {
        set direction [get_property [get_ports $port] direction]
        set row [list $port $direction]
        foreach side {max min} column {0 1} {
            if {$reference} {
                lassign [lrange [dict get $flat $port] [expr {2 * $column}] [expr {2 * $column + 1}]] database end
                lappend row [lindex $slacks $column] $database
                set key [expr {$direction eq "input" ? [list $port $end $side] : [list $end $port $side]}]
                lappend row [expr {[dict exists $listed $key] ? [format %.1f [dict get $listed $key]] : "-"}]
                continue
            }
            lappend row [lindex $slacks $column] [lindex [dict get $flat $port] $column]
            set key [list $port $side]
            lappend row [expr {[dict exists $signoff $key] ? [format %.1f [dict get $signoff $key]] : "-"}]
        }
        puts $channel [join $row \t]
    }
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One corner a session. With several loaded, a timing model takes the slow
# corner's clock-to-output at the fast one too.
read_libraries [list $corner]
read_db $build/$database.odb
set clock_tree_built 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

switch $view {
    lef {
        set lef $views/$design_top.lef
        write_abstract_lef -bloat_occupied_layers $lef
        stamp $lef # "" "Abstract of $design_top"
    }
    liberty {
        # The constraints have no driving cell on the inputs, because the
        # model would count it into every arc of the clock port. The
        # parasitics are read again after the loads that the SDC sets.
        read_spef $build/$database.spef
        read_sdc $::env(VIEW_SDC)
        read_spef $build/$database.spef
        set lib $views/${design_top}_$corner.lib
        write_timing_model -library_name ${design_top}_$corner $lib
        stamp $lib /* " */" "Timing model of $design_top at [string toupper $corner]"
    }
    sdc {
        set mode $::env(MODE)
        read_spef $build/$database.spef
        read_sdc $::env([string toupper $mode]_SDC)
        set sdc $views/${design_top}_$mode.sdc
        write_sdc -digits 3 $sdc
        stamp $sdc # "" "Constraints of mode $mode" 0
    }
    timing {
        # The database under the shifted port constraints, and the worst
        # paths between the clocks, whose slack the skew between the two
        # clock ports uses up
        set folder $views/ports_$corner
        file mkdir $folder
        read_spef $build/$database.spef
        if {$reference} {
            # Clocks first, so that the arrival at sign-off's reference pins
            # can be read before the port delays are moved by it
            set clocks {}
            set delays {}
            foreach line [view_lines] {
                if {[string match {*-reference_pin*} $line]} {
                    lappend delays $line
                } else {
                    lappend clocks $line
                }
            }
            write_lines $folder/clocks.sdc $clocks
            read_sdc $folder/clocks.sdc
            set arrivals {}
            set channel [open $folder/references.tsv w]
            dict for {clock pin} [signoff_references] {
                with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
                if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    error "views: no rising $clock arrival at $pin"
                }
                dict set arrivals $clock max $late
                dict set arrivals $clock min $early
                puts $channel [join [list $clock $pin $early $late] \t]
            }
            close $channel
            write_lines $folder/database.sdc [lmap line $delays { moved_delay $line $arrivals }]
            read_sdc $folder/database.sdc
            read_spef $build/$database.spef
            port_paths $folder/database.tsv
        } else {
            shifted_constraints $folder/database.sdc 1
            read_spef $build/$database.spef
            port_slacks $folder/database.tsv
        }

        set report [open $folder/crossings.txt w]
        foreach {from to} {axi_clk core_clk core_clk axi_clk} {
            foreach side {max min} check {setup hold} {
                set paths [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 1]
                if {![llength $paths]} {
                    error "views: no $check path from $from to $to"
                }
                set path [lindex $paths 0]
                puts $report [format "%s -> %s %s %.1f ps, %s to %s" $from $to $check \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
        close $report
    }
    default {
        error "views: no view $view"
    }
}
