# ============================================================================
# picture.tcl
# Layout picture of a stage's DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# A placed layout shows cells and macros alone. A routed one shows the
# signal and clock wires on M2 to M7 over them, without fill and power.
if {[info exists ::env(ROUTED)]} {
    set hidden {Layers/M1 Layers/M8 Layers/M9 Nets/Power Nets/Ground "Instances/Physical/Fill cell"}
} else {
    set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7
                Layers/M8 Layers/M9 Nets/Signal Nets/Clock}
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $::env(IMAGE)
