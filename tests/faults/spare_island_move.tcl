# ============================================================================
# spare_island_move.tcl
# Spare islands stacked onto another island
# ============================================================================

# Usage: tclsh spare_island_move.tcl DEF TO ISLAND ...
# Every spare cell of each ISLAND (i10, ...) takes the placement of the first
# spare cell of island TO, so the logic around the moved islands loses its
# spares. The DEF is replaced, not written in place.

lassign $argv def to
set islands [lrange $argv 2 end]

set in [open $def r]
set lines [split [read $in] \n]
close $in

# Placement of the target island
set point ""
foreach line $lines {
    if {[regexp "^\\s*- spare_${to}_\\S+ \\S+ \\+ PLACED (\\(\[^)\]*\\) \\S+)" $line -> point]} {
        break
    }
}
if {$point eq ""} {
    puts "island move: no placed spare of island $to in $def"
    exit 1
}

set moved 0
set index 0
foreach line $lines {
    if {[regexp {^\s*- spare_(i\d+)_} $line -> island] && $island in $islands &&
        [regsub {\+ PLACED \([^)]*\) \S+} $line "+ PLACED $point" line]} {
        lset lines $index $line
        incr moved
    }
    incr index
}
if {!$moved} {
    puts "island move: no spare of $islands in $def"
    exit 1
}

set out [open $def.move w]
puts -nonewline $out [join $lines \n]
close $out
file rename -force $def.move $def
puts "island move: $moved spare cells of $islands to $point"
