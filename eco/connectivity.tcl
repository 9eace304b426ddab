# ============================================================================
# connectivity.tcl
# Instance and net connectivity of a database, as text
# ============================================================================

# Lines are "port NAME DIRECTION NET", "inst NAME MASTER X Y" with the
# centre in um and, below each instance, "pin PIN NET". Fill, decap and tap cells have no signal pins
# and are left out.
read_db $::env(ECO_INPUT)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set output [open $::env(CONNECTIVITY) w]

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $output "port [$bterm getName] [$bterm getIoType] $name"
}

set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $output [format "inst %s %s %.3f %.3f" [$inst getName] $master $x $y]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        puts $output "pin [[$iterm getMTerm] getName] [$net getName]"
    }
    incr count
}
close $output
puts "connectivity: $count instances"
