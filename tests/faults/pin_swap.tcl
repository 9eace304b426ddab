# ============================================================================
# pin_swap.tcl
# Two pins of one edge trade places
# ============================================================================

# Usage: tclsh pin_swap.tcl DEF PIN PIN
# Each pin takes the other's PLACED point, so both stay on their edge and
# only their order changes. The DEF is replaced, not written in place.

lassign $argv def first second

set in [open $def r]
set text [read $in]
close $in

proc placed {text pin} {
    regsub -all {[][\\.*+?(){}^$|]} $pin {\\&} quoted
    set pattern "\\n\\s*- $quoted \\+ NET \[^;\]*?\\+ PLACED \\( (-?\\d+ -?\\d+) \\) \\w+ ;"
    if {![regexp -indices $pattern $text -> point]} {
        puts "pin swap: no placed pin $pin"
        exit 1
    }
    return $point
}

set first_at  [placed $text $first]
set second_at [placed $text $second]
set first_point  [string range $text {*}$first_at]
set second_point [string range $text {*}$second_at]

# The later entry is replaced first, so the earlier one's indices hold
if {[lindex $first_at 0] > [lindex $second_at 0]} {
    set text [string replace $text {*}$first_at $second_point]
    set text [string replace $text {*}$second_at $first_point]
} else {
    set text [string replace $text {*}$second_at $first_point]
    set text [string replace $text {*}$first_at $second_point]
}

set out [open $def.swap w]
puts -nonewline $out $text
close $out
file rename -force $def.swap $def
puts "pin swap: $first at ($second_point), $second at ($first_point)"
