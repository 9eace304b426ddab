# ============================================================================
# port_correlation.tcl
# Port paths of a stage session, for sign-off comparison
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set database $::env(PORT_DATABASE)
set signoff  $::env(PORT_SIGNOFF)
set out      $::env(PORT_OUTPUT)
file mkdir $out

foreach file [list $build/$database.odb $build/$database.spef $signoff/timing/func/SS/sta.tsv \
                  $signoff/timing/func/FF/sta.tsv] {
    if {![file exists $file]} {
        error "port_correlation: $file is missing"
    }
}

# ----------------------------------------------------------------------------
# Loosened budgets
# ----------------------------------------------------------------------------

# PORT_FAULT_PS takes that much off every late port budget and adds it to
# every early one, in a copy of the constraints that the session reads
# instead. The check must then fail.
if {[info exists ::env(PORT_FAULT_PS)] && $::env(PORT_FAULT_PS) ne ""} {
    set fault $::env(PORT_FAULT_PS)
    set channel [open $::env(FUNC_SDC) r]
    set lines [split [read $channel] \n]
    close $channel
    set loosened 0
    set changed {}
    foreach line $lines {
        if {[regexp {^(set_(?:input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+)([0-9.]+)(\s.*)$} $line \
                 -> head side value tail]} {
            set value [expr {$side eq "max" ? $value - $fault : $value + $fault}]
            set line "$head$value$tail"
            incr loosened
        }
        lappend changed $line
    }
    if {!$loosened} {
        error "port_correlation: no port budget to loosen in $::env(FUNC_SDC)"
    }
    set copy $out/loosened.sdc
    set channel [open $copy w]
    puts -nonewline $channel [join $changed \n]
    close $channel
    set ::env(FUNC_SDC) $copy
    puts [format "port correlation: %d port budgets loosened by %.1f ps" $loosened $fault]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Both corners and the constraints are loaded as the stages load them, and
# the extracted parasitics follow. Scan shift is held off, as in sign-off's
# functional mode.
set clock_tree_built 1
load_stage $database $corners
set_case_analysis 0 [get_ports $scan_enable]
write_sdc $out/session.sdc
read_spef $build/$database.spef

# ----------------------------------------------------------------------------
# Clock references
# ----------------------------------------------------------------------------

# Late arrival at SS for setup and early arrival at FF for hold
proc clock_arrival {pin clock corner side} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "port_correlation: no rising $clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {$side eq "max" ? $late : $early}]
}

# The session's reference pin of the input delays of each clock, late and
# early, from the constraints as read
set flow_references {}
set channel [open $out/session.sdc r]
while {[gets $channel line] >= 0} {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\w+)\}\] -(max|min) .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
             $line -> clock side pin]} {
        dict set flow_references $side $clock $pin
    }
}
close $channel

set references [open $out/references.tsv w]
puts $references [join {check clock source pin arrival} \t]
foreach {check side corner upper} {setup max ss SS hold min ff FF} {
    set signoff_references {}
    set channel [open $signoff/timing/func/$upper/sta.tsv r]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "reference"} {
            dict set signoff_references [lindex $fields 1] [lindex $fields 2]
        }
    }
    close $channel
    foreach clock {core_clk axi_clk} {
        set inputs [expr {[dict exists $flow_references $side] ? [dict get $flow_references $side] : {}}]
        foreach source {flow signoff} table [list $inputs $signoff_references] {
            if {![dict exists $table $clock]} {
                error "port_correlation: no $source reference pin of $clock for $check"
            }
            set pin [dict get $table $clock]
            set arrival [clock_arrival [get_pins $pin] $clock $corner $side]
            puts $references [join [list $check $clock $source $pin [format %.2f $arrival]] \t]
        }
    }
}
close $references

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

# Inputs as startpoints, with the worst path from the port to each endpoint
# that it reaches, and outputs as endpoints, with the worst path from each
# startpoint that reaches them
set paths [open $out/paths.tsv w]
puts $paths [join {check port direction startpoint endpoint slack} \t]
set count 0
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    puts $paths [join [list port $port [get_property [get_ports $port] direction]] \t]
}
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    if {[get_property [get_ports $port] is_clock]} {
        continue
    }
    foreach {check side corner} {setup max ss hold min ff} {
        foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side -scenes $corner \
                              -group_path_count 100000 -endpoint_path_count 1] {
            puts $paths [join [list $check $port input $port [get_full_name [get_property $path_end endpoint]] \
                                   [format %.3f [get_property $path_end slack]]] \t]
            incr count
        }
    }
}
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    foreach {check side corner} {setup max ss hold min ff} {
        set worst {}
        foreach path_end [find_timing_paths -to [get_ports $port] -path_delay $side -scenes $corner \
                              -group_path_count 100000 -endpoint_path_count 1000] {
            set start [get_full_name [get_property $path_end startpoint]]
            set slack [get_property $path_end slack]
            if {![dict exists $worst $start] || $slack < [dict get $worst $start]} {
                dict set worst $start $slack
            }
        }
        dict for {start slack} $worst {
            puts $paths [join [list $check $port output $start $port [format %.3f $slack]] \t]
            incr count
        }
    }
}
puts $paths "end\t$count"
close $paths
puts "port correlation: $count port paths of $database in $out"
