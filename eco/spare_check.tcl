# ============================================================================
# spare_check.tcl
# Used and unused spares, tie nets and reach
# ============================================================================

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

if {![info exists ::env(SPARE_INPUT)] || ![file isfile $::env(SPARE_INPUT)]} {
    puts "spare check: FAIL, no database in SPARE_INPUT"
    exit 1
}
set reach_limit ""
if {[info exists ::env(SPARE_REACH_LIMIT)] && $::env(SPARE_REACH_LIMIT) ne ""} {
    set reach_limit $::env(SPARE_REACH_LIMIT)
    if {![string is double -strict $reach_limit] || $reach_limit <= 0} {
        puts "spare check: FAIL, SPARE_REACH_LIMIT is not a distance in um: $reach_limit"
        exit 1
    }
}

read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    return $net
}

puts "Spare check of $::env(SPARE_INPUT)"

# ----------------------------------------------------------------------------
# Spare kinds
# ----------------------------------------------------------------------------

# Count per island and tie index, as the islands were built. Flops sit on
# the first tie net of their island, logic on the second.
set spare_kinds {
    sdfh   4  0
    inv    2  1
    buf    1  1
    nand2  2  1
    nor2   2  1
    aoi21  1  1
    oai21  1  1
    xor2   2  1
    ao22   1  1
}
set kind_names {}
foreach {kind count tie_index} $spare_kinds {
    lappend kind_names $kind
    dict set per_island $kind $count
    dict set tie_of $kind $tie_index
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

# A spare is unused when every input sits on its own tie net and its output
# drives nothing, and used when its output drives a load. Inputs of a used
# spare may stay on a tie net as constants.
set islands  [dict create]
set present  [dict create]
set counts   [dict create]
set unused   [dict create]
set notes    0

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(i\d+)_([a-z0-9]+)_(\d+)$} $name -> island kind index]} {
        continue
    }
    dict set islands $island 1
    if {$kind eq "tie"} {
        continue
    }
    if {![dict exists $tie_of $kind]} {
        fail "$name: spare of unknown kind $kind"
        continue
    }
    dict incr present $island,$kind

    set own_tie spare_${island}_low_[dict get $tie_of $kind]
    set loads   0
    set inputs  0
    set own     {}
    set tied    {}
    set foreign {}
    set signal  {}
    set open    {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set net [net_of $iterm]
        if {[$iterm isOutputSignal]} {
            if {$net ne ""} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
            continue
        }
        incr inputs
        if {$net eq ""} {
            lappend open $pin
        } elseif {[$net getName] eq $own_tie} {
            lappend own $pin
        } elseif {[regexp {^spare_(i\d+)_low_\d+$} [$net getName] -> tie_island]} {
            if {$tie_island eq $island} {
                lappend tied "$pin on [$net getName]"
            } else {
                lappend foreign "$pin on [$net getName]"
            }
        } else {
            lappend signal "$pin on [$net getName]"
        }
    }

    set off_tie [concat $tied $foreign $signal [lmap pin $open { list $pin unconnected }]]
    if {!$loads} {
        dict incr counts $kind,unused
        dict incr counts $island,unused
        if {!$inputs || [llength $own] != $inputs} {
            fail "$name: output open, input [join $off_tie {, }]"
        } else {
            dict lappend unused $kind {*}[centre $inst] $name
        }
        if {![$inst isDoNotTouch]} {
            fail "$name: unused and not dont_touch"
        }
        continue
    }

    dict incr counts $kind,used
    dict incr counts $island,used
    if {[llength $open]} {
        fail "$name: output loaded, input [join $open {, }] unconnected"
    }
    if {[llength $foreign]} {
        puts "note $name: used, input [join $foreign {, }] of another island"
        incr notes
    }
    if {[llength $own] || [llength $tied]} {
        puts "note $name: used, input [join [concat $own $tied] {, }] held on a tie net"
        incr notes
    }
}

set island_names [lsort [dict keys $islands]]
if {![llength $island_names]} {
    puts "spare check: FAIL, no spare cells in $::env(SPARE_INPUT)"
    exit 1
}

# Every island keeps its full set, since a metal-only change removes none.
foreach island $island_names {
    foreach kind $kind_names {
        set number [expr {[dict exists $present $island,$kind] ? [dict get $present $island,$kind] : 0}]
        if {$number != [dict get $per_island $kind]} {
            fail "island $island holds $number $kind spares, not [dict get $per_island $kind]"
        }
    }
}

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------

