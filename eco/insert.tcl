# ============================================================================
# insert.tcl
# Changed cones, placed and stitched into the released database
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set build $::env(BUILD)
set eco   $::env(ECO_DIR)
file mkdir $eco/reports

read_db $::env(ECO_INPUT)
source $eco/cones.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set log   [open $eco/reports/insert.txt w]

proc note {text} {
    puts $::log $text
    puts "insert: $text"
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "insert: no net $name"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Base placement
# ----------------------------------------------------------------------------

# Every cell that the database holds keeps its place. Fill is put back by
# the routing stage.
remove_fillers

set base_places {}
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
note "[dict size $base_places] cells in the database"

# ----------------------------------------------------------------------------
# Removed cells
# ----------------------------------------------------------------------------

# Cells of the old cones that drive nothing once the registers take the
# new cones. Nets left without pins go with them.
set touched {}
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "insert: no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
    odb::dbInst_destroy $inst
    dict unset base_places $name
}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
note "[llength $eco_removed] cells removed"

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

# Registers become scan flops of the same size and flavour, as the scan
# stage makes them, with the same QN output.
proc scan_master {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
        return SDFHx${size}_ASAP7_75t_$flavour
    }
    return $master
}

set tie_nets {}
proc constant_net {value} {
    if {![dict exists $::tie_nets $value]} {
        set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_tie$value]
        set net [odb::dbNet_create $::block eco_tie${value}_net]
        [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
        lappend ::new_cells $inst
        dict set ::tie_nets $value $net
    }
    return [dict get $::tie_nets $value]
}

set new_cells {}
set new_registers {}
foreach entry [concat $eco_registers $eco_cells] {
    lassign $entry name master pins
    set cell_master [$db findMaster [scan_master $master]]
    if {$cell_master eq "NULL"} {
        error "insert: no master [scan_master $master]"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    lappend new_cells $inst
    if {[lsearch -exact -index 0 $eco_registers $name] >= 0} {
        lappend new_registers $inst
    }
    foreach {pin net_name} $pins {
        if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] isOutputSignal]} {
            if {[$block findNet $net_name] eq "NULL"} {
                odb::dbNet_create $block $net_name
            }
        }
    }
}

foreach entry [concat $eco_registers $eco_cells] {
    lassign $entry name master pins
    set inst [$block findInst $name]
    foreach {pin net_name} $pins {
        if {$net_name eq "const0" || $net_name eq "const1"} {
            set net [constant_net [string index $net_name end]]
        } else {
            set net [find_net $net_name]
        }
        [$inst findITerm $pin] connect $net
    }
}
note "[llength $new_cells] cells added, [llength $new_registers] of them registers"

# ----------------------------------------------------------------------------
# Reconnected pins
# ----------------------------------------------------------------------------

foreach entry $eco_reconnect {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "insert: no register $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $net_name]
    lappend touched [$old getName]
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}
note "[llength $eco_reconnect] register inputs reconnected"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean position of the cells on its nets. New
# cells that only meet each other take their places from several passes.
set start_points {}
foreach entry $eco_reconnect {
    lappend start_points [centre [$block findInst [lindex $entry 0]]]
}
set seed_x [expr {[::tcl::mathop::+ {*}[lmap point $start_points { lindex $point 0 }]] / [llength $start_points]}]
set seed_y [expr {[::tcl::mathop::+ {*}[lmap point $start_points { lindex $point 1 }]] / [llength $start_points]}]

set positions {}
foreach inst $new_cells {
    dict set positions [$inst getName] [list $seed_x $seed_y]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set name [$neighbour getName]
                if {[dict exists $positions $name]} {
                    lassign [dict get $positions $name] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set positions [$inst getName] [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Base cells are firm while the new ones are legalized, and take back
# their own status after.
foreach name [dict keys $base_places] {
    [$block findInst $name] setPlacementStatus FIRM
}
detailed_placement
set moved 0
dict for {name place} $base_places {
    set inst [$block findInst $name]
    lassign $place location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
    $inst setPlacementStatus $status
}
if {$moved} {
    error "insert: $moved cells of the database moved"
}

set displacement 0.0
foreach inst $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    lassign [centre $inst] placed_x placed_y
    set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
note [format "new cells legalized, largest move %.2f um, no cell of the database moved" $displacement]

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------

# Each new register takes the clock leaf and scan enable of the nearest
# scan flop of its clock, and joins that flop's chain just ahead of it.
proc nearest_flop {inst clock} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e30
    foreach other [$::block getInsts] {
        if {$other eq $inst || [lsearch -exact $::new_registers $other] >= 0} {
            continue
        }
        if {![string match SDFH* [[$other getMaster] getName]]} {
            continue
        }
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL" || ![string match *_$clock [$net getName]]} {
            continue
        }
        lassign [centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

foreach inst $new_registers {
    set flop [nearest_flop $inst core_clk]
    if {$flop eq ""} {
        error "insert: no core_clk scan flop near [$inst getName]"
    }
    [$inst findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$flop findITerm SE] getNet]

    set scan_input [$flop findITerm SI]
    set link [$scan_input getNet]
    lappend touched [$link getName]
    $scan_input disconnect
    [$inst findITerm SI] connect $link
    $scan_input connect [[$inst findITerm QN] getNet]
    note "[$inst getName] clocked by [[[$inst findITerm CLK] getNet] getName], ahead of [$flop getName] in its chain"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain is walked from its scan_in port through the SI pins, with
# buffers, inverters and delay cells passed, to its scan_out port.
proc scan_sink {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set sink [scan_sink [$output getNet]]
                    if {$sink ne ""} {
                        return $sink
                    }
                }
            }
        }
    }
    return ""
}

proc chain_walk {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[llength $flops] <= [llength [$::block getInsts]]} {
        set sink [scan_sink $net]
        if {$sink eq ""} {
            error "insert: chain $index stops at net [$net getName]"
        }
        if {[catch {$sink getInst} inst]} {
            return [list $flops [$sink getName]]
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    error "insert: chain $index has a loop"
}

# Clock port of a flop, through the tree's buffers and the clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [[$driver getMaster] getName]
        set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set report [open $eco/reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %5s  %-40s %s" chain clock flops first last]
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    lassign [chain_walk $index] flops port
    set clock [clock_port [lindex $flops 0]]
    puts $report [format "%-6d %-10s %5d  %-40s %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}
close $report
note "chains written to $eco/reports/scan_chains.txt"

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# The routing stage removes the wires of these nets and routes them again.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
set file [open $eco/touched_nets.txt w]
foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
        puts $file $name
    }
}
close $file

write_db $eco/insert.odb
write_def $eco/insert.def
write_verilog -remove_cells $netlist_skip_cells $eco/insert.v
close $log
