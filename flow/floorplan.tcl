# ============================================================================
# floorplan.tcl
# Outline, bank stacks, pins and taps of csi_engine
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps are counted at one a row for every tap distance, plus the two ends.
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set taps [expr {$core_height / $row_height * ($aspect_ratio * $core_height / $tap_distance + 2)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# The die is exactly 2:1. Its height is a whole number of row pairs above
# the core margins, so the rows fill the core.
set margin $core_margin
set step [expr {2 * $row_height}]
set root [expr {sqrt(36.0 * $margin * $margin - 8.0 * (4.0 * $margin * $margin - $core_area))}]
set die_height [expr {ceil((6.0 * $margin + $root) / 4.0 / $step) * $step}]
set die_width  [expr {$aspect_ratio * $die_height}]

# FLOORPLAN_REFERENCE names the floorplan DEF of release 1.0. A layout of
# later RTL takes its die and its pins from there, because its own cell
# area would size another die and its netlist would order the pins anew.
set reference ""
if {[info exists ::env(FLOORPLAN_REFERENCE)] && $::env(FLOORPLAN_REFERENCE) ne ""} {
    set channel [open $::env(FLOORPLAN_REFERENCE) r]
    set reference [read $channel]
    close $channel
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $reference -> reference_units] ||
        ![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $reference -> width height]} {
        error "floorplan: no units or die area in $::env(FLOORPLAN_REFERENCE)"
    }
    set die_width  [expr {double($width) / $reference_units}]
    set die_height [expr {double($height) / $reference_units}]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core   [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_h  [expr {$core_y1 - $core_y0}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.0f, die %.3f x %.3f um" \
    $cell_area $macro_area $taps $die_width $die_height]

# ----------------------------------------------------------------------------
# Bank stacks
# ----------------------------------------------------------------------------

proc banks_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

set cov  [banks_of $cov_master]
set eig  [banks_of $eig_master]
set coef [banks_of $coef_master]
if {[llength $cov] != 8 || [llength $eig] != 4 || [llength $coef] != 1} {
    error "floorplan: expected 8 $cov_master, 4 $eig_master and 1 $coef_master"
}

# Stacks run north to south, and each pair is one MY stack with its pins
# facing east and one R0 stack with its pins facing west.
set tall [expr {$core_h >= $tall_stack_height}]
if {$tall} {
    set stacks [list \
        [list [lindex $eig 0] [lindex $cov 0]] [list [lindex $eig 1] [lindex $cov 1]] \
        [list [lindex $eig 2] [lindex $cov 2]] [list [lindex $eig 3] [lindex $cov 3]] \
        [list [lindex $cov 4] [lindex $cov 5]] [list [lindex $cov 6] [lindex $cov 7]]]
} else {
    set stacks [list \
        [list [lindex $eig 0]] [list [lindex $eig 1]] \
        [list [lindex $eig 2]] [list [lindex $eig 3]] \
        [list [lindex $cov 0] [lindex $cov 1]] [list [lindex $cov 2] [lindex $cov 3]] \
        [list [lindex $cov 4] [lindex $cov 5]] [list [lindex $cov 6] [lindex $cov 7]]]
}
puts "floorplan: [llength $stacks] stacks, core height [format %.2f $core_h] um"

set x [expr {$core_x0 + $west_strip}]
foreach {west east} $stacks {
    foreach stack [list $west $east] orient {MY R0} {
        set width  0.0
        set height [expr {([llength $stack] - 1) * $stack_gap}]
        foreach inst $stack {
            set master [$inst getMaster]
            set width  [expr {max($width, double([$master getWidth]) / $dbu)}]
            set height [expr {$height + double([$master getHeight]) / $dbu}]
        }
        set y [expr {$core_y0 + ($core_h + $height) / 2.0 + $stack_gap}]
        foreach inst $stack {
            set y [expr {$y - $stack_gap - double([[$inst getMaster] getHeight]) / $dbu}]
            place_macro -macro_name [$inst getName] -orientation $orient \
                -location [list [snap $x $macro_grid_x] [snap $y $macro_grid_y]]
        }
        set x [expr {$x + $width + ($orient eq "MY" ? $pair_channel : $pair_gap)}]
    }
}

# The coefficient store faces west towards the lanes, with room east of it
# for the report registers unless coef_east_gap says otherwise.
set inst   [lindex $coef 0]
set master [$inst getMaster]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set east_gap [expr {[info exists coef_east_gap] ? $coef_east_gap : $east_strip}]
place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [snap [expr {$core_x1 - $east_gap - $width}] $macro_grid_x] \
                    [snap [expr {$core_y0 + ($core_h - $height) / 2.0}] $macro_grid_y]]

foreach inst [concat $cov $eig $coef] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Port register strips
# ----------------------------------------------------------------------------

# The registers that take the west stream are held to a strip along the
# west edge, and those that drive the east stream to one along the east
# edge. A strip runs the core's height unless its span is set, and the
# placer keeps other cells out of it.
proc strip {name x0 x1 span cells} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set y0 [$core yMin]
    set y1 [$core yMax]
    if {[llength $span]} {
        set y0 [expr {max($y0, round([lindex $span 0] * $dbu))}]
        set y1 [expr {min($y1, round([lindex $span 1] * $dbu))}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] $y0 [expr {round($x1 * $dbu)}] $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: $count registers in $name"
}

set west_registers [get_fanout -from [get_ports {est_data* est_carrier* est_kind est_last}] \
                        -endpoints_only -only_cells]
set east_registers [get_fanin -to [get_ports {rpt_valid rpt_last rpt_data*}] \
                        -startpoints_only -only_cells]
set west_span [expr {[info exists west_strip_span] ? $west_strip_span : {}}]
set east_span [expr {[info exists east_strip_span] ? $east_strip_span : {}}]
strip west_strip $core_x0 [expr {$core_x0 + $west_strip}] $west_span $west_registers
strip east_strip [expr {$core_x1 - $east_strip}] $core_x1 $east_span $east_registers

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set middle [expr {$die_width / 2.0}]
set clock_ports {core_clk axi_clk core_rst_n axi_rst_n}
set axi_ports   [get_ports {s_axi_* irq}]

set_io_pin_constraint -pin_names [get_ports est_*] -region left:*
set_io_pin_constraint -pin_names [get_ports rpt_*] -region right:*
set_io_pin_constraint -pin_names [get_ports $clock_ports] \
    -region top:[expr {$middle - $clock_window / 2}]-[expr {$middle + $clock_window / 2}]
set_io_pin_constraint -pin_names $axi_ports \
    -region top:[expr {$middle + $axi_window_start}]-[expr {$die_width - 2.0}]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:*

if {$reference eq ""} {
    place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_top -corner_avoidance 2.0
} else {
    regexp {\nPINS \d+ ;(.*?)\nEND PINS} $reference -> pin_section
    set pins [regexp -all -inline \
        {\n    - (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
        $pin_section]
    foreach {match name layer x0 y0 x1 y1 x y} $pins {
        place_pin -pin_name $name -layer $layer -placed_status \
            -location [list [expr {($x + ($x0 + $x1) / 2.0) / $reference_units}] \
                            [expr {($y + ($y0 + $y1) / 2.0) / $reference_units}]] \
            -pin_size [list [expr {double($x1 - $x0) / $reference_units}] [expr {double($y1 - $y0) / $reference_units}]]
    }
    if {[llength $pins] / 9 != [llength [$block getBTerms]]} {
        error "floorplan: [expr {[llength $pins] / 9}] pins in $::env(FLOORPLAN_REFERENCE), [llength [$block getBTerms]] ports"
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The tap cell also serves as end cap, so every row piece between macros
# holds a tap at each end however short it is.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

run_hook floorplan
save_stage floorplan
