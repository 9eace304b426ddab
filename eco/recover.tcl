# ============================================================================
# recover.tcl
# Leakage recovery by Vt swaps on the routed database
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] liberty.tcl]
source [file join [file dirname [info script]] .. flow extraction.tcl]

set log [open $build/reports/recover_log.txt w]

proc note {text} {
    puts $::log $text
    flush $::log
    puts "recover: $text"
}

# ----------------------------------------------------------------------------
# Guards and round limits
# ----------------------------------------------------------------------------

# Least slack in ps that a swap may leave on a path through the cell. This
# session reads setup up to 7.75 ps above sign-off after a recovery, and
# hold up to 8.1 ps above it, because sign-off extracts its own parasitics.
set setup_guard   10.0
set hold_guard    9.0

# Share of a cell's slack that a round may spend. Cells of one path are
# chosen together and each sees the slack of the whole path, so the first
# round spends half of it. The share doubles with each round, and halves
# for a cell at each swap of it that was taken back.
set first_share   0.5
set last_share    2.0
set round_limit   5
set batch_size    4000

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

load_session $build/final.odb $build/final.spef {ss ff}
set block [ord::get_db_block]
set database [ord::get_db]

set before [scene_slacks]
dict for {scene slacks} $before {
    note [format "before %-9s setup %8.2f ps  hold %8.2f ps" $scene {*}$slacks]
}
write_endpoints $build/reports/recover_endpoints

# ----------------------------------------------------------------------------
# Cell figures
# ----------------------------------------------------------------------------

# Delays from the slow corner, whose slack is spent, and leakage from the
# typical corner, at which the block idles
set delays {}
dict for {name figures} [cell_figures $::env(SS_LIB_FILES)] {
    dict set delays $name [lindex $figures 1]
}
set leakages {}
dict for {name figures} [cell_figures $::env(TT_LIB_FILES)] {
    dict set leakages $name [lindex $figures 0]
}

proc swappable {master} {
    expr {[dict exists $::delays $master] && [dict exists $::leakages $master]
          && [$::database findMaster $master] ne "NULL"}
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# SLVT and LVT cells outside the clock trees, with their flavour
set candidates {}
set clock_cells {}
foreach cell [get_cells *] {
    set flavour [cell_flavour [get_property $cell ref_name]]
    if {![llength $flavour] || [lindex $flavour 1] eq "R"} {
        continue
    }
    set inst [$block findInst [get_name $cell]]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[is_clock_cell $cell $inst]} {
        lappend clock_cells $cell
        continue
    }
    dict set candidates [get_name $cell] [list $cell $inst {*}$flavour [lindex $flavour 1]]
}
note "[dict size $candidates] SLVT and LVT cells outside the clock trees, [llength $clock_cells] in them"

# ----------------------------------------------------------------------------
# Clock tree trial
# ----------------------------------------------------------------------------

