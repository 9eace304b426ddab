# ============================================================================
# timer_correlation.tcl
# Endpoint slacks of a routed database at one corner
# ============================================================================

source [file join [file dirname [info script]] .. .. eco session.tcl]

set corner   $::env(CORRELATION_CORNER)
set database $::env(CORRELATION_DATABASE)
set spef     $::env(CORRELATION_SPEF)
set output   $::env(CORRELATION_OUTPUT)

foreach file [list $database $spef $::env(FUNC_SDC)] {
    if {![file exists $file]} {
        error "timer_correlation: $file is missing"
    }
}

# Session as the ECO stages load it
load_session $database $spef [list $corner]

# Endpoint slacks
file mkdir $output
foreach side {max min} {
    report_checks -scenes func_$corner -path_delay $side -format end -group_path_count 200000 \
        -endpoint_path_count 1 -digits 3 > $output/func_${corner}_$side.txt
}
