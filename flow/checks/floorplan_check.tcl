# ============================================================================
# floorplan_check.tcl
# Placed layout against the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [um [$die dx]]
set height [um [$die dy]]
if {abs($width / $height - $aspect_ratio) > 0.001} {
    fail [format "outline %.3f x %.3f um is not %.1f:1" $width $height $aspect_ratio]
}
if {$width <= $height} {
    fail "west and east are not the short edges"
}

# Fillers are no cells of the design, so a filled layout reads as placed.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# A die sized from the netlist is filled at least to the utilization that
# sized it. A die fixed by a reference names its own floor.
set utilization_now [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
set floor [expr {[info exists placed_util_min] ? $placed_util_min : $utilization - 0.01}]
if {$utilization_now < $floor || $utilization_now > $placed_util_max} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization_now}] \
        [expr {100 * $floor}] [expr {100 * $placed_util_max}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set expected [dict create $cov_master 8 $eig_master 4 $coef_master 1]
dict for {master count} $expected {
    set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master]]
    if {$found != $count} {
        fail "$found instances of $master, expected $count"
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name in [$inst getOrient], only R0 and MY keep the pins on a vertical edge"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name outside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$box xMax] > [$near xMin] &&
            [$box yMin] < [$near yMax] && [$box yMax] > [$near yMin]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Every bank in MY faces a bank in R0 across one channel, and the
# coefficient store faces west.
set channel [expr {round($pair_channel * $dbu)}]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $coef_master && [$inst getOrient] ne "R0"} {
        fail "[$inst getName] does not face west"
    }
    if {$master eq $coef_master || [$inst getOrient] ne "MY"} {
        continue
    }
    set faced 0
    foreach other $macros {
        set facing [$other getBBox]
        if {[$other getOrient] eq "R0" && [[$other getMaster] getName] ne $coef_master &&
            abs([$facing xMin] - [$box xMax] - $channel) <= $dbu &&
            [$facing yMin] < [$box yMax] && [$facing yMax] > [$box yMin]} {
            set faced 1
        }
    }
    if {!$faced} {
        fail "[$inst getName] has no bank facing it across a channel"
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu) - 1}]
set keepouts [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]
}]

foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fail "row [$row getName] inside the keep-out of $name"
        }
    }
}

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells inside macro keep-outs"
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set window [expr {round($clock_window * $dbu / 2)}]
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    switch -glob -- $name {
        est_*                   {set edge west}
        rpt_*                   {set edge east}
        s_axi_* - irq           {set edge north}
        scan_* - test_mode      {set edge south}
        default                 {set edge middle}
    }
    set on [expr {
        $edge eq "west"  ? [$box xMin] == [$die xMin] :
        $edge eq "east"  ? [$box xMax] == [$die xMax] :
        $edge eq "south" ? [$box yMin] == [$die yMin] :
        $edge eq "north" ? [$box yMax] == [$die yMax] :
        [$box yMax] == [$die yMax] && abs(([$box xMin] + [$box xMax]) / 2 - $middle) <= $window}]
    if {!$on} {
        fail "pin $name is not on the $edge edge"
    }
    set layer [expr {$edge in {west east} ? $pin_layer_side : $pin_layer_top}]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin $name above $top_layer"
            }
            if {[[$shape getTechLayer] getName] ne $layer} {
                fail "pin $name on [[$shape getTechLayer] getName], not on $layer of the $edge edge"
            }
        }
    }
}

# With a pin table, every pin stands where the table puts it, on its layer,
# so that the edges, the order and the tracks are those of the reference.
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    set table [open $::env(PIN_TABLE) r]
    set listed 0
    while {[gets $table line] >= 0} {
        if {[string match #* $line] || [string match "pin\t*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 8} {
            fail "unparsed line in $::env(PIN_TABLE): $line"
            continue
        }
        lassign $fields name edge layer direction x y
        incr listed
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "pin $name of the pin table is not in the layout"
            continue
        }
        set box [$bterm getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($centre_x - round($x * $dbu)) > 1 || abs($centre_y - round($y * $dbu)) > 1} {
            fail [format "pin %s at (%.3f, %.3f), not at (%s, %s) as the pin table puts it" \
                $name [um $centre_x] [um $centre_y] $x $y]
        }
    }
    close $table
    set signals [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] {
        [$bterm getNet] getSigType}] {[PG]*}]]
    if {$listed != $signals} {
        fail "pin table lists $listed pins, the layout has $signals"
    }
}