# The tree's cells go to each slower flavour in turn, and back. Skew and
# insertion delay are measured at both corners for the decision.
proc clock_figures {label} {
    set report [open $::build/reports/recover_clock_trial.txt a]
    puts $report "== $label"
    foreach scene {func_ss func_ff} {
        puts $report [format "-- %s setup %.2f ps, hold %.2f ps" $scene \
                          [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
        sta::redirect_string_begin
        report_clock_skew -scenes $scene -digits 2
        report_clock_skew -hold -scenes $scene -digits 2
        report_clock_latency -scenes $scene -digits 2
        puts $report [sta::redirect_string_end]
    }
    close $report
}

proc swap_cells {cells flavour} {
    foreach cell $cells {
        set inst [$::block findInst [get_name $cell]]
        lassign [cell_flavour [[$inst getMaster] getName]] base
        if {[swappable $base$flavour]} {
            $inst swapMaster [$::database findMaster $base$flavour]
        }
    }
}

close [open $build/reports/recover_clock_trial.txt w]
clock_figures "clock tree SLVT, as built"
foreach flavour {L R} {
    swap_cells $clock_cells $flavour
    clock_figures "clock tree cells swapped to $flavour"
}
swap_cells $clock_cells SL
clock_figures "clock tree SLVT, restored"

# ----------------------------------------------------------------------------
# Slack through a cell
# ----------------------------------------------------------------------------

# Worst setup and hold slack (ps) over every path through the cell, at every
# scene of the session
proc cell_slacks {cell} {
    pin_slacks [get_pins -of_objects $cell]
}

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

# The same over the paths through the drivers of the cell's inputs, whose
# load the swap changes
proc driver_slacks {cell} {
    set drivers {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        }
    }
    pin_slacks $drivers
}

# The slowest flavour whose delay change fits the share of the slack,
# as {flavour spent saved}, or nothing
proc best_swap {name setup share} {
    lassign [dict get $::candidates $name] cell inst base flavour
    set room [expr {$share * ($setup - $::setup_guard)}]
    if {$room <= 0} {
        return {}
    }
    set order [expr {$flavour eq "SL" ? {R L} : {R}}]
    foreach target $order {
        if {![swappable $base$target]} {
            continue
        }
        set spent [expr {1.05 * ([dict get $::delays $base$target] - [dict get $::delays $base$flavour])}]
        if {$spent <= $room} {
            set saved [expr {[dict get $::leakages $base$flavour] - [dict get $::leakages $base$target]}]
            return [list $target [expr {max($spent, 0.1)}] $saved]
        }
    }
    return {}
}

proc failures_of {name} {
    if {[dict exists $::failures $name]} {
        return [dict get $::failures $name]
    }
    return 0
}

proc swap_to {name flavour} {
    lassign [dict get $::candidates $name] cell inst base
    $inst swapMaster [$::database findMaster $base$flavour]
    dict set ::candidates $name [lreplace [dict get $::candidates $name] 3 3 $flavour]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round ranks the swaps by leakage saved per ps of slack spent, takes
# them in batches and takes back every swap of the batch on a path that
# the batch left under a guard.
set failures {}
set taken 0
for {set round 1} {$round <= $round_limit} {incr round} {
    set round_share [expr {min($last_share, $first_share * 2 ** ($round - 1))}]
    set ranked {}
    dict for {name entry} $candidates {
        if {[lindex $entry 3] eq "R"} {
            continue
        }
        lassign [cell_slacks [lindex $entry 0]] setup hold
        set share [expr {$round_share / (2 ** [failures_of $name])}]
        set swap [best_swap $name $setup $share]
        if {[llength $swap]} {
            lappend ranked [list $name [expr {[lindex $swap 2] / [lindex $swap 1]}]]
        }
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]

    set stood 0
    set taken_back 0
    for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
        set batch {}
        foreach item [lrange $ranked $first [expr {$first + $batch_size - 1}]] {
            set name [lindex $item 0]
            lassign [dict get $candidates $name] cell inst base flavour
            lassign [cell_slacks $cell] setup hold
            set share [expr {$round_share / (2 ** [failures_of $name])}]
            set swap [best_swap $name $setup $share]
            if {![llength $swap]} {
                continue
            }
            lappend batch [list $name $flavour [lindex $swap 0] $hold [driver_slacks $cell]]
        }
        foreach item $batch {
            swap_to [lindex $item 0] [lindex $item 2]
        }

        # A swap is taken back if a path through the cell ends under a guard,
        # or a path through a driver of the cell ends under a guard and
        # lower than before.
        while {[llength $batch]} {
            set kept {}
            set back 0
            foreach item $batch {
                lassign $item name old new hold_before drivers_before
                set cell [lindex [dict get $candidates $name] 0]
                lassign [cell_slacks $cell] setup hold
                lassign [driver_slacks $cell] driver_setup driver_hold
                lassign $drivers_before driver_setup_before driver_hold_before
                if {$setup < $setup_guard || $hold < min($hold_guard, $hold_before - 0.01)
                    || $driver_setup < min($setup_guard, $driver_setup_before - 0.01)
                    || $driver_hold < min($hold_guard, $driver_hold_before - 0.01)} {
                    swap_to $name $old
                    dict incr failures $name
                    incr back
                } else {
                    lappend kept $item
                }
            }
            set batch $kept
            incr taken_back $back
            if {!$back} {
                break
            }
        }
        incr stood [llength $batch]
    }
    incr taken $stood
    note [format "round %2d: %6d ranked, %6d swaps stand, %6d taken back, setup %7.2f ps, hold %7.2f ps" \
              $round [llength $ranked] $stood $taken_back \
              [tcl::mathfunc::min {*}[lmap scene $setup_scenes { worst_slack -max -scene $scene }]] \
              [tcl::mathfunc::min {*}[lmap scene $hold_scenes { worst_slack -min -scene $scene }]]]
    if {!$stood} {
        break
    }
}

# ----------------------------------------------------------------------------
# Mending
# ----------------------------------------------------------------------------

# The timer passes the worst slew of a cell's arcs on to its output, so a
# swap can slow a path that runs through neither the swapped cell nor its
# driver, only through a cell that the swapped cell also drives. A path that
# ends under the guard and lower than its scene began gives back the swaps
# of its cells and of every cell that drives one of them.
proc mend_paths {scenes side guard} {
    set cells {}
    foreach scene $scenes {
        set index [expr {$side eq "max" ? 0 : 1}]
        set floor [expr {min($guard, [lindex [dict get $::before $scene] $index]) - 0.01}]
        foreach path_end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 200 \
                              -endpoint_path_count 1 -slack_max $floor] {
            foreach point [get_property $path_end points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} {
                    continue
                }
                dict set cells [get_name $cell] 1
                foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                    set net [get_nets -quiet -of_objects $pin]
                    if {$net eq ""} {
                        continue
                    }
                    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                        dict set cells [get_name [get_cells -of_objects $driver]] 1
                    }
                }
            }
        }
    }
    set given_back 0
    foreach name [dict keys $cells] {
        if {![dict exists $::candidates $name]} {
            continue
        }
        lassign [dict get $::candidates $name] cell inst base flavour original
        if {$flavour ne $original} {
            swap_to $name $original
            incr given_back
        }
    }
    return $given_back
}

