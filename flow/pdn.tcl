# ============================================================================
# pdn.tcl
# Power grid and modelled bump pads of csi_engine
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

# The M2 rails double the M1 rails, so that the via stacks up to M5 land on
# a rail of the kit's own width.
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 and M6 stay inside the core, clear of the pins on the die edges. The
# layers above reach the boundary.
foreach layer {M5 M6 M7 M8 M9} {
    lassign [set [string tolower $layer]_strap] width pitch offset
    set extent [expr {$layer in {M5 M6} ? {} : {-extend_to_boundary}}]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset {*}$extent
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Cut pitches that keep the V6 and V8 arrays within the kit's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank grids
# ----------------------------------------------------------------------------

# The banks bring their supply as M4 stripes across the whole macro. Denser
# M5 straps over each bank take its current up to the M6 straps of the core.
define_pdn_grid -name banks -macro -cells {fakeram.*} -halo 0 -grid_over_boundary
lassign $bank_m5_strap width pitch offset
add_pdn_stripe -grid banks -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Resistance of the top layers
# ----------------------------------------------------------------------------

# The kit's technology gives M8 and M9 no resistance, which stops the drop
# analysis. These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ----------------------------------------------------------------------------
# Bump pads
# ----------------------------------------------------------------------------

# VDD pads lie on a square pitch from half a pitch inside the die, VSS pads
# half a pitch further in both directions. With bump_centred set, the rows
# of each rail are centred on the die's height and the VDD columns on its
# width, with the VSS columns half a pitch east of them, so that each rail
# is fed as near one edge as the opposite one on a die of any size. Each
# pad feeds the M9 straps of its net that run under it, at points one step
# apart along each strap.
proc strap_centres {net layer} {
    set dbu [[ord::get_db_block] getDefUnits]
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    return [lsort -real -unique $centres]
}

proc centred {length} {
    set count [expr {floor(($length - $::bump_size) / $::bump_pitch)}]
    return [expr {($length - $count * $::bump_pitch) / 2}]
}

set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set half_pitch [expr {$bump_pitch / 2}]
set starts [dict create VDD [list $half_pitch $half_pitch] VSS [list $bump_pitch $bump_pitch]]
if {[info exists bump_centred] && $bump_centred} {
    set column [centred $die_width]
    set row    [centred $die_height]
    set starts [dict create VDD [list $column $row] VSS [list [expr {$column + $half_pitch}] $row]]
}

set sources [open $build/reports/power_sources.toml w]
foreach net {VDD VSS} volts [list $supply_voltage 0] {
    lassign [dict get $starts $net] start_x start_y
    set vsrc [open $build/reports/$net.vsrc w]
    set straps [strap_centres $net M9]
    set points {}
    set fed {}
    set rows {}
    set pads 0
    for {set y $start_y} {$y + $bump_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x $start_x} {$x + $bump_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
            incr pads
            lappend rows $y
            foreach strap $straps {
                if {abs($strap - $x) > $bump_size / 2} {
                    continue
                }
                lappend fed $strap
                for {set along [expr {$y - $bump_size / 2 + $bump_point_step / 2}]} \
                    {$along < $y + $bump_size / 2} \
                    {set along [expr {$along + $bump_point_step}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap $along]
                    puts $vsrc [format "%.3f, %.3f, %.1f, %.2f" $strap $along $bump_point_step $volts]
                }
            }
        }
    }
    close $vsrc
    puts "pdn: $pads $net pads, [llength $points] feed points"
    if {[llength $rows]} {
        set rows [lsort -real -unique $rows]
        puts [format "pdn: %s pad rows from y = %.2f to %.2f um, %.2f um from the south edge and %.2f um from the north" \
            $net [lindex $rows 0] [lindex $rows end] [lindex $rows 0] [expr {$die_height - [lindex $rows end]}]]
    }
    if {[llength $fed]} {
        set fed [lsort -real -unique $fed]
        puts [format "pdn: %s fed on M9 straps from x = %.2f to %.2f um, %.2f um from the west edge and %.2f um from the east" \
            $net [lindex $fed 0] [lindex $fed end] [lindex $fed 0] [expr {$die_width - [lindex $fed end]}]]
    }
    puts $sources "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $sources

run_hook pdn
save_stage pdn
