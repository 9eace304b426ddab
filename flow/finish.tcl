# ============================================================================
# finish.tcl
# Fill, supply connections, final database and extraction
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extraction.tcl]

set clock_tree_built 1
load_stage route $corners

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Row length left empty, from the rows and the cells that stand in them.
# check_placement has ruled out overlaps.
set empty 0
foreach row [$block getRows] {
    incr empty [[$row getBBox] dx]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr empty -[[$inst getBBox] dx]
    }
}
puts [format "finish: %.3f um of rows left empty" [expr {double($empty) / [$block getDefUnits]}]]

run_hook finish

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog -remove_cells $netlist_skip_cells $build/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_routed $build/final.def $build/final.spef
read_spef $build/final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage_timing final_timing
report_checks -path_delay max -path_group core_clk -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $build/reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build/reports/final_hold_paths.txt
