# ============================================================================
# metal_timing.tcl
# Setup and hold of the metal-only database against the guards
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

set metal $::env(METAL_DIR)
set eco   $::env(ECO_DIR)
set log   [open $metal/reports/metal_timing.txt w]

proc note {text} {
    puts $::log $text
    flush $::log
    puts "metal timing: $text"
}

# The guards of the leakage recovery. A scene that release 1.1 left under a
# guard may not fall under its slack in release 1.1.
set setup_guard 10.0
set hold_guard  9.0

set floors {}
set file [open $eco/reports/close.txt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^after +(\S+) +setup +(\S+) ps +hold +(\S+) ps} $line -> scene setup hold]} {
        dict set floors $scene [list [expr {min($setup_guard, $setup) - 0.01}] [expr {min($hold_guard, $hold) - 0.01}]]
    }
}
close $file
if {[dict size $floors] != 4} {
    error "metal timing: the release 1.1 closure report gives no slack after the closure"
}

load_session $metal/final.odb $metal/final.spef {ss ff}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

set failed 0
dict for {scene slacks} [scene_slacks] {
    lassign $slacks setup hold
    lassign [dict get $floors $scene] setup_floor hold_floor
    note [format "%-9s setup %8.2f ps  hold %8.2f ps" $scene $setup $hold]
    if {$scene in $setup_scenes && $setup < $setup_floor} {
        note "FAIL $scene setup [format %.2f $setup] ps under [format %.2f $setup_floor] ps"
        incr failed
    }
    if {$scene in $hold_scenes && $hold < $hold_floor} {
        note "FAIL $scene hold [format %.2f $hold] ps under [format %.2f $hold_floor] ps"
        incr failed
    }
}

# ----------------------------------------------------------------------------
# Paths through the used spares
# ----------------------------------------------------------------------------

source $::env(SPARE_EDITS)
set report [open $metal/reports/metal_paths.txt w]
foreach gate $spare_gates {
    lassign $gate name instance master
    set pin [get_pins $instance/Y]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    # A constant from an inverter on a tie net starts no path.
    set tied 1
    foreach iterm [[$block findInst $instance] getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_*_low_* [[$iterm getNet] getName]]} {
            set tied 0
        }
    }
    if {$tied} {
        note [format "%-12s %-20s constant" $name $instance]
        continue
    }
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        note "FAIL no timed path through $name ($instance)"
        incr failed
        continue
    }
    note [format "%-12s %-20s setup %8.2f ps  hold %8.2f ps" $name $instance $setup $hold]
    if {$setup < $setup_guard - 0.01 || $hold < $hold_guard - 0.01} {
        note "FAIL a path through $name ($instance) ends under a guard"
        incr failed
    }
    foreach scene [concat $setup_scenes $hold_scenes] {
        set side [expr {$scene in $setup_scenes ? "max" : "min"}]
        puts $report "== $name ($instance) $scene"
        sta::redirect_string_begin
        report_checks -scenes $scene -path_delay $side -through $pin -digits 1 -fields {capacitance slew}
        puts $report [sta::redirect_string_end]
    }
}
close $report
write_endpoints $metal/endpoints
close $log
if {$failed} {
    error "metal timing: $failed checks under a guard"
}
