# ============================================================================
# pin_wrong_edge.tcl
# One side pin mirrored onto the opposite edge
# ============================================================================

# Usage: tclsh pin_wrong_edge.tcl DEF PIN
# The pin keeps its layer and height and moves from the east edge to the
# west edge, or back. The DEF is replaced, not written in place.

lassign $argv def pin

set in [open $def r]
set text [read $in]
close $in

if {![regexp {DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} $text -> die_left die_right]} {
    puts "pin move: no DIEAREA in $def"
    exit 1
}

# The pin's entry runs from its name to the PLACED point
regsub -all {[][\\.*+?(){}^$|]} $pin {\\&} quoted
set pattern "(\\n\\s*- $quoted \\+ NET \[^;\]*?\\+ PLACED \\( )(-?\\d+)( -?\\d+ \\) \\w+ ;)"
if {![regexp -indices $pattern $text -> head x tail]} {
    puts "pin move: no placed pin $pin in $def"
    exit 1
}
set old [string range $text {*}$x]
set new [expr {$die_left + $die_right - $old}]
set text [string replace $text {*}$x $new]

set out [open $def.move w]
puts -nonewline $out $text
close $out
file rename -force $def.move $def
puts "pin move: $pin from x $old to x $new"
