# ============================================================================
# clock_slew.tcl
# Clock-pin slew of a routed database at one corner
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set database $::env(SLEW_DATABASE)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set limit    $::env(CLOCK_SLEW_LIMIT)
set bank_limit $::env(BANK_CLOCK_SLEW_LIMIT)

proc fail {message} {
    puts "FAIL clock slew: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $build/$database.odb
read_spef $build/$database.spef
set clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Register and bank clock pins
# ----------------------------------------------------------------------------

# Register clock pins are held to the limit of sign-off's clock slew, and
# bank clock pins to the banks' own Liberty limit.
set pins [all_registers -clock_pins]
set worst {registers {0.0 ""} banks {0.0 ""}}
set counts {registers 0 banks 0}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        fail "[get_full_name $pin] has no slew"
    }
    set group [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? "banks" : "registers"}]
    dict incr counts $group
    if {$slew > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slew [get_full_name $pin]]
    }
}
if {[dict get $counts registers] == 0 || [dict get $counts banks] == 0} {
    fail "no register or no bank clock pin found in $database"
}

set failed 0
foreach group {registers banks} group_limit [list $limit $bank_limit] {
    lassign [dict get $worst $group] slew pin
    puts [format "clock slew: %s %s, %d %s clock pins, worst %.1f ps at %s, limit %.1f ps" \
        [string toupper $corner] $mode [dict get $counts $group] [string trimright $group s] $slew $pin $group_limit]
    if {$slew > $group_limit} {
        puts [format "FAIL clock slew: %.1f ps at %s over %.1f ps" $slew $pin $group_limit]
        set failed 1
    }
}
exit $failed
