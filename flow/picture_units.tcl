# ============================================================================
# picture_units.tcl
# Placement drawing with each unit in its own colour
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# Legend order follows the data flow from the west edge to the east edge,
# then the control on the north edge.
set units {
    u_ingest    #1f77b4 "u_ingest: west stream receiver"
    u_cov       #6baed6 "u_cov[0:7]: covariance bank wrappers"
    u_eig       #9467bd "u_eig[0:3]: eigenvector bank wrappers"
    u_seq       #8c564b "u_seq: report sequencer"
    u_bcast     #e377c2 "u_bcast: broadcast tree"
    u_lane      #2ca02c "u_lane[0:15]: lanes"
    u_select    #bcbd22 "u_select: group decision"
    u_collect   #17becf "u_collect: coefficient collector"
    u_coef      #ff7f0e "u_coef: coefficient store wrapper"
    u_quant     #d62728 "u_quant: quantizer"
    u_pack      #7f2704 "u_pack: report packer"
    u_axi       #393b79 "u_axi: AXI4-Lite adapter"
    u_csr       #637939 "u_csr: registers"
    u_bridge    #e7ba52 "u_bridge: clock bridge"
    sync        #843c39 "reset synchronizers, clock gates"
    clock       #404040 "clock tree buffers"
    other       #c8c8c8 "not traced to a unit"
}
set colour [dict create]
foreach {unit hue text} $units {
    dict set colour $unit $hue
}

proc unit_of_name {name} {
    if {![regexp {^(u_[a-z]+)(_(sync|gate))?} $name -> unit - kind]} {
        return ""
    }
    if {$kind ne ""} {
        return sync
    }
    return $unit
}

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# Buffers, hold cells and resized logic that the layout added carry no unit
# in their names. Each takes the unit of the first named cell found
# downstream of it, a few stages deep, or else upstream of it, as the
# buffers at the outputs do. A cell that drives a clock net counts as the
# clock tree.
set unit_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getName] eq $tap_master} {
        continue
    }
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
        dict set unit_of $inst $unit
    } else {
        lappend unnamed $inst
    }
}

proc traced_unit {start direction} {
    global unit_of
    set level [list $start]
    set seen [dict create $start 1]
    for {set depth 0} {$depth < 4 && [llength $level]} {incr depth} {
        set next {}
        foreach inst $level {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm is${direction}Signal]} {
                    continue
                }
                if {$direction eq "Output" && [$net getSigType] eq "CLOCK"} {
                    return clock
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[$other is${direction}Signal] || [dict exists $seen $neighbour]} {
                        continue
                    }
                    if {[dict exists $unit_of $neighbour]} {
                        return [dict get $unit_of $neighbour]
                    }
                    dict set seen $neighbour 1
                    lappend next $neighbour
                }
            }
        }
        set level $next
    }
    return ""
}

foreach inst $unnamed {
    set unit [traced_unit $inst Output]
    if {$unit eq ""} {
        set unit [traced_unit $inst Input]
    }
    dict set unit_of $inst [expr {$unit eq "" ? "other" : $unit}]
}

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set scale  4.0
set margin 40
set legend 350

proc px {x} { expr {round($::margin + $x * $::scale / $::dbu)} }
proc py {y} { expr {round($::margin + ($::height - double($y) / $::dbu) * $::scale)} }

set image_width  [expr {round(2 * $margin + $width * $scale + $legend)}]
set image_height [expr {round(2 * $margin + $height * $scale)}]
set drawing [open $::env(DRAWING) w]
puts $drawing "viewbox 0 0 $image_width $image_height"
puts $drawing "font DejaVu-Sans"
puts $drawing "fill white rectangle 0,0 $image_width,$image_height"
puts $drawing "stroke-width 1 stroke black fill #f4f4f4"
puts $drawing "rectangle [px 0],[py [$die dy]] [px [$die dx]],[py 0]"

# Cells, one colour at a time
set count [dict create]
puts $drawing "stroke none"
foreach {unit hue text} $units {
    puts $drawing "fill $hue"
    dict set count $unit 0
    dict for {inst owner} $unit_of {
        if {$owner ne $unit || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        puts $drawing "rectangle [px [$box xMin]],[py [$box yMax]] [px [$box xMax]],[py [$box yMin]]"
        dict incr count $unit
    }
}

# Macros outlined in their unit's colour, named after their wrapper
puts $drawing "font-size 11"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set name [regsub {\.u_bank$} [string map {\\ {}} [$inst getName]] {}]
    set hue  [dict get $colour [unit_of_name $name]]
    puts $drawing "stroke $hue stroke-width 3 fill white"
    puts $drawing "rectangle [px [$box xMin]],[py [$box yMax]] [px [$box xMax]],[py [$box yMin]]"
    puts $drawing "stroke none fill black"
    puts $drawing "text [expr {[px [$box xMin]] + 4}],[expr {[py [$box yMax]] + 14}] '$name'"
}

# Edges and the ports on them, each pin a short tick outside the die
puts $drawing "stroke none fill black"
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [px [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [py [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] == 0} {
        puts $drawing "rectangle [expr {$x - 7}],$y [expr {$x - 1}],$y"
    } elseif {[$box xMax] == [$die xMax]} {
        puts $drawing "rectangle [expr {$x + 1}],$y [expr {$x + 7}],$y"
    } elseif {[$box yMin] == 0} {
        puts $drawing "rectangle $x,[expr {$y + 1}] $x,[expr {$y + 7}]"
    } else {
        puts $drawing "rectangle $x,[expr {$y - 7}] $x,[expr {$y - 1}]"
    }
}
puts $drawing "font-size 14 fill black"
set middle_x [expr {round($margin + $width * $scale / 2)}]
set middle_y [expr {round($margin + $height * $scale / 2)}]
puts $drawing "text [expr {$middle_x - 150}],[expr {$margin - 12}] 'north: clocks, resets, AXI4-Lite, irq'"
puts $drawing "text [expr {$middle_x - 60}],[expr {$image_height - 14}] 'south: scan, test_mode'"
puts $drawing "push graphic-context translate [expr {$margin - 12}],[expr {$middle_y + 60}] rotate -90 text 0,0 'west: est_*' pop graphic-context"
puts $drawing "push graphic-context translate [expr {round($margin + $width * $scale) + 22}],[expr {$middle_y - 60}] rotate 90 text 0,0 'east: rpt_*' pop graphic-context"

# Legend
set x [expr {round(2 * $margin + $width * $scale) + 30}]
set y $margin
puts $drawing "font-size 13"
foreach {unit hue text} $units {
    puts $drawing "stroke none fill $hue rectangle $x,$y [expr {$x + 16}],[expr {$y + 16}]"
    puts $drawing "fill black text [expr {$x + 24}],[expr {$y + 13}] '$text'"
    incr y 30
}
close $drawing

dict for {unit cells} $count {
    puts [format "picture: %-9s %6d cells" $unit $cells]
}