foreach layers [list $signal_layers $clock_layers] {
    set level [[[ord::get_db_tech] findLayer [lindex [split $layers -] 1]] getRoutingLevel]
    if {$level > [[[ord::get_db_tech] findLayer M7] getRoutingLevel]} {
        fail "routing layers $layers reach above M7"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Buffers, inverters and delay cells on a scan or clock path are passed
# through, and clock gates from their gated clock back to their clock.
proc through {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[through [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [through [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        if {![through $master] && ![string match ICG* $master]} {
            return ""
        }
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

set sync_scopes {}
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend sync_scopes [regsub {[./][^./]*$} [$inst getName] {}]
    }
}

set chained {}
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
    set clock [lindex $scan_chains $chain]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
        set next ""
        foreach iterm [sinks $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [dict exists $chained [$next getName]]} {
            break
        }
        dict set chained [$next getName] $chain
        incr length
        set last $next
        if {[clock_of $next] ne $clock} {
            fail "chain $chain: [$next getName] is on [clock_of $next], not $clock"
        }
        foreach scope $sync_scopes {
            if {[string first $scope [$next getName]] == 0} {
                fail "chain $chain holds synchronizer flop [$next getName]"
            }
        }
        set net [[$next findITerm QN] getNet]
    }
    if {!$length} {
        fail "chain $chain is not stitched"
    } elseif {![reaches_port $net "scan_out\[$chain\]"]} {
        fail "chain $chain ends at [$last getName], not at scan_out\[$chain\]"
    }
    puts [format "chain %d: %5d flops on %s" $chain $length $clock]
}

# Spare flops stay off the chains.
set unchained 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $chained [$inst getName]] &&
        ![string match spare_* [$inst getName]]} {
        incr unchained
    }
    if {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} {
        set inside 0
        foreach scope $sync_scopes {
            if {[string first $scope [$inst getName]] == 0} {
                set inside 1
            }
        }
        if {!$inside} {
            fail "[$inst getName] is not a scan flop"
        }
    }
}
if {$unchained} {
    fail "$unchained scan flops on no chain"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spares are named spare_<island>_<kind>_<index>. An island stands at the
# mean of its cells' centres, and every other standard cell must lie within
# the reach of one. SPARES=1 makes a layout without spares fail.
set spare_reach 25.0
set spare_kinds [dict create]
set island_sums [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(i\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind]} {
        continue
    }
    incr spare_count
    dict incr spare_kinds $kind
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $island_sums $island]} {
        lassign [dict get $island_sums $island] sum_x sum_y number
        dict set island_sums $island [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr number]]
    } else {
        dict set island_sums $island [list $x $y 1]
    }
}

if {!$spare_count} {
    if {[info exists ::env(SPARES)] && $::env(SPARES)} {
        fail "no spare cells"
    } else {
        puts "spares: none, island reach not checked"
    }
} else {
    set centres [dict values [dict map {island sums} $island_sums {
        lassign $sums sum_x sum_y number
        list [expr {$sum_x / $number}] [expr {$sum_y / $number}]
    }]]
    set farthest 0.0
    set farthest_cell ""
    set beyond 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] ||
            [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set nearest 1e9
        foreach centre $centres {
            lassign $centre island_x island_y
            set nearest [expr {min($nearest, hypot($x - $island_x, $y - $island_y))}]
        }
        if {$nearest > $spare_reach} {
            incr beyond
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }
    puts [format "spares: %d cells in %d islands, farthest cell %.2f um from an island (%s)" \
        $spare_count [dict size $island_sums] $farthest $farthest_cell]
    puts "spares: [join [lmap {kind count} [lsort -stride 2 $spare_kinds] { list $kind $count }] {, }]"
    if {$beyond} {
        fail [format "%d cells farther than %.0f um from a spare island, up to %.2f um (%s)" \
            $beyond $spare_reach $farthest $farthest_cell]
    }
}

# ----------------------------------------------------------------------------
# Spare reach by kind
# ----------------------------------------------------------------------------

