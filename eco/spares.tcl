# ============================================================================
# spares.tcl
# Spare-cell islands added to a routed database
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set build $::env(BUILD)
file mkdir $build/reports

# The placement stage sources this file on its open design with
# spare_stage set to place. Alone, it adds the islands to ECO_INPUT.
if {![info exists spare_stage]} {
    set spare_stage eco
}

# Typical views give the spares' leakage at the corner at which the block
# idles. The placement steps need no timing.
if {$spare_stage eq "eco"} {
    foreach lib [concat $::env(TT_LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty $lib
    }
    read_db $::env(ECO_INPUT)
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------

# Enough for a 4-bit counter or a changed decode. The kit has no 2:1 mux,
# so AO22 with an inverter on the select takes its place.
set spare_kinds {
    sdfh   SDFHx1_ASAP7_75t_R    4
    inv    INVx1_ASAP7_75t_R     2
    buf    BUFx2_ASAP7_75t_R     1
    nand2  NAND2x1_ASAP7_75t_R   2
    nor2   NOR2x1_ASAP7_75t_R    2
    aoi21  AOI21x1_ASAP7_75t_R   1
    oai21  OAI21x1_ASAP7_75t_R   1
    xor2   XOR2x1_ASAP7_75t_R    2
    ao22   AO22x1_ASAP7_75t_R    1
}
set tie_master  TIELOx1_ASAP7_75t_R
set spare_reach 25.0

# ----------------------------------------------------------------------------
# Fill removal
# ----------------------------------------------------------------------------

remove_fillers

set base {}
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Free row area
# ----------------------------------------------------------------------------

# Row area less cell area in square bins of 20 rows, in um2. The floorplan
# cut the rows around every bank keep-out, so a bank's bins hold none.
set bin_size [expr {20 * $row_height}]
set die [$block getDieArea]
set free [dict create]

foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set bin_y [expr {int([um [$box yMin]] / $bin_size)}]
    for {set bin_x [expr {int($x0 / $bin_size)}]} {$bin_x * $bin_size < $x1} {incr bin_x} {
        set overlap [expr {min($x1, ($bin_x + 1) * $bin_size) - max($x0, $bin_x * $bin_size)}]
        dict set free $bin_x,$bin_y [expr {([dict exists $free $bin_x,$bin_y] ? [dict get $free $bin_x,$bin_y] : 0.0) + $overlap * $row_height}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [expr {int([um [$box xMin]] / $bin_size)}],[expr {int([um [$box yMin]] / $bin_size)}]
    if {[dict exists $free $key]} {
        dict set free $key [expr {[dict get $free $key] - [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# ----------------------------------------------------------------------------
# Island grid
# ----------------------------------------------------------------------------

# A square grid of pitch p leaves no point farther than p / sqrt(2) from a
# grid point. Ten columns by five rows on the 284.04 x 142.02 um die give
# p = 28.4 um and 20.1 um, which leaves about 5 um for moving the points.
# West of x = 150 um the banks leave only the west strip, the channels and
# the strips along the north and south edges free.
set island_columns 10
set island_rows    5
set pitch_x [expr {[um [$die dx]] / $island_columns}]
set pitch_y [expr {[um [$die dy]] / $island_rows}]

set macros {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}

proc in_keepout {x y} {
    foreach macro $::macros {
        set box [$macro getBBox]
        if {$x > [um [$box xMin]] - $::macro_halo && $x < [um [$box xMax]] + $::macro_halo &&
            $y > [um [$box yMin]] - $::macro_halo && $y < [um [$box yMax]] + $::macro_halo} {
            return 1
        }
    }
    return 0
}

# Each island goes to the nearest bin with twice its own area free, so
# that the legalizer keeps its cells together.
set island_area 0.0
foreach {kind master count} [concat $spare_kinds [list tie $tie_master 2]] {
    set cell [$db findMaster $master]
    set island_area [expr {$island_area + $count * [um [$cell getWidth]] * [um [$cell getHeight]]}]
}

proc free_bin {target_x target_y} {
    set best {}
    dict for {key area} $::free {
        if {$area < 2 * $::island_area} {
            continue
        }
        lassign [split $key ,] bin_x bin_y
        set x [expr {($bin_x + 0.5) * $::bin_size}]
        set y [expr {($bin_y + 0.5) * $::bin_size}]
        set distance [expr {hypot($x - $target_x, $y - $target_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $key]
        }
    }
    lassign $best distance x y key
    dict set ::free $key [expr {[dict get $::free $key] - $::island_area}]
    return [list $x $y]
}

set islands {}
for {set row 0} {$row < $island_rows} {incr row} {
    for {set column 0} {$column < $island_columns} {incr column} {
        set grid_x [expr {($column + 0.5) * $pitch_x}]
        set grid_y [expr {($row + 0.5) * $pitch_y}]
        lassign [free_bin $grid_x $grid_y] x y
        set name [format i%02d [llength $islands]]
        lappend islands [list $name $x $y [expr {[in_keepout $grid_x $grid_y] ? "off bank" : "grid"}] $grid_x $grid_y]
    }
}

# Moving points off the banks leaves gaps in the west strip and beside the
# banks. The corners of the logic in each bin stand for its cells, and while
# one lies farther than the reach less a margin for the legalizer, an island
# is added at the free bin nearest to it.
set reach_margin 3.0

# Ahead of the clock tree the islands keep the number of the release 1.1
# change, and any short of it go to the logic farthest from the others.
set island_target [expr {$spare_stage eq "place" ? 52 : 0}]

set corners {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set key [expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]
    if {[dict exists $corners $key]} {
        lassign [dict get $corners $key] x0 y0 x1 y1
        dict set corners $key [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
        dict set corners $key [list $x $y $x $y]
    }
}

while {1} {
    set farthest {0.0}
    dict for {key box} $corners {
        lassign $box x0 y0 x1 y1
        foreach {x y} [list $x0 $y0 $x0 $y1 $x1 $y0 $x1 $y1] {
            set nearest 1e9
            foreach island $islands {
                set nearest [expr {min($nearest, hypot($x - [lindex $island 1], $y - [lindex $island 2]))}]
            }
            if {$nearest > [lindex $farthest 0]} {
                set farthest [list $nearest $x $y]
            }
        }
    }
    lassign $farthest distance target_x target_y
    if {$distance <= $spare_reach - $reach_margin && [llength $islands] >= $island_target} {
        break
    }
    lassign [free_bin $target_x $target_y] x y
    set name [format i%02d [llength $islands]]
    lappend islands [list $name $x $y added $target_x $target_y]
    puts [format "spares: %s added for the logic at %.2f %.2f, %.2f um from the grid islands" \
        $name $target_x $target_y $distance]
}

if {$island_target && [llength $islands] != $island_target} {
    puts "spares: FAIL [llength $islands] islands, where the release 1.1 change has $island_target"
    exit 1
}

# ----------------------------------------------------------------------------
# Spare cells and tie nets
# ----------------------------------------------------------------------------

# Flops take the first tie, logic the second, so neither tie drives more
# than 24 inputs. Every output stays open.
set spares {}
set tie_nets {}
foreach island $islands {
    lassign $island name x y
    set ties {}
    foreach index {0 1} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${name}_tie_$index]
        set net [odb::dbNet_create $block spare_${name}_low_$index]
        [$tie findITerm L] connect $net
        lappend ties $net
        lappend tie_nets $net
        lappend spares $tie
    }

    foreach {kind master count} $spare_kinds {
        set low [lindex $ties [expr {$kind eq "sdfh" ? 0 : 1}]]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $low
                }
            }
            lappend spares $inst
        }
    }
}
global_connect

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each island starts as a block of short lines around its point, and the
# legalizer moves every cell to the nearest free site.
set island_cells {}
foreach inst $spares {
    regexp {^spare_(i\d+)_} [$inst getName] -> name
    dict lappend island_cells $name $inst
}
foreach island $islands {
    lassign $island name center_x center_y
    set cells [dict get $island_cells $name]
    set lines [expr {int(ceil([tcl::mathop::+ 0.0 {*}[lmap inst $cells { um [[$inst getMaster] getWidth] }]] / $bin_size))}]
    set left [expr {$center_x - $bin_size / 2}]
    set x $left
    set y [expr {$center_y - $lines * $row_height / 2}]
    foreach inst $cells {
        set width [um [[$inst getMaster] getWidth]]
        if {$x + $width > $left + $bin_size} {
            set x $left
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }
}

# The legalizer keeps cells out of a region unless they belong to its group,
# so an island that lands in an edge strip joins that strip's group.
foreach island $islands {
    lassign $island name center_x center_y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$center_x >= [um [$box xMin]] && $center_x <= [um [$box xMax]] &&
                $center_y >= [um [$box yMin]] && $center_y <= [um [$box yMax]]} {
                set group [$block findGroup [$region getName]]
                foreach inst [dict get $island_cells $name] {
                    $group addInst $inst
                }
                puts "spares: $name joins [$region getName]"
            }
        }
    }
}

# Every base cell is locked, so the legalizer can move spares alone.
dict for {name record} $base {
    [lindex $record 0] setPlacementStatus LOCKED
}
detailed_placement -max_displacement {20 10}
dict for {name record} $base {
    lassign $record inst location orient status
    $inst setPlacementStatus $status
}
check_placement -verbose

# Nets take dont_touch last, since a dont_touch net refuses new pins.
# Spare flops placed ahead of the clock tree stay free of it, because the
# tree builder stops on a dont_touch flop (ODB-0370).
foreach inst $spares {
    if {$spare_stage eq "place" && [[$inst getMaster] isSequential]} {
        continue
    }
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Base cells unchanged
# ----------------------------------------------------------------------------

set moved 0
dict for {name record} $base {
    lassign $record inst location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "spares: FAIL $name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
        incr moved
    }
}
set count_now [expr {[llength [$block getInsts]] - [llength $spares]}]
if {$count_now != [dict size $base]} {
    puts "spares: FAIL [dict size $base] base cells before, $count_now after"
    incr moved
}

set intruders 0
foreach inst $spares {
    set box [$inst getBBox]
    if {[in_keepout [um [$box xMin]] [um [$box yMin]]] || [in_keepout [um [$box xMax]] [um [$box yMax]]] ||
        [in_keepout [um [$box xMin]] [um [$box yMax]]] || [in_keepout [um [$box xMax]] [um [$box yMin]]]} {
        puts "spares: FAIL [$inst getName] inside a bank keep-out"
        incr intruders
    }
}
if {$moved || $intruders} {
    exit 1
}

if {$spare_stage eq "eco"} {
    write_db $::env(ECO_OUTPUT).odb
    write_def $::env(ECO_OUTPUT).def
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# An island stands at the mean of its cells' centres. Its extent is the
# largest distance from there to one of its cells.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set centres {}
set extents {}
foreach island $islands {
    set name [lindex $island 0]
    set members [dict get $island_cells $name]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $members]}]
    set mean_y [expr {$sum_y / [llength $members]}]
    set extent 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set extent [expr {max($extent, hypot($x - $mean_x, $y - $mean_y))}]
    }
    dict set centres $name [list $mean_x $mean_y]
    dict set extents $name $extent
}

