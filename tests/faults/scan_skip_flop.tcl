# ============================================================================
# scan_skip_flop.tcl
# One scan flop cut out of its chain
# ============================================================================

# Usage: tclsh scan_skip_flop.tcl NETLIST
# The first scan flop whose SI comes straight from another scan flop takes
# that flop's own SI instead, so the chain is one flop short. The netlist is
# replaced, not written in place.

lassign $argv netlist

set in [open $netlist r]
set lines [split [read $in] \n]
close $in

# Scan flops with the line of their SI pin
set name ""
set index 0
foreach line $lines {
    if {[regexp {^\s*([A-Za-z]\w*)\s+(\S+)\s*\(} $line -> master instance]} {
        set name [expr {[string match SDF* $master] ? $instance : ""}]
    }
    if {$name ne ""} {
        if {[regexp {\.QN\(([^()]+)\)} $line -> net]} {
            dict set driver [string trim $net] $name
        }
        if {[regexp {\.SI\(([^()]+)\)} $line -> net]} {
            dict set scan_in $name [string trim $net]
            dict set scan_line $name $index
        }
    }
    incr index
}

# First link from one scan flop to the next
set victim ""
dict for {name net} $scan_in {
    if {[dict exists $driver $net] && [dict get $driver $net] ne $name} {
        set skipped [dict get $driver $net]
        set victim $name
        break
    }
}
if {$victim eq ""} {
    puts "scan skip: no flop-to-flop scan link in $netlist"
    exit 1
}

# An escaped name ends at white space
set bypass [dict get $scan_in $skipped]
if {[string index $bypass 0] eq "\\"} {
    append bypass " "
}
set line_index [dict get $scan_line $victim]
set line [lindex $lines $line_index]
regsub {\.SI\([^()]+\)} $line ".SI($bypass)" line
lset lines $line_index $line

set out [open $netlist.skip w]
puts -nonewline $out [join $lines \n]
close $out
file rename -force $netlist.skip $netlist
puts "scan skip: $victim takes $bypass, so $skipped leaves its chain"
