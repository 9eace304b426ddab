# ============================================================================
# picture_spares.tcl
# Placement drawing of the spare-cell islands
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set spare_reach 25.0

# ----------------------------------------------------------------------------
# Scale
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set scale  4.0
set margin 40
set legend 300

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

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set islands [dict create]
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getName] eq $tap_master} {
        continue
    }
    if {[regexp {^spare_(i\d+)_} [$inst getName] -> island]} {
        dict lappend islands $island $inst
    } else {
        lappend logic $inst
    }
}

puts $drawing "stroke none fill #c8c8c8"
foreach inst $logic {
    set box [$inst getBBox]
    puts $drawing "rectangle [px [$box xMin]],[py [$box yMax]] [px [$box xMax]],[py [$box yMin]]"
}

# Banks with their keep-outs
set halo [expr {round($macro_halo * $dbu)}]
puts $drawing "font-size 11"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $drawing "push graphic-context stroke #9a9a9a stroke-width 1 fill none stroke-dasharray 4,3"
    puts $drawing "rectangle [px [expr {[$box xMin] - $halo}]],[py [expr {[$box yMax] + $halo}]] \
        [px [expr {[$box xMax] + $halo}]],[py [expr {[$box yMin] - $halo}]]"
    puts $drawing "pop graphic-context"
    puts $drawing "stroke #393b79 stroke-width 2 fill white"
    puts $drawing "rectangle [px [$box xMin]],[py [$box yMax]] [px [$box xMax]],[py [$box yMin]]"
    set name [regsub {\.u_bank$} [string map {\\ {}} [$inst getName]] {}]
    puts $drawing "stroke none fill #393b79"
    puts $drawing "text [expr {[px [$box xMin]] + 4}],[expr {[py [$box yMax]] + 14}] '$name'"
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# Each island is drawn with its cells, a reach circle around the mean of
# their centres and its name.
set count 0
dict for {island cells} $islands {
    set sum_x 0.0
    set sum_y 0.0
    puts $drawing "stroke none fill #d62728"
    foreach inst $cells {
        set box [$inst getBBox]
        puts $drawing "rectangle [px [$box xMin]],[py [$box yMax]] [px [$box xMax]],[py [$box yMin]]"
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set x [px [expr {$sum_x / [llength $cells]}]]
    set y [py [expr {$sum_y / [llength $cells]}]]
    set radius [expr {round($spare_reach * $scale)}]
    puts $drawing "stroke #d62728 stroke-width 1 stroke-opacity 0.35 fill none"
    puts $drawing "circle $x,$y [expr {$x + $radius}],$y"
    puts $drawing "stroke-opacity 1 stroke none fill #7f0000 font-size 10"
    puts $drawing "text [expr {$x + 6}],[expr {$y - 4}] '$island'"
}

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

set x [expr {round(2 * $margin + $width * $scale) + 20}]
set y $margin
puts $drawing "font-size 13"
foreach {hue text} [list #c8c8c8 "standard cells" #d62728 "spare cells ($count)" \
        #393b79 "SRAM banks"] {
    puts $drawing "stroke none fill $hue rectangle $x,$y [expr {$x + 16}],[expr {$y + 16}]"
    puts $drawing "fill black text [expr {$x + 24}],[expr {$y + 13}] '$text'"
    incr y 30
}
puts $drawing "push graphic-context stroke #9a9a9a stroke-dasharray 4,3 fill none"
puts $drawing "rectangle $x,$y [expr {$x + 16}],[expr {$y + 16}] pop graphic-context"
puts $drawing "stroke none fill black text [expr {$x + 24}],[expr {$y + 13}] 'bank keep-out'"
incr y 30
puts $drawing "stroke #d62728 stroke-opacity 0.35 fill none circle [expr {$x + 8}],[expr {$y + 8}] [expr {$x + 16}],[expr {$y + 8}]"
puts $drawing "stroke none stroke-opacity 1 fill black text [expr {$x + 24}],[expr {$y + 13}] '[format {%.0f um reach} $spare_reach]'"
incr y 30
puts $drawing "text $x,[expr {$y + 13}] '[dict size $islands] islands'"
close $drawing

puts "picture: [dict size $islands] islands, $count spare cells"
