# ============================================================================
# vt_mix.tcl
# Threshold voltage mix of the placed standard cells
# ============================================================================

source [file join [file dirname [info script]] .. settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Taps, fill and decap are left out, as are the macros. Spare cells count
# like any other.
set counts [dict create SL 0 L 0 R 0]
set other 0
set spares [dict create SL 0 L 0 R 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        dict incr spares [expr {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] ? $flavour : "other"}]
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        incr other
    }
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + $other}]
if {!$total} {
    puts "vt mix: no standard cells in $::env(DEF)"
    exit 1
}

# ----------------------------------------------------------------------------
# Shares and limits
# ----------------------------------------------------------------------------

set failures 0
foreach flavour {SL L R} name {SLVT LVT RVT} {
    set share($name) [expr {100.0 * [dict get $counts $flavour] / $total}]
    puts [format "%-5s %7d cells %6.1f%%" $name [dict get $counts $flavour] $share($name)]
}
puts [format "spares %7d cells, SLVT %d, LVT %d, RVT %d" [tcl::mathop::+ {*}[dict values $spares]] \
    [dict get $spares SL] [dict get $spares L] [dict get $spares R]]
if {$other} {
    puts "FAIL $other cells of no known flavour"
    incr failures
}
if {$share(SLVT) > 100.0 * $vt_slvt_max} {
    puts [format "FAIL SLVT %.1f%% over %.0f%%" $share(SLVT) [expr {100.0 * $vt_slvt_max}]]
    incr failures
}
if {$share(RVT) < 100.0 * $vt_rvt_min} {
    puts [format "FAIL RVT %.1f%% under %.0f%%" $share(RVT) [expr {100.0 * $vt_rvt_min}]]
    incr failures
}
puts [format "vt mix: %d cells, SLVT %.1f%%, RVT %.1f%%: %s" $total $share(SLVT) $share(RVT) \
    [expr {$failures ? "fail" : "pass"}]]
exit [expr {$failures ? 1 : 0}]
