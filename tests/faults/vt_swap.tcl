# ============================================================================
# vt_swap.tcl
# Cells of chosen units moved to another Vt flavour
# ============================================================================

# Usage: tclsh vt_swap.tcl DEF FROM TO UNIT ...
# FROM and TO are the master suffixes (R, L, SL). The DEF is replaced, not
# written in place, so a linked copy stays intact.

lassign $argv def from to
set units [lrange $argv 3 end]

set in  [open $def r]
set out [open $def.swap w]
set inside  0
set swapped 0

# Components only; the nets after them are copied unread
while {[gets $in line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        puts $out $line
        fcopy $in $out
        break
    } elseif {$inside && [string first "_ASAP7_75t_$from " $line] > 0
              && [regexp {^\s*- ([A-Za-z0-9_]+)} $line -> top] && $top in $units} {
        set line [string map [list "_ASAP7_75t_$from " "_ASAP7_75t_$to "] $line]
        incr swapped
    }
    puts $out $line
}
close $in
close $out

if {!$swapped} {
    file delete $def.swap
    puts "vt swap: no $from cell of $units in $def"
    exit 1
}
file rename -force $def.swap $def
puts "vt swap: $swapped cells of $units from $from to $to"