set farthest 0.0
set farthest_cell ""
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] ||
        [string match spare_* [$inst getName]]} {
        continue
    }
    incr cells
    lassign [centre $inst] x y
    set nearest 1e9
    dict for {name point} $centres {
        lassign $point island_x island_y
        set nearest [expr {min($nearest, hypot($x - $island_x, $y - $island_y))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Leakage at TT
# ----------------------------------------------------------------------------

# The placement stage times at SS alone, so its report gives no leakage.
set leakage [dict create]
if {$spare_stage eq "eco"} {
    set scene [get_scenes *]
    foreach inst $spares {
        set master [[$inst getMaster] getName]
        set power [sta::instance_power [get_cells [$inst getName]] $scene]
        dict set leakage $master [expr {([dict exists $leakage $master] ? [dict get $leakage $master] : 0.0) + [lindex $power 2]}]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {$spare_stage eq "eco"} {
    set report [open $build/reports/eco_spares.txt w]
    puts $report "Spare cells added to $::env(ECO_INPUT)"
} else {
    set report [open $build/reports/spares.txt w]
    puts $report "Spare cells added to the placed design"
}
puts $report ""
puts $report [format "%-24s %s" islands [llength $islands]]
puts $report [format "%-24s %s" "spare cells" [llength $spares]]
puts $report [format "%-24s %d" "base standard cells" $cells]
puts $report [format "%-24s %.2f%%" "spares over base cells" [expr {100.0 * [llength $spares] / $cells}]]
puts $report [format "%-24s %.2f um (%s)" "farthest cell" $farthest $farthest_cell]
if {[dict size $leakage]} {
    puts $report [format "%-24s %.3f nW (timer, inputs tied low)" "leakage TT" \
        [expr {1e9 * [tcl::mathop::+ 0.0 {*}[dict values $leakage]]}]]
}

puts $report ""
puts $report [format "%-7s %-22s %10s %8s %14s" kind master "per island" total "leakage nW"]
foreach {kind master count} [concat $spare_kinds [list tie $tie_master 2]] {
    set power [expr {[dict exists $leakage $master] ? [format %.4f [expr {1e9 * [dict get $leakage $master]}]] : "-"}]
    puts $report [format "%-7s %-22s %10d %8d %14s" $kind $master $count \
        [expr {$count * [llength $islands]}] $power]
}

puts $report ""
puts $report [format "%-7s %-9s %8s %8s %9s %9s %8s" island origin "aim x" "aim y" "centre x" "centre y" extent]
foreach island $islands {
    lassign $island name x y origin target_x target_y
    puts $report [format "%-7s %-9s %8.2f %8.2f %9.2f %9.2f %8.2f" $name $origin $target_x $target_y \
        {*}[dict get $centres $name] [dict get $extents $name]]
}
close $report

puts [format "spares: %d islands, %d cells, %.2f%% of %d cells, farthest cell %.2f um" \
    [llength $islands] [llength $spares] [expr {100.0 * [llength $spares] / $cells}] $cells $farthest]
if {$farthest > $spare_reach} {
    puts [format "spares: FAIL %s lies %.2f um from the nearest island" $farthest_cell $farthest]
    exit 1
}
