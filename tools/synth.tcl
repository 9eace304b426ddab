# ============================================================================
# synth.tcl
# gatesyn script: flat synthesis of csi_engine at SS
# ============================================================================

set out $::env(SYNTH_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first because the first library sets the units (ps).
# The fakeram views are in ns and pF and are read last.
foreach lib $::env(SS_LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that sign-off's
# register-by-register comparison with the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimized across module borders and then grouped back into its
# modules, which gives cell names that begin with the instance path.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/synth.v

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# A cell belongs to the top-level instance that starts its name. Glue logic
# of the top has made-up names and is counted under "top".
array set cells {total 0}
array set flops {total 0}
array set area  {total 0.0}
array set vt    {SL 0 L 0 R 0}
foreach cell [get_cells *] {
    set unit top
    regexp {^(u_[^./]+)[./]} [get_full_name $cell] -> unit
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set flops($unit) 0
        set area($unit)  0.0
    }
    set master [get_property $cell ref_name]
    set flop [regexp {^(DFF|SDF)} $master]
    foreach key [list $unit total] {
        incr cells($key)
        incr flops($key) $flop
        set area($key) [expr {$area($key) + [get_property $cell area]}]
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        incr vt($flavour)
    }
}

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-14s %8s %8s %10s" unit cells flops area_um2]
foreach unit [concat [lsort -dictionary [array names cells u_*]] top total] {
    puts $report [format "%-14s %8d %8d %10.1f" $unit $cells($unit) $flops($unit) $area($unit)]
}

set library_cells [expr {$vt(SL) + $vt(L) + $vt(R)}]
puts $report ""
puts $report [format "%-14s %8s %8s" flavour cells share]
foreach flavour {SL L R} name {SLVT LVT RVT} {
    puts $report [format "%-14s %8d %7.1f%%" $name $vt($flavour) \
        [expr {100.0 * $vt($flavour) / $library_cells}]]
}
close $report
