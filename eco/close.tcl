# ============================================================================
# close.tcl
# Setup and hold of the changed database by flavour swaps
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

set eco $::env(ECO_DIR)
set log [open $eco/reports/close.txt w]

proc note {text} {
    puts $::log $text
    flush $::log
    puts "close: $text"
}

# The guards of the leakage recovery, whose timer this session shares.
# A scene that the recovery already left under a guard may not fall under
# its slack after the recovery, which the recovery's log gives.
set setup_guard 10.0
set hold_guard  9.0
set round_limit 40

set floors {}
set file [open $build/reports/recover_log.txt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^after +(\S+) +setup +(\S+) ps +hold +(\S+) ps} $line -> scene setup hold]} {
        dict set floors $scene [list [expr {min($setup_guard, $setup) - 0.01}] [expr {min($hold_guard, $hold) - 0.01}]]
    }
}
close $file
if {[dict size $floors] != 4} {
    error "close: the recovery's log gives no slack after the recovery"
}

load_session $eco/route.odb $eco/route.spef {ss ff}
set block    [ord::get_db_block]
set database [ord::get_db]

set before [scene_slacks]
dict for {scene slacks} $before {
    note [format "before %-9s setup %8.2f ps  hold %8.2f ps" $scene {*}$slacks]
}

# ----------------------------------------------------------------------------
# Paths under a guard
# ----------------------------------------------------------------------------

proc new_cell {name} {
    string match eco_* [regsub {^u_pack\.frame_count.*} $name eco_register]
}

proc report_paths {file} {
    set report [open $file w]
    foreach scene $::setup_scenes {
        puts $report "== $scene setup"
        sta::redirect_string_begin
        report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1
        puts $report [sta::redirect_string_end]
    }
    foreach scene $::hold_scenes {
        puts $report "== $scene hold"
        sta::redirect_string_begin
        report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1
        puts $report [sta::redirect_string_end]
    }
    close $report
}
report_paths $eco/reports/close_paths_before.txt

# Worst setup and hold slack (ps) through the pins
proc pin_slacks {pins} {
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $setup} {
            set setup $slack
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $hold} {
            set hold $slack
        }
    }
    list $setup $hold
}

# Cells of the paths that end under their floor, and of the paths through
# new cells that end under the guard, new cells first
proc setup_path_cells {} {
    set found {}
    foreach scene $::setup_scenes {
        set floor [lindex [dict get $::floors $scene] 0]
        foreach path_end [find_timing_paths -scenes $scene -path_delay max -group_path_count 200 \
                              -endpoint_path_count 1 -slack_max [expr {$::setup_guard - 0.01}]] {
            set names {}
            foreach point [get_property $path_end points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell ne ""} {
                    lappend names [get_name $cell]
                }
            }
            if {[get_property $path_end slack] < $floor || [llength [lsearch -all -inline $names eco_*]]
                    || [llength [lsearch -all -inline $names {u_pack.frame_count*}]]} {
                foreach name $names {
                    dict set found $name 1
                }
            }
        }
    }
    set names [dict keys $found]
    return [concat [lsearch -all -inline $names eco_*] [lsearch -all -inline -not $names eco_*]]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Each round moves the cells of every path under the guard one flavour
# faster, new cells before those of the database, and keeps a swap only
# where no hold path through the cell falls under its guard.
set swapped {}
for {set round 1} {$round <= $round_limit} {incr round} {
    set names [setup_path_cells]
    if {![llength $names]} {
        break
    }
    set moves 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set flavour [cell_flavour [[$inst getMaster] getName]]
        if {![llength $flavour]} {
            continue
        }
        lassign $flavour base current
        set target [dict get {R L L SL SL {}} $current]
        if {$target eq "" || [$database findMaster $base$target] eq "NULL"} {
            continue
        }
        set cell [get_cells $name]
        if {[is_clock_cell $cell $inst]} {
            continue
        }
        $inst swapMaster [$database findMaster $base$target]
        set hold [lindex [pin_slacks [get_pins -of_objects $cell]] 1]
        if {$hold < [tcl::mathfunc::min {*}[lmap scene $hold_scenes { lindex [dict get $floors $scene] 1 }]]} {
            $inst swapMaster [$database findMaster $base$current]
            continue
        }
        if {![dict exists $swapped $name]} {
            dict set swapped $name $base$current
        }
        incr moves
        # One cell a path at a time, new cells first
        if {[new_cell $name]} {
            continue
        }
        break
    }
    note [format "round %2d: %3d cells on paths under the guard, %3d swaps, setup %7.2f ps" $round \
              [llength $names] $moves \
              [tcl::mathfunc::min {*}[lmap scene $setup_scenes { worst_slack -max -scene $scene }]]]
    if {!$moves} {
        break
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# No scene may end under its floor.
report_paths $eco/reports/close_paths_after.txt
set after [scene_slacks]
set failed 0
dict for {scene slacks} $after {
    lassign $slacks setup hold
    note [format "after  %-9s setup %8.2f ps  hold %8.2f ps" $scene $setup $hold]
    lassign [dict get $floors $scene] setup_floor hold_floor
    if {$scene in $setup_scenes && $setup < $setup_floor} {
        note "FAIL $scene setup [format %.2f $setup] ps under [format %.2f $setup_floor] ps"
        incr failed
    }
    if {$scene in $hold_scenes && $hold < $hold_floor} {
        note "FAIL $scene hold [format %.2f $hold] ps under [format %.2f $hold_floor] ps"
        incr failed
    }
}

# Paths through the new cells keep the whole guards.
set new_setup 1e9
set new_hold 1e9
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] || [string match {u_pack.frame_count*} [$inst getName]]} {
        lassign [pin_slacks [get_pins -of_objects [get_cells [$inst getName]]]] setup hold
        set new_setup [expr {min($new_setup, $setup)}]
        set new_hold [expr {min($new_hold, $hold)}]
    }
}
note [format "paths through new cells: setup %.2f ps, hold %.2f ps" $new_setup $new_hold]
if {$new_setup < $setup_guard - 0.01 || $new_hold < $hold_guard - 0.01} {
    note "FAIL a path through a new cell ends under a guard"
    incr failed
}

set file [open $eco/reports/close_swaps.tsv w]
puts $file "instance\tfrom\tto"
dict for {name from} $swapped {
    puts $file "$name\t$from\t[[[$block findInst $name] getMaster] getName]"
}
close $file
note "[dict size $swapped] cells swapped to a faster flavour"

write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells $netlist_skip_cells $eco/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco/final.spef
close $log
if {$failed} {
    error "close: $failed scenes under a guard"
}
