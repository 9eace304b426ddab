# ============================================================================
# views.tcl
# Abstract, timing model and mode constraints for hand-off
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set view  $::env(VIEW)
set views $::env(VIEWS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One corner a session. With several loaded, a timing model takes the slow
# corner's clock-to-output at the fast one too.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
read_libraries [list $corner]
read_db $build/final.odb
set clock_tree_built 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
    }
    liberty {
        # The constraints have no driving cell on the inputs, because the
        # model would count it into every arc of the clock port. The
        # parasitics are read again after the loads that the SDC sets.
        read_spef $build/final.spef
        read_sdc $::env(VIEW_SDC)
        read_spef $build/final.spef
        write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib
    }
    sdc {
        set mode $::env(MODE)
        read_spef $build/final.spef
        read_sdc $::env([string toupper $mode]_SDC)
        write_sdc -digits 3 $views/${design_top}_$mode.sdc
    }
    default {
        error "views: no view $view"
    }
}
