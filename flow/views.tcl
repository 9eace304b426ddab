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
# measured. A timing model holds its derates already, so they can be left out.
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

    shifted_constraints $folder/model.sdc 0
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

    set channel [open $folder/compare.tsv w]
    puts $channel [join {port direction setup_model setup_database setup_signoff hold_model hold_database hold_signoff} \t]
    dict for {port slacks} $model {
        set row [list $port [get_property [get_ports $port] direction]]
        foreach side {max min} column {0 1} {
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
        shifted_constraints $folder/database.sdc 1
        read_spef $build/$database.spef
        port_slacks $folder/database.tsv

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
