# ============================================================================
# metal.tcl
# Spare rewiring and incremental routing in metal only
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] spare_edit.tcl]

set metal $::env(METAL_DIR)
file mkdir $metal/reports
set log [open $metal/reports/metal.txt w]

proc note {text} {
    puts $::log $text
    flush $::log
    puts "metal: $text"
}

read_libraries {ss ff}
read_db $::env(ECO_INPUT)
read_constraints
set_routing_layers -signal $::signal_layers -clock $::clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(SPARE_EDITS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Base layers before
# ----------------------------------------------------------------------------

proc base_layers {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set cells_before [base_layers]

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

set touched {}
set file [open $::env(TOUCHED_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
    dict set touched $name 1
}
close $file

global_route -start_incremental
apply_spare_edits $spare_edits

# Each touched net loses its wires and is routed again. One pin is joined
# again so that the incremental global route takes the net up.
set rerouted 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch [lindex $held 0]
        $net setDoNotTouch [lindex $held 1]
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $metal/reports/metal_congestion.rpt
note "$rerouted nets rewired"

set antennas [check_antennas -report_file $metal/reports/metal_antennas.txt]
detailed_route -output_drc $metal/reports/metal_drc.rpt -verbose 1 -droute_time_limit $route_time_limit
set violations [drt::detailed_route_num_drvs]
note "router violations $violations, antenna violations before detailed routing $antennas"
set antennas [check_antennas -report_file $metal/reports/metal_antennas_after.txt]
note "antenna violations after detailed routing $antennas"

# ----------------------------------------------------------------------------
# Base layers after
# ----------------------------------------------------------------------------

# The flavour swaps of the mapping change a master and nothing else.
set swapped {}
foreach edit $spare_edits {
    lassign $edit kind instance pin old new
    if {$kind eq "swap"} {
        dict set swapped $instance $new
    }
}
set cells_after [base_layers]
set changed 0
dict for {name place} $cells_before {
    if {[dict exists $swapped $name]} {
        set place [lreplace $place 0 0 [dict get $swapped $name]]
    }
    if {![dict exists $cells_after $name]} {
        note "FAIL cell $name removed"
        incr changed
    } elseif {[dict get $cells_after $name] ne $place} {
        note "FAIL cell $name changed from $place to [dict get $cells_after $name]"
        incr changed
    }
}
foreach name [dict keys $cells_after] {
    if {![dict exists $cells_before $name]} {
        note "FAIL cell $name added"
        incr changed
    }
}
note "cells changed $changed of [dict size $cells_before], [dict size $swapped] spares swapped in flavour"

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
note "unrouted nets $unrouted"

write_db $metal/final.odb
write_def $metal/final.def
write_verilog -remove_cells $netlist_skip_cells $metal/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $metal/final.spef
close $log
if {$violations || $unrouted || $changed || $antennas} {
    error "metal: $violations router violations, $unrouted unrouted nets, $changed cells changed,\
           $antennas antenna violations"
}
