# ============================================================================
# route.tcl
# Incremental routing and fill of the changed database
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set eco $::env(ECO_DIR)

read_libraries $corners
read_db $::env(ECO_INPUT)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::signal_layers -clock $::clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set log   [open $eco/reports/route.txt w]

proc note {text} {
    puts $::log $text
    puts "route: $text"
}

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Nets whose pins the change touched lose their wires, and every signal
# net with pins and no wire is routed.
set touched {}
set file [open $eco/touched_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
close $file

foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        dict set touched [$net getName] $net
    }
}
note "[dict size $touched] nets to route"

# The incremental global route follows the nets whose pins change in this
# session, so one pin of each net is connected again once its wire is gone.
# Spares and their tie nets are dont_touch, which is lifted for that step.
global_route -start_incremental
dict for {name net} $touched {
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
}
global_route -end_incremental -congestion_report_file $eco/reports/route_congestion.rpt

set antennas [check_antennas -report_file $eco/reports/route_antennas.txt]
detailed_route -output_drc $eco/reports/route_drc.rpt -verbose 1 -droute_time_limit $route_time_limit
set violations [drt::detailed_route_num_drvs]
note "router violations $violations, antenna violations before detailed routing $antennas"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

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

write_db $eco/route.odb
write_def $eco/route.def
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco/route.spef
close $log
if {$violations || $unrouted} {
    error "route: $violations router violations, $unrouted unrouted nets"
}
