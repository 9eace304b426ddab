# ============================================================================
# region_density.tcl
# Row density by floorplan region of a placed layout
# ============================================================================

source [file join [file dirname [info script]] .. settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# ----------------------------------------------------------------------------
# Macros and core
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[[$inst getMaster] getName] eq $coef_master} {
        set coef $outline
    } else {
        lappend banks [list $outline [$inst getOrient]]
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The regions are taken in this order, and a cell or a row belongs to the
# first that holds it. A channel lies between a bank in MY and the banks in
# R0 that face it, over their height. The north band is the register bank's
# place under the north edge, east of the stacks. Whatever no region holds
# is counted as the rest.
set ring 15.0
set band 10.0
set stack_east [expr {[tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 0 2}]] + $macro_halo}]

proc span {name} {
    return [expr {[info exists ::${name}_span] ? [set ::${name}_span] : [list $::core_y0 $::core_y1]}]
}
lassign [span west_strip] west_y0 west_y1
lassign [span east_strip] east_y0 east_y1
set regions [list \
    west_strip [list $core_x0 $west_y0 [expr {$core_x0 + $west_strip}] $west_y1] \
    east_strip [list [expr {$core_x1 - $east_strip}] $east_y0 $core_x1 $east_y1]]

set channels {}
foreach bank $banks {
    lassign $bank outline orient
    if {$orient ne "MY"} {
        continue
    }
    set x0 [lindex $outline 2]
    set x1 $x0
    set y0 [lindex $outline 1]
    set y1 [lindex $outline 3]
    foreach other $banks {
        lassign [lindex $other 0] ox0 oy0 ox1 oy1
        if {[lindex $other 1] eq "R0" && $ox0 > $x0 && $ox0 - $x0 < 2 * $pair_channel} {
            set x1 $ox0
            set y0 [expr {min($y0, $oy0)}]
            set y1 [expr {max($y1, $oy1)}]
        }
    }
    set key [format %.3f $x0]
    if {[dict exists $channels $key]} {
        lassign [dict get $channels $key] - old_y0 - old_y1
        set y0 [expr {min($y0, $old_y0)}]
        set y1 [expr {max($y1, $old_y1)}]
    }
    dict set channels $key [list $x0 $y0 $x1 $y1]
}
set index 0
foreach key [lsort -real [dict keys $channels]] {
    lappend regions channel_$index [dict get $channels $key]
    incr index
}

set ring_box [list [expr {[lindex $coef 0] - $macro_halo - $ring}] [expr {[lindex $coef 1] - $macro_halo - $ring}] \
                   $core_x1 [expr {[lindex $coef 3] + $macro_halo + $ring}]]
lappend regions stack_field [list $core_x0 $core_y0 $stack_east $core_y1]
lappend regions north_band  [list $stack_east [expr {$core_y1 - $band}] $core_x1 $core_y1]
lappend regions coefficient_store $ring_box
lappend regions lane_array  [list $stack_east $core_y0 [lindex $ring_box 0] $core_y1]
lappend regions rest $core_box

proc region_of {x y} {
    dict for {name box} $::regions {
        if {[inside $box $x $y]} {
            return $name
        }
    }
    return rest
}

# ----------------------------------------------------------------------------
# Free rows by region
# ----------------------------------------------------------------------------

# Rows are already cut at the keep-outs. Each row is split at the region
# edges, and each piece counts in the region that holds its middle.
foreach name [dict keys $regions] {
    dict set free $name 0.0
    dict set area $name 0.0
    dict set registers $name 0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y  [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set height [um [$box dy]]
    set cuts [list $x0 $x1]
    dict for {name region} $regions {
        lassign $region rx0 ry0 rx1 ry1
        foreach edge [list $rx0 $rx1] {
            if {$edge > $x0 && $edge < $x1} {
                lappend cuts $edge
            }
        }
    }
    set cuts [lsort -real -unique $cuts]
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
        set name [region_of [expr {($left + $right) / 2}] $y]
        dict set free $name [expr {[dict get $free $name] + ($right - $left) * $height}]
    }
}

# ----------------------------------------------------------------------------
# Cells by region and by unit
# ----------------------------------------------------------------------------

# REGION_DROP leaves one region's cells out, to see the totals check fail
set dropped [expr {[info exists ::env(REGION_DROP)] ? $::env(REGION_DROP) : ""}]
set units {}
set placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed [expr {$placed + $cell}]
    set name [region_of $x $y]
    if {$name eq $dropped} {
        continue
    }
    dict set area $name [expr {[dict get $area $name] + $cell}]
    if {[$master isSequential]} {
        dict incr registers $name
    }
    if {[regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
        dict set units $unit $name [expr {([dict exists $units $unit $name] ? [dict get $units $unit $name] : 0.0) + $cell}]
    }
}

puts [format "%-18s %9s %9s %8s %9s" region free_um2 cells_um2 density registers]
set total_free 0.0
set total_cells 0.0
dict for {name box} $regions {
    set cells [dict get $area $name]
    set rows [dict get $free $name]
    set total_free [expr {$total_free + $rows}]
    set total_cells [expr {$total_cells + $cells}]
    puts [format "%-18s %9.1f %9.1f %7.1f%% %9d" $name $rows $cells \
        [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}] [dict get $registers $name]]
}
puts [format "%-18s %9.1f %9.1f %7.1f%%" all $total_free $total_cells [expr {100.0 * $total_cells / $total_free}]]

# The regions must hold every placed cell and every row of the core
set rows_total 0.0
foreach row [$block getRows] {
    set rows_total [expr {$rows_total + [um [[$row getBBox] dx]] * [um [[$row getBBox] dy]]}]
}
if {abs($total_cells - $placed) > 0.01 || abs($total_free - $rows_total) > 0.01} {
    puts [format "FAIL region density: regions hold %.1f of %.1f um2 of cells and %.1f of %.1f um2 of rows" \
        $total_cells $placed $total_free $rows_total]
    exit 1
}

puts ""
puts [format "%-12s %9s  %s" unit cells_um2 "share by region"]
foreach unit [lsort [dict keys $units]] {
    set shares [dict get $units $unit]
    set total [tcl::mathop::+ {*}[dict values $shares]]
    set parts {}
    foreach {name value} [lsort -stride 2 -index 1 -real -decreasing $shares] {
        if {$value >= 0.05 * $total} {
            lappend parts [format "%s %.0f%%" $name [expr {100.0 * $value / $total}]]
        }
    }
    puts [format "%-12s %9.1f  %s" $unit $total [join $parts ", "]]
}
