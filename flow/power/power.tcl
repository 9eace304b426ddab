# ============================================================================
# power.tcl
# Power of every cell in one activity window
# ============================================================================

proc fail {message} {
    puts "power: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Design at TT with its parasitics
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The banks have one typical view, which also serves TT.
foreach lib [concat $::env(TT_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN_TOP)

# Propagated clocks give the registers' clock pins the slews of the tree
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY_FILE)

# Every pin must take its activity from the file, because a pin left to the
# default activity would be priced at a rate that nothing measured.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^\s*unannotated\s+(\d+)\s*$} $annotation -> unannotated]} {
    fail "the annotation summary cannot be read: $annotation"
}
if {$unannotated != 0} {
    fail "$unannotated pins have no activity from $::env(POWER_ACTIVITY_FILE)"
}

# ----------------------------------------------------------------------------
# Power by cell
# ----------------------------------------------------------------------------

# A cell is in the clock network when every output is, as in the tool's own
# groups, so the two can be compared.
proc in_clock_network {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
            return 0
        }
    }
    return 1
}

set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w"
set physical 0

foreach instance [get_cells *] {
    set master [get_lib_cells -quiet -of_objects $instance]

    # Fill and tap cells have a layout view alone and no signal pins
    if {$master eq ""} {
        if {[llength [get_pins -quiet -of_objects $instance]]} {
            fail "[get_full_name $instance] has pins but no Liberty model"
        }
        incr physical
        continue
    }

    if {[get_property $master is_macro] || [get_property $master is_memory]} {
        set group banks
    } elseif {[in_clock_network $instance]} {
        set group clock
    } elseif {[get_property $master is_sequential]} {
        set group flops
    } else {
        set group logic
    }

    lassign [sta::instance_power $instance $scene] internal switching leakage
    puts $table [format "%s\t%s\t%s\t%.9e\t%.9e\t%.9e" [get_full_name $instance] [get_name $master] \
                     $group $internal $switching $leakage]
}
close $table

# ----------------------------------------------------------------------------
# Totals of the tool's own groups
# ----------------------------------------------------------------------------

set totals [open $::env(POWER_TOTALS) w]
puts $totals "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set values [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} {
    lassign [lrange $values 0 3] internal switching leakage total
    set values [lrange $values 4 end]
    puts $totals [format "%s\t%.9e\t%.9e\t%.9e\t%.9e" $group $internal $switching $leakage $total]
}
close $totals
puts "power: $::env(POWER_WINDOW) window priced, $physical cells without a Liberty model"