for {set pass 1} {$pass <= 20} {incr pass} {
    set given_back [expr {[mend_paths $setup_scenes max $setup_guard]
                          + [mend_paths $hold_scenes min $hold_guard]}]
    if {!$given_back} {
        break
    }
    incr taken -$given_back
    note [format "mend %2d: %6d swaps given back, setup %7.2f ps, hold %7.2f ps" $pass $given_back \
              [tcl::mathfunc::min {*}[lmap scene $setup_scenes { worst_slack -max -scene $scene }]] \
              [tcl::mathfunc::min {*}[lmap scene $hold_scenes { worst_slack -min -scene $scene }]]]
}

# ----------------------------------------------------------------------------
# Speed-up
# ----------------------------------------------------------------------------

# Sign-off can pass a path that this session reads below zero, because it
# extracts its own parasitics, while the timing models and parasitics that
# are handed off come from this session's extraction. The candidates on such
# a path move to SLVT, and each move is taken back if a hold path through the
# cell or its drivers ends under the hold guard and lower than before.
proc speed_paths {} {
    set moved {}
    foreach scene $::setup_scenes {
        foreach path_end [find_timing_paths -scenes $scene -path_delay max -group_path_count 200 \
                              -endpoint_path_count 1 -slack_max -0.001] {
            foreach point [get_property $path_end points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq "" || ![dict exists $::candidates [get_name $cell]]} {
                    continue
                }
                set name [get_name $cell]
                lassign [dict get $::candidates $name] - - base flavour
                if {$flavour ne "SL" && [swappable ${base}SL] && ![dict exists $moved $name]} {
                    dict set moved $name [list $flavour [lindex [cell_slacks $cell] 1] \
                                              [lindex [driver_slacks $cell] 1]]
                }
            }
        }
    }
    dict for {name entry} $moved {
        swap_to $name SL
    }
    set kept 0
    dict for {name entry} $moved {
        lassign $entry old hold_before driver_hold_before
        set cell [lindex [dict get $::candidates $name] 0]
        set hold [lindex [cell_slacks $cell] 1]
        set driver_hold [lindex [driver_slacks $cell] 1]
        if {$hold < min($::hold_guard, $hold_before - 0.01)
            || $driver_hold < min($::hold_guard, $driver_hold_before - 0.01)} {
            swap_to $name $old
        } else {
            incr kept
        }
    }
    return $kept
}

for {set pass 1} {$pass <= 5} {incr pass} {
    set worst [tcl::mathfunc::min {*}[lmap scene $setup_scenes { worst_slack -max -scene $scene }]]
    if {$worst >= 0} {
        break
    }
    set kept [speed_paths]
    note [format "speed-up %d: %4d cells to SLVT, setup %7.2f ps, hold %7.2f ps" $pass $kept \
              [tcl::mathfunc::min {*}[lmap scene $setup_scenes { worst_slack -max -scene $scene }]] \
              [tcl::mathfunc::min {*}[lmap scene $hold_scenes { worst_slack -min -scene $scene }]]]
    if {!$kept} {
        break
    }
}

# ----------------------------------------------------------------------------
# Final check
# ----------------------------------------------------------------------------

# No scene may end worse than it started or than the guard, whichever is
# lower.
set after [scene_slacks]
set failed 0
dict for {scene slacks} $after {
    lassign $slacks setup hold
    lassign [dict get $before $scene] setup_before hold_before
    note [format "after  %-9s setup %8.2f ps  hold %8.2f ps" $scene $setup $hold]
    if {$scene in $setup_scenes && $setup < min($setup_guard, $setup_before) - 0.01} {
        note "FAIL $scene setup [format %.2f $setup] ps"
        incr failed
    }
    if {$scene in $hold_scenes && $hold < min($hold_guard, $hold_before) - 0.01} {
        note "FAIL $scene hold [format %.2f $hold] ps"
        incr failed
    }
}
foreach scene $setup_scenes {
    if {[lindex [dict get $after $scene] 0] < 0} {
        note "FAIL $scene setup below zero after the speed-up"
        incr failed
    }
}
if {$failed} {
    error "recover: $failed scenes worse than before or below zero"
}

set swaps [open $build/reports/recover_swaps.tsv w]
puts $swaps "instance\tfrom\tto"
dict for {name entry} $candidates {
    lassign $entry cell inst base flavour original
    if {$flavour ne $original} {
        puts $swaps "$name\t$base$original\t$base$flavour"
    }
}
close $swaps
note "$taken swaps stood over the rounds"

# ----------------------------------------------------------------------------
# Recovered database
# ----------------------------------------------------------------------------

write_db $build/recovered.odb
write_def $build/recovered.def
write_verilog -remove_cells $netlist_skip_cells $build/recovered.v

extract_routed $build/recovered.def $build/recovered.spef
close $log
