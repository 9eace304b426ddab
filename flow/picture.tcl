# ============================================================================
# picture.tcl
# Layout picture of a stage's DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells and macros, without wires
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7
                 Layers/M8 Layers/M9 Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
}

save_image -resolution 0.25 {*}$options $::env(IMAGE)
