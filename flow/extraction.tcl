# ============================================================================
# extraction.tcl
# Parasitic extraction of a routed database
# ============================================================================

# Where the settings give extraction_cuts, OpenROAD extracts from the DEF
# that the stage has just written, with those cut resistances set first.
proc extract_routed {def spef} {
    if {![info exists ::extraction_cuts]} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        return
    }

    set script [file rootname $spef].extraction.tcl
    set file [open $script w]
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        puts $file [list read_lef $lef]
    }
    puts $file [list read_def $def]
    puts $file [list set cuts $::extraction_cuts]
    puts $file {dict for {layer ohms} $cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }}
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
    puts $file [list write_spef $spef]
    close $file

    exec openroad -no_init -no_splash -threads 4 -exit $script > [file rootname $spef].extraction.log 2>@1
    if {![file exists $spef] || [file mtime $spef] < [file mtime $script]} {
        error "extract_routed: OpenROAD wrote no $spef, see [file rootname $spef].extraction.log"
    }
}