# SPARE_KINDS=1 measures, for spares that the flow placed, the distance from
# every other standard cell to the nearest spare of each kind, and names the
# bins of 20 rows that hold cells beyond the reach. Every input of a spare
# must stay on a tie net of its own island, so that no spare flop takes a
# clock or a place on a chain.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Islands are taken in order of distance from the cell, until none can
# hold a nearer spare of any kind: {kind distance ...}
proc nearest_by_kind {x y} {
    set order {}
    dict for {island point} $::island_points {
        lassign $point island_x island_y
        lappend order [list [expr {hypot($x - $island_x, $y - $island_y)}] $island]
    }
    set nearest [dict create]
    foreach item [lsort -real -index 0 $order] {
        lassign $item distance island
        if {[dict size $nearest] == [llength $::kinds] &&
            $distance - $::island_extent >= [tcl::mathfunc::max {*}[dict values $nearest]]} {
            break
        }
        foreach {kind spare_x spare_y} [dict get $::island_spares $island] {
            set reach [expr {hypot($x - $spare_x, $y - $spare_y)}]
            if {![dict exists $nearest $kind] || $reach < [dict get $nearest $kind]} {
                dict set nearest $kind $reach
            }
        }
    }
    return $nearest
}

if {$spare_count && [info exists ::env(SPARE_KINDS)] && $::env(SPARE_KINDS)} {
    set island_spares [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(i\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind] || $kind eq "tie"} {
            continue
        }
        dict lappend island_spares $island $kind {*}[centre $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {![regexp "^spare_${island}_low_\\d+\$" $net_name]} {
                fail "[$inst getName] input [[$iterm getMTerm] getName] on $net_name, not on a tie net of $island"
            }
        }
    }

    # Island points and the largest distance of a spare from its point
    set island_points [dict create]
    set island_extent 0.0
    set kinds {}
    dict for {island spares} $island_spares {
        set sum_x 0.0
        set sum_y 0.0
        foreach {kind x y} $spares {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend kinds $kind
        }
        set number [expr {[llength $spares] / 3}]
        set point_x [expr {$sum_x / $number}]
        set point_y [expr {$sum_y / $number}]
        dict set island_points $island [list $point_x $point_y]
        foreach {kind x y} $spares {
            set island_extent [expr {max($island_extent, hypot($x - $point_x, $y - $point_y))}]
        }
    }
    set kinds [lsort -unique $kinds]

    set bin_size [expr {20 * $row_height}]
    foreach kind $kinds {
        set kind_farthest($kind) {0.0 {} 0 0}
        set kind_bins($kind) [dict create]
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] ||
            [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [centre $inst] x y
        dict for {kind reach} [nearest_by_kind $x $y] {
            if {$reach > [lindex $kind_farthest($kind) 0]} {
                set kind_farthest($kind) [list $reach [$inst getName] $x $y]
            }
            if {$reach > $spare_reach} {
                set key [expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]
                lassign [expr {[dict exists $kind_bins($kind) $key] ? [dict get $kind_bins($kind) $key] : {0 0.0}}] cells worst
                dict set kind_bins($kind) $key [list [incr cells] [expr {max($worst, $reach)}]]
            }
        }
    }

    foreach kind $kinds {
        lassign $kind_farthest($kind) reach cell x y
        puts [format "spares: reach of %-6s %6.2f um, farthest cell %s at %.2f %.2f" $kind $reach $cell $x $y]
        set beyond 0
        foreach key [lsort -dictionary [dict keys $kind_bins($kind)]] {
            lassign [split $key ,] bin_x bin_y
            lassign [dict get $kind_bins($kind) $key] cells worst
            incr beyond $cells
            puts [format "spares: %-6s beyond %.0f um in %.2f %.2f to %.2f %.2f, %d cells, up to %.2f um" \
                $kind $spare_reach [expr {$bin_x * $bin_size}] [expr {$bin_y * $bin_size}] \
                [expr {($bin_x + 1) * $bin_size}] [expr {($bin_y + 1) * $bin_size}] $cells $worst]
        }
        if {$beyond} {
            fail [format "%d cells farther than %.0f um from a spare of kind %s, up to %.2f um (%s)" \
                $beyond $spare_reach $kind $reach $cell]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "utilization %.1f%%, outline %.2f x %.2f um, %d macros, %d chains" \
    [expr {100 * $utilization_now}] $width $height [llength $macros] [llength $scan_chains]]
if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
exit 0
