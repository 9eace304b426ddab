# ============================================================================
# place.tcl
# laypnr report of the failing paths after placement
# ============================================================================

# One line for each register or port that misses, with the share of its
# delay in logic, wire and skew.
report_failing_paths -format tsv -max_count 400 -file $::build/reports/place_failing.tsv