set tie_nets 0
foreach island $island_names {
    foreach index {0 1} {
        set net_name spare_${island}_low_$index
        set tie_name spare_${island}_tie_$index
        set net [$block findNet $net_name]
        set tie [$block findInst $tie_name]
        if {$net eq "NULL" || $net eq ""} {
            fail "tie net $net_name missing"
            continue
        }
        incr tie_nets
        if {![$net isDoNotTouch]} {
            fail "tie net $net_name not dont_touch"
        }
        if {$tie eq "NULL" || $tie eq ""} {
            fail "tie cell $tie_name missing"
            continue
        }
        if {[[$tie getMaster] getType] ne "CORE_TIELOW"} {
            fail "tie cell $tie_name is [[$tie getMaster] getName], not a tie-low cell"
        }
        if {![$tie isDoNotTouch]} {
            fail "tie cell $tie_name not dont_touch"
        }

        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            } elseif {![string match spare_${island}_* [[$iterm getInst] getName]]} {
                puts "note tie net $net_name: also feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                incr notes
            }
        }
        if {[llength [$net getBTerms]]} {
            fail "tie net $net_name reaches a port"
        }
        if {[llength $drivers] != 1 || ![string match $tie_name/* [lindex $drivers 0]]} {
            fail "tie net $net_name driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not $tie_name"
        }
    }
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

proc count {key} {
    return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}]
}

set used_total   0
set unused_total 0
puts ""
puts [format "%-8s %6s %8s" kind used unused]
foreach kind $kind_names {
    puts [format "%-8s %6d %8d" $kind [count $kind,used] [count $kind,unused]]
    incr used_total   [count $kind,used]
    incr unused_total [count $kind,unused]
}
puts [format "%-8s %6d %8d" total $used_total $unused_total]

puts ""
puts [format "%-8s %6s %8s" island used unused]
foreach island $island_names {
    puts [format "%-8s %6d %8d" $island [count $island,used] [count $island,unused]]
}

# ----------------------------------------------------------------------------
# Reach by kind
# ----------------------------------------------------------------------------

# Spares, fill, taps, decaps and banks are left out.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] ||
        [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
        [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lappend cells {*}[centre $inst] [$inst getName]
}
if {![llength $cells]} {
    puts "spare check: FAIL, no standard cells in $::env(SPARE_INPUT)"
    exit 1
}

# Square bins of 20 rows from the lower left corner of the rows
set row_height 0
set origin_x   ""
set origin_y   ""
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set origin_x   [expr {$origin_x eq "" ? $x : min($origin_x, $x)}]
    set origin_y   [expr {$origin_y eq "" ? $y : min($origin_y, $y)}]
    set row_height [[$row getSite] getHeight]
}
if {!$row_height} {
    puts "spare check: FAIL, no rows in $::env(SPARE_INPUT)"
    exit 1
}
set bin_size [expr {20 * [um $row_height]}]
set origin_x [um $origin_x]
set origin_y [um $origin_y]

proc kind_reach {spares} {
    set farthest      -1.0
    set farthest_cell ""
    set regions       [dict create]
    foreach {x y name} $::cells {
        set nearest 1e30
        foreach {spare_x spare_y spare} $spares {
            set nearest [expr {min($nearest, hypot($x - $spare_x, $y - $spare_y))}]
        }
        if {$nearest > $farthest} {
            set farthest      $nearest
            set farthest_cell [list $name $x $y]
        }
        if {$nearest > $::region_reach} {
            set key [expr {int(floor(($x - $::origin_x) / $::bin_size))}],[expr {int(floor(($y - $::origin_y) / $::bin_size))}]
            if {[dict exists $regions $key]} {
                lassign [dict get $regions $key] beyond worst
                dict set regions $key [list [incr beyond] [expr {max($worst, $nearest)}]]
            } else {
                dict set regions $key [list 1 $nearest]
            }
        }
    }
    return [list $farthest $farthest_cell $regions]
}

# Cells farther than this from an unused spare of a kind are listed by bin
set region_reach 25.0

puts ""
puts [format "%-8s %7s %10s  %s" kind unused "reach um" "farthest cell"]
set reach_all  0.0
set reach_kind ""
set region_lines {}
foreach kind $kind_names {
    set spares [expr {[dict exists $unused $kind] ? [dict get $unused $kind] : {}}]
    if {![llength $spares]} {
        puts [format "%-8s %7d %10s  %s" $kind 0 - "no unused spare left"]
        if {$reach_limit ne ""} {
            fail "$kind: no unused spare left, reach limit $reach_limit um"
        }
        set reach_kind $kind
        set reach_all  inf
        continue
    }
    lassign [kind_reach $spares] farthest farthest_cell regions
    lassign $farthest_cell cell_name cell_x cell_y
    puts [format "%-8s %7d %10.2f  %s at %.2f %.2f" $kind [expr {[llength $spares] / 3}] $farthest $cell_name $cell_x $cell_y]
    if {$reach_all ne "inf" && $farthest > $reach_all} {
        set reach_all  $farthest
        set reach_kind $kind
    }
    if {$reach_limit ne "" && $farthest > $reach_limit} {
        fail [format "%s: %s lies %.2f um from the nearest unused spare of its kind, limit %s um" \
            $kind $cell_name $farthest $reach_limit]
    }
    set keys [lmap key [dict keys $regions] { split $key , }]
    foreach bin [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
        lassign $bin bin_x bin_y
        lassign [dict get $regions $bin_x,$bin_y] beyond worst
        lappend region_lines [format "%-8s %8.2f %8.2f %8.2f %8.2f %6d %8.2f" $kind \
            [expr {$origin_x + $bin_x * $bin_size}] [expr {$origin_y + $bin_y * $bin_size}] \
            [expr {$origin_x + ($bin_x + 1) * $bin_size}] [expr {$origin_y + ($bin_y + 1) * $bin_size}] $beyond $worst]
    }
}

puts ""
puts [format "Bins of %.2f um with cells beyond %g um of an unused spare of the kind: %d" \
    $bin_size $region_reach [llength $region_lines]]
if {[llength $region_lines]} {
    puts [format "%-8s %8s %8s %8s %8s %6s %8s" kind "x0 um" "y0 um" "x1 um" "y1 um" cells "worst um"]
    foreach line $region_lines {
        puts $line
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set reach_text [expr {$reach_all eq "inf" ? "no unused $reach_kind left" : [format "reach %.2f um (%s)" $reach_all $reach_kind]}]
set summary [format "%d used and %d unused spare logic cells, %d tie nets in %d islands, %d notes, %d cells, %s" \
    $used_total $unused_total $tie_nets [llength $island_names] $notes [expr {[llength $cells] / 3}] $reach_text]
puts ""
if {$failures} {
    puts "spare check: FAIL, $failures failures, $summary"
    exit 1
}
puts "spare check: pass, $summary"
exit 0
